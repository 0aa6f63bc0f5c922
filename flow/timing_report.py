#!/usr/bin/env python3
"""Summarise the routed timing of one nextpnr run and fail on any missed clock or hold violation."""
import re
import sys

FMAX = re.compile(r"Max frequency for clock +'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
CROSS = re.compile(r"Max frequency for +((?:pos|neg)edge \S+) +-> ((?:pos|neg)edge \S+?) *: (-?[\d.]+) MHz "
                   r"\((PASS|FAIL) at ([\d.]+) MHz\)")

# nextpnr prints the count line only when the count is above zero, followed by
# one error (or, with --timing-allow-fail, one warning) per path shown.
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for (?:clock|path) ")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: timing_report.py RUN_DIR")
    try:
        lines = open(f"{sys.argv[1]}/nextpnr.log").read().splitlines()
    except OSError as error:
        sys.exit(f"timing_report: {error}")

    # The log reports estimates after placement and again after routing; keep the last block.
    blocks = []
    for index, line in enumerate(lines):
        m = FMAX.search(line)
        if m:
            if not blocks or not blocks[-1][1]:
                blocks.append([[], True, index])
            blocks[-1][0].append(m.groups())
        elif blocks:
            blocks[-1][1] = False
    if not blocks:
        sys.exit("timing_report: no clock frequency lines in the log")
    routed = blocks[-1][0]
    routed_cross = [m.groups() for m in map(CROSS.search, lines[blocks[-1][2]:]) if m]

    failed = False
    print(f"{'clock':50s} {'achieved':>9s} {'target':>8s}")
    for name, achieved, verdict, target in routed:
        print(f"{name:50s} {float(achieved):9.2f} {float(target):8.2f} {verdict}")
        failed |= verdict == "FAIL"
    # Related clocks, such as a clock and a copy of it through logic
    for launch, capture, achieved, verdict, target in routed_cross:
        print(f"{launch + ' -> ' + capture:50s} {float(achieved):9.2f} {float(target):8.2f} {verdict}")
        failed |= verdict == "FAIL"

    # Hold
    counts = [int(m.group(1)) for m in map(HOLD_COUNT.search, lines) if m]
    paths = [line for line in lines if HOLD_PATH.search(line)]
    if counts or paths:
        count = max(counts) if counts else len(paths)
        print(f"hold: {count} hold/min time violations")
        for line in paths[:10]:
            print(f"  {line.strip()}")
        failed = True
    else:
        print("hold: no hold/min time violation line in the log")

    if not any("Program finished normally" in line for line in lines):
        print("timing_report: nextpnr did not finish normally")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
