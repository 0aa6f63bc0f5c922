#!/usr/bin/env python3
"""Check the whole-design synthesis statistics against the device and the resource limits."""
import re
import sys

DEVICE_LUTS = 83640
DEVICE_RAMS = 208

# Release limits: the first release's 38,012 LUT4 equivalents plus a tenth, and the block RAM plan
LIMIT_LUTS = 41813
LIMIT_RAMS = 140


def parse(path):
    cells = {}
    in_cells = False
    with open(path) as f:
        for line in f:
            if re.match(r"\s+\d+ cells$", line):
                in_cells = True
                continue
            m = re.match(r"\s+(\d+)\s+(\S+)$", line)
            if in_cells and m:
                cells[m.group(2)] = int(m.group(1))
            elif in_cells and line.strip():
                in_cells = False
    return cells


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_synth.py STAT_FILE")
    try:
        cells = parse(sys.argv[1])
    except OSError as error:
        sys.exit(f"check_synth: {error}")
    if "LUT4" not in cells or "TRELLIS_FF" not in cells:
        sys.exit("check_synth: no LUT4 or TRELLIS_FF count in the statistics")

    luts = cells["LUT4"] + 2 * cells.get("CCU2C", 0)
    rams = cells.get("DP16KD", 0)
    print(f"LUT4 equivalents {luts} (limit {LIMIT_LUTS}, device {DEVICE_LUTS})")
    print(f"TRELLIS_FF {cells['TRELLIS_FF']}")
    print(f"DP16KD {rams} (limit {LIMIT_RAMS}, device {DEVICE_RAMS})")
    print(f"MULT18X18D {cells.get('MULT18X18D', 0)}")

    errors = []
    # Tristate buffers on the host data pins are absorbed into the I/O cells by nextpnr
    generic = [name for name in cells if name.startswith("$") and name != "$_TBUF_"]
    if generic:
        errors.append(f"unmapped cells {', '.join(generic)}")
    if luts > LIMIT_LUTS:
        errors.append(f"{luts} LUT4 equivalents exceed the limit of {LIMIT_LUTS}")
    if rams > LIMIT_RAMS:
        errors.append(f"{rams} DP16KD exceed the limit of {LIMIT_RAMS}")
    if cells.get("MULT18X18D", 0):
        errors.append("multipliers used, the plan has none")
    for error in errors:
        print(f"check_synth: {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
