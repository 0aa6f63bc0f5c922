"""Plain cycle-by-cycle crossbar model, to cross-check the event-skipping one."""

import argparse
import random
import sys

from . import model, skew
from .program import PORTS, ProgramError, load


def simulate(crossbar, lags):
    """Grant cycle of every copy of every expander, and the stall cycles."""
    expanders = crossbar.expanders
    grants = [[None] * expander.count for expander in expanders]
    request = [-1] * PORTS
    following = [0] * PORTS
    last = [None] * PORTS
    states = [{} for _ in range(PORTS)]
    stalls = []
    stalled = False
    time = min((expander.free[0] for expander in expanders if expander.count), default=0)

    while any(following[port] < expanders[port].count or request[port] >= 0
              for port in range(PORTS)):
        # Loads
        if not stalled:
            for port, expander in enumerate(expanders):
                index = following[port]
                if request[port] >= 0 or index >= expander.count:
                    continue
                if index in expander.chain:
                    ready, states[port][index] = expander.first_ready(
                        index, last[port], lags[port],
                        expander.before_state(index, lags[port], states[port]))
                else:
                    ready = expander.ready[index] + lags[port]
                if last[port] is not None:
                    ready = max(ready, last[port] + 1)
                if ready <= time:
                    request[port] = index
                    following[port] = index + 1

        # Arbitration
        taken = set()
        stalled = False
        for port in range(PORTS):
            index = request[port]
            if index < 0:
                continue
            bank = expanders[port].bank[index]
            if bank in taken:
                stalled = True
                continue
            taken.add(bank)
            grants[port][index] = time
            last[port] = time
            request[port] = -1
        if stalled:
            stalls.append(time)
        time += 1
    return grants, stalls


def compare(crossbar, vectors):
    """Lag vectors on which the two models disagree."""
    differ = []
    for lags in vectors:
        late, stalls = crossbar.simulate(lags)
        grants, plain_stalls = simulate(crossbar, lags)
        fast = [[late[port].get(index, time + lags[port])
                 for index, time in enumerate(expander.free)]
                for port, expander in enumerate(crossbar.expanders)]
        if fast != grants or stalls != plain_stalls:
            differ.append(lags)
    return differ


def main(argv=None):
    parser = argparse.ArgumentParser(prog="nxc.reference")
    parser.add_argument("program")
    parser.add_argument("--vectors", type=int, default=200,
                        help="lag vectors drawn from the sweep")
    parser.add_argument("--core-mhz", type=float, default=93.75)
    args = parser.parse_args(argv)
    try:
        program = load(args.program)
    except ProgramError as error:
        print(f"nxc.reference: error: {error}", file=sys.stderr)
        return 2

    timing = model.Timing(core_mhz=args.core_mhz)
    crossbar = model.Crossbar(program, timing)
    vectors = skew.vectors(crossbar.window, timing.random_skews, timing.seed)
    vectors = random.Random(timing.seed).sample(vectors, min(args.vectors, len(vectors)))
    differ = compare(crossbar, vectors)
    for lags in differ[:10]:
        print(f"models differ at skew {list(lags)}")
    print(f"{len(vectors)} vectors, {len(differ)} differ")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
