#!/usr/bin/env python3
"""Table of top-level scenario results: the run_tb.py output and each scenario's simulation log."""
import argparse
import re
import sys
from pathlib import Path

LATENCY = re.compile(r"worst latency (\d+) ns to the first egress bit.*worst skew (\d+) ps")
RATE = re.compile(r"copy rate ([\d.]+) M copies/s")
LATE = re.compile(r"late steps (\d+)")
RECOVERY = re.compile(r"link recovery: worst (\d+) ns")
RESULT = re.compile(r"^(ok|FAIL) +([a-z0-9_]+) (verilator|icarus) (rtl|model|netlist)(?::| \(\d+ s\)$|$)")
TOTAL = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="saved standard output of tb/run_tb.py")
    parser.add_argument("build", help="the --build folder of that run")
    args = parser.parse_args()

    results = {}
    for line in Path(args.output).read_text().splitlines():
        match = RESULT.match(line)
        if match:
            results[match.group(2)] = (match.group(1), match.group(3), match.group(4))
    if not results:
        sys.exit(f"scenario_summary: no scenario result in {args.output}")
    totals = TOTAL.findall(Path(args.output).read_text())
    if not totals:
        sys.exit(f"scenario_summary: no summary line in {args.output}")
    if sum(map(int, totals[-1])) != len(results):
        sys.exit(f"scenario_summary: {len(results)} scenario results read from {args.output}, "
                 f"its summary line counts {sum(map(int, totals[-1]))}")

    print("| Scenario | Result | Worst latency | Worst skew | Copy rate | Late steps | Link recovery |")
    print("|---|---|---|---|---|---|---|")
    failed = 0
    for name, (status, sim, dut) in results.items():
        log = Path(args.build) / "runs" / f"{name}-{sim}-{dut}" / "sim.log"
        if not log.is_file():
            sys.exit(f"scenario_summary: missing {log}")
        text = log.read_text(errors="replace")
        latency = LATENCY.search(text)
        if latency is None:
            sys.exit(f"scenario_summary: no latency line in {log}")
        rate = RATE.search(text)
        late = LATE.search(text)
        recovery = RECOVERY.search(text)
        failed += status != "ok"
        print(f"| {name} | {'pass' if status == 'ok' else 'FAIL'} | {latency.group(1)} ns "
              f"| {int(latency.group(2)) // 1000} ns | {rate.group(1) + ' M/s' if rate else '-'} "
              f"| {late.group(1) if late else '-'} "
              f"| {str(int(recovery.group(1)) // 1000) + ' us' if recovery else '-'} |")
    print(f"\n{len(results) - failed} of {len(results)} scenarios pass")


if __name__ == "__main__":
    main()
