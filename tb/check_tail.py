#!/usr/bin/env python3
"""Compare the copy tails logged by the tail monitor with the compiler's cycle model."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tools"))

from nxc import model, program  # noqa: E402

PORTS = 8
MIN_STEPS = 10
RETIRE = re.compile(r"retire (\d+) region (\d) cycle (\d+) publish (\d) late (\d) "
                    r"clear (-?\d+) cleared (-?\d+)$")
PORT = re.compile(r"port (\d) step (-?\d+) phase (\d+) expand (\d) base (\d+) length (\d+) "
                  r"header (-?\d+) first (-?\d+) last (-?\d+) end (-?\d+) start (-?\d+) "
                  r"done (-?\d+) writes (\d+) write_last (-?\d+)$")
FREE = re.compile(r"free region (\d) cycle (\d+)$")
FIELDS = ("step", "phase", "expand", "base", "length", "header", "first", "last", "end",
          "start", "done", "writes", "write_last")


class LogError(Exception):
    pass


def read_log(path):
    steps = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if match := RETIRE.match(line):
            retired, region, cycle, publish, late, clear, cleared = map(int, match.groups())
            steps.append({"retired": retired, "region": region, "cycle": cycle,
                          "publish": publish, "late": late, "clear": clear, "cleared": cleared,
                          "ports": {}})
        elif match := PORT.match(line):
            if not steps:
                raise LogError(f"{path}:{number}: port line before any retire line")
            values = list(map(int, match.groups()))
            steps[-1]["ports"][values[0]] = dict(zip(FIELDS, values[1:]))
        elif not FREE.match(line):
            raise LogError(f"{path}:{number}: unparsed line: {line!r}")
    for step in steps:
        if len(step["ports"]) != PORTS:
            raise LogError(f"{path}: retire {step['retired']} has {len(step['ports'])} port lines")
    return steps


def measured(step, lists):
    """Lag vector and copy tail of one step, or the reason it is not compared."""
    ports = step["ports"]
    if not step["publish"] or step["late"]:
        return None, "not published or late"
    if len({entry["step"] for entry in ports.values()}) != 1:
        return None, "ports on different steps"
    if not all(entry["expand"] for entry in ports.values()):
        return None, "not every port expanding"
    phase = ports[0]["phase"]
    for port, entry in ports.items():
        expected = len(lists[port][phase])
        if entry["writes"] != expected:
            raise LogError(f"retire {step['retired']} port {port}: {entry['writes']} copies "
                           f"written, the list holds {expected}")
        if entry["last"] < 0 or (expected and entry["write_last"] < 0):
            raise LogError(f"retire {step['retired']} port {port}: arrival or write not seen")
    lasts = [ports[port]["last"] for port in range(PORTS)]
    earliest = min(lasts)
    lags = tuple(last - earliest for last in lasts)
    written = max((entry["write_last"] for entry in ports.values() if entry["writes"]),
                  default=None)
    if written is None:
        return None, "no copies"
    return (phase, lags, written - max(lasts)), None


def predicted(crossbar, lags, cache):
    """Latest last write of each phase over the modelled steps at this lag vector, from the
    availability of the step's last slot on the latest port."""
    if lags not in cache:
        late, _ = crossbar.simulate(lags)
        steps = crossbar.steps
        latest = {}
        for step in range(steps.count):
            writes = [late[port].get(expander.step_last[step],
                                     expander.free[expander.step_last[step]] + lags[port])
                      for port, expander in enumerate(crossbar.expanders)
                      if expander.step_last[step] >= 0]
            if not writes:
                continue
            finish = (max(writes) + crossbar.timing.write_cycles
                      - (steps.last_slot[step] + max(lags)))
            phase = steps.phase[step]
            latest[phase] = max(latest.get(phase, finish), finish)
        cache[lags] = latest
    return cache[lags]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("program")
    parser.add_argument("--core-mhz", type=float, default=93.75)
    args = parser.parse_args()

    try:
        steps = read_log(args.log)
        exchange = program.load(args.program)
    except (OSError, LogError, program.ProgramError) as error:
        print(f"tail check: error: {error}")
        return 2

    timing = model.Timing(core_mhz=args.core_mhz)
    crossbar = model.Crossbar(exchange, timing)
    cache = {}
    skipped = Counter()
    late_steps = []
    compared = 0
    worst = (-1, None)
    margin = Counter()
    vectors = Counter()
    handover = Counter()
    done_after = Counter()
    for step in steps:
        try:
            result, reason = measured(step, exchange.lists)
        except LogError as error:
            print(f"tail check: error: {error}")
            return 2
        if result is None:
            skipped[reason] += 1
            continue
        phase, lags, finish = result
        model_finish = predicted(crossbar, lags, cache)[phase]
        tail, model_tail = max(0, finish), max(0, model_finish)
        compared += 1
        vectors[lags] += 1
        margin[model_finish - finish] += 1
        worst = max(worst, (tail, step["retired"]))
        for entry in step["ports"].values():
            handover[entry["start"] - entry["header"]] += 1

        # Done after the last write, or after the start of an empty list
        for port, entry in sorted(step["ports"].items()):
            if entry["done"] < 0:
                print(f"tail check: error: retire {step['retired']} port {port}: done not seen")
                return 2
            if entry["writes"]:
                after, model_after = (entry["done"] - entry["write_last"],
                                      timing.done_cycles - timing.write_cycles)
                event = "last write"
            else:
                after, model_after = entry["done"] - entry["start"], timing.empty_done_cycles
                event = "start"
            done_after[(event, after)] += 1
            if after > model_after:
                late_steps.append((step["retired"], phase, lags,
                                   f"port {port} done {after} cycles after its {event}, "
                                   f"model {model_after}"))
        if tail > model_tail:
            late_steps.append((step["retired"], phase, lags, f"tail {tail} cycles, model "
                                                            f"{model_tail}"))
        elif finish > model_finish:
            late_steps.append((step["retired"], phase, lags, f"last write {finish} cycles after "
                                                            f"the last slot, model {model_finish}"))

    print(f"tail check: {compared} steps compared, skipped: "
          + (", ".join(f"{count} {reason}" for reason, count in sorted(skipped.items())) or "none"))
    print("tail check: skew vectors (steps): "
          + ", ".join(f"{list(lags)} ({count})" for lags, count in sorted(vectors.items())))
    print("tail check: last write, model less measured, cycles (steps): "
          + ", ".join(f"{difference} ({count})" for difference, count in sorted(margin.items())))
    print("tail check: header to start, cycles: "
          + ", ".join(f"{cycles}: {count}" for cycles, count in sorted(handover.items())))
    print("tail check: done after, cycles (ports): "
          + ", ".join(f"{event} + {cycles}: {count}"
                      for (event, cycles), count in sorted(done_after.items())))
    if worst[1] is not None:
        print(f"tail check: largest measured tail {worst[0]} cycles at retire {worst[1]}")
    for retired, phase, lags, text in late_steps:
        print(f"FAIL retire {retired} phase {phase} skew {list(lags)}: {text}")
    if compared < MIN_STEPS:
        print(f"tail check: FAIL, {compared} steps compared, at least {MIN_STEPS} needed")
        return 1
    if late_steps:
        print(f"tail check: FAIL, {len(late_steps)} results later than the model")
        return 1
    print("tail check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
