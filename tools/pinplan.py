#!/usr/bin/env python3
"""Pin plan of the LFE5U-85F in CABGA554: writes the LPF and the pin table document."""
import argparse
import json
import os
import sys

TRELLIS = "/usr/local/share/trellis/database/ECP5"
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# Signal, site, bank, I/O type, kind, extra IOBUF settings.
# Kinds: lvds_out needs an A pin with its B partner, lvds_in an A or C pin with
# its partner, pll_in a PLL input pair, pclk a primary clock input.
LEFT_BANK = 6
RIGHT_BANK = 3
HOST_BANK = 0
MISC_BANK = 1

# Lanes: port p, lane i on the row pair given here; transmit on A/B, receive on C/D
LANE_SITES = {
    0: [("H3", "H2"), ("K2", "K3")],
    1: [("L2", "K1"), ("N1", "N3")],
    2: [("P4", "P6"), ("R4", "R6")],
    3: [("V4", "U6"), ("W4", "W5")],
    4: [("H24", "H25"), ("K25", "K24")],
    5: [("L25", "K26"), ("N26", "N24")],
    6: [("P23", "P21"), ("R23", "R21")],
    7: [("V23", "U21"), ("W23", "W22")],
}


def lane_pins():
    pins = []
    for port, lanes in LANE_SITES.items():
        bank = LEFT_BANK if port < 4 else RIGHT_BANK
        for lane, (tx_site, rx_site) in enumerate(lanes):
            index = 2 * port + lane
            pins.append((f"tx_lane[{index}]", tx_site, bank, "LVDS", "lvds_out", {}))
            pins.append((f"rx_lane[{index}]", rx_site, bank, "LVDS", "lvds_in", {"DIFFRESISTOR": "100"}))
    return pins


CLOCK_PINS = [
    ("refclk", "W2", LEFT_BANK, "LVDS", "pll_in", {"DIFFRESISTOR": "100"}),
    ("host_clk", "A12", HOST_BANK, "LVCMOS33", "pclk", {}),
    ("osc_clk", "D13", MISC_BANK, "LVCMOS33", "pclk", {}),
]

HOST_PINS = [
    ("host_data[0]", "A10", HOST_BANK, "LVCMOS33", "cmos", {"DRIVE": "8", "SLEWRATE": "FAST"}),
    ("host_data[1]", "A11", HOST_BANK, "LVCMOS33", "cmos", {"DRIVE": "8", "SLEWRATE": "FAST"}),
    ("host_data[2]", "C10", HOST_BANK, "LVCMOS33", "cmos", {"DRIVE": "8", "SLEWRATE": "FAST"}),
    ("host_data[3]", "B10", HOST_BANK, "LVCMOS33", "cmos", {"DRIVE": "8", "SLEWRATE": "FAST"}),
    ("host_data[4]", "E10", HOST_BANK, "LVCMOS33", "cmos", {"DRIVE": "8", "SLEWRATE": "FAST"}),
    ("host_data[5]", "D10", HOST_BANK, "LVCMOS33", "cmos", {"DRIVE": "8", "SLEWRATE": "FAST"}),
    ("host_data[6]", "D9", HOST_BANK, "LVCMOS33", "cmos", {"DRIVE": "8", "SLEWRATE": "FAST"}),
    ("host_data[7]", "C9", HOST_BANK, "LVCMOS33", "cmos", {"DRIVE": "8", "SLEWRATE": "FAST"}),
    ("host_rxf_n", "E11", HOST_BANK, "LVCMOS33", "cmos", {"PULLMODE": "UP"}),
    ("host_txe_n", "D11", HOST_BANK, "LVCMOS33", "cmos", {"PULLMODE": "UP"}),
    ("host_rd_n", "C11", HOST_BANK, "LVCMOS33", "cmos", {"DRIVE": "8", "SLEWRATE": "FAST", "PULLMODE": "UP"}),
    ("host_wr_n", "B11", HOST_BANK, "LVCMOS33", "cmos", {"DRIVE": "8", "SLEWRATE": "FAST", "PULLMODE": "UP"}),
    ("host_oe_n", "E8", HOST_BANK, "LVCMOS33", "cmos", {"DRIVE": "8", "SLEWRATE": "FAST", "PULLMODE": "UP"}),
    ("host_siwu_n", "D8", HOST_BANK, "LVCMOS33", "cmos", {"DRIVE": "8", "PULLMODE": "UP"}),
]

BOARD_PINS = [
    ("board_reset_n", "E13", MISC_BANK, "LVCMOS33", "cmos", {"PULLMODE": "UP"}),
    ("led[0]", "B16", MISC_BANK, "LVCMOS33", "cmos", {"DRIVE": "8"}),
    ("led[1]", "C16", MISC_BANK, "LVCMOS33", "cmos", {"DRIVE": "8"}),
]

CLOCK_FREQUENCIES = [("refclk", 125), ("host_clk", 60), ("osc_clk", 25)]

VCCIO = {"LVDS": "2.5", "LVCMOS33": "3.3"}

# Why each pin is where it is, by signal name prefix
PURPOSE = [
    ("refclk", "backplane reference, PLL input pair next to the PLL"),
    ("host_clk", "FIFO device clock, primary clock input"),
    ("osc_clk", "local oscillator, primary clock input"),
    ("tx_lane", "transmit lane, true LVDS driver of an A/B pair"),
    ("rx_lane", "receive lane, C/D pair of the same row"),
    ("host_data", "FIFO data, next to the host clock pin"),
    ("host_rxf_n", "FIFO has data, pulled up when no device is fitted"),
    ("host_txe_n", "FIFO has room, pulled up when no device is fitted"),
    ("host_rd_n", "FIFO read strobe, pulled up, needs a board pull-up"),
    ("host_wr_n", "FIFO write strobe, pulled up, needs a board pull-up"),
    ("host_oe_n", "FIFO output enable, pulled up, needs a board pull-up"),
    ("host_siwu_n", "FIFO send immediate, pulled up"),
    ("board_reset_n", "board reset, pulled up"),
    ("led", "status LED"),
]


def purpose(name):
    return next(text for prefix, text in PURPOSE if name.startswith(prefix))

GROUPS = [
    ("Clocks", CLOCK_PINS),
    ("Lanes, left side (ports 0 to 3)", None),
    ("Lanes, right side (ports 4 to 7)", None),
    ("Host FIFO", HOST_PINS),
    ("Board", BOARD_PINS),
]


def all_groups():
    lanes = lane_pins()
    groups = []
    for title, pins in GROUPS:
        if pins is None:
            bank = LEFT_BANK if "left" in title else RIGHT_BANK
            pins = [pin for pin in lanes if pin[2] == bank]
        groups.append((title, pins))
    return groups


class Device:
    def __init__(self, root):
        with open(f"{root}/{DEVICE}/iodb.json") as f:
            iodb = json.load(f)
        with open(f"{root}/{DEVICE}/tilegrid.json") as f:
            self.tiles = json.load(f)
        self.root = root
        self.package = iodb["packages"][PACKAGE]
        self.meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
        self.sites = {(v["row"], v["col"], v["pio"]): k for k, v in self.package.items()}
        self.bits = {}

    def lookup(self, site):
        if site not in self.package:
            return None
        place = self.package[site]
        key = (place["row"], place["col"], place["pio"])
        return key, self.meta.get(key, {})

    def partner(self, key):
        row, col, pio = key
        other = {"A": "B", "C": "D"}.get(pio)
        return self.sites.get((row, col, other)) if other else None

    def has_setting(self, key, setting):
        # A PIO's settings sit in the three tiles from its own row downwards.
        row, col, pio = key
        for name, tile in self.tiles.items():
            if not name.startswith(f"MIB_R{row}C{col}:") and \
               not name.startswith(f"MIB_R{row + 1}C{col}:") and \
               not name.startswith(f"MIB_R{row + 2}C{col}:"):
                continue
            kind = tile["type"]
            if kind not in self.bits:
                path = f"{self.root}/tiledata/{kind}/bits.db"
                self.bits[kind] = open(path).read() if os.path.exists(path) else ""
            if f"PIO{pio}.{setting}" in self.bits[kind]:
                return True
        return False


def check(device, groups):
    errors = []
    used = {}
    bank_voltage = {}
    for _, pins in groups:
        for name, site, bank, io_type, kind, extra in pins:
            found = device.lookup(site)
            if found is None:
                errors.append(f"{name}: site {site} is not a pin of {PACKAGE}")
                continue
            key, meta = found
            function = meta.get("function", "")
            if meta.get("bank") != bank:
                errors.append(f"{name}: {site} is in bank {meta.get('bank')}, not bank {bank}")
            if site in used:
                errors.append(f"{name}: {site} is already taken by {used[site]}")
            used[site] = name

            if kind in ("lvds_out", "lvds_in", "pll_in"):
                if kind == "lvds_out" and key[2] != "A":
                    errors.append(f"{name}: {site} is PIO {key[2]}, a true LVDS output needs an A/B pair")
                if key[2] not in ("A", "C"):
                    errors.append(f"{name}: {site} is PIO {key[2]}, not the true pin of a pair")
                mate = device.partner(key)
                if mate is None:
                    errors.append(f"{name}: the complement of {site} is not bonded")
                elif mate in used:
                    errors.append(f"{name}: complement {mate} is already taken by {used[mate]}")
                else:
                    used[mate] = f"{name} (complement)"
            if kind == "pll_in" and not ("GPLL" in function and "T_IN" in function):
                errors.append(f"{name}: {site} is not the true input of a PLL pair ({function or 'no function'})")
            if kind == "pclk" and not function.startswith("PCLKT"):
                errors.append(f"{name}: {site} is not a primary clock input ({function or 'no function'})")
            for setting in extra:
                if setting == "DIFFRESISTOR" and not device.has_setting(key, "DIFFRESISTOR"):
                    errors.append(f"{name}: {site} has no differential termination in bank {bank}")

            voltage = VCCIO[io_type]
            if bank_voltage.setdefault(bank, voltage) != voltage:
                errors.append(f"{name}: bank {bank} would need both {bank_voltage[bank]} V and {voltage} V")
    return errors


def describe(device, site):
    key, meta = device.lookup(site)
    return f"R{key[0]}C{key[1]}{key[2]}", meta.get("function", "")


def write_lpf(path, groups):
    lines = ["# Generated by tools/pinplan.py from its pin table; edit the table there, not this file", ""]
    lines.append("# Clock inputs")
    for port, mhz in CLOCK_FREQUENCIES:
        lines.append(f'FREQUENCY PORT "{port}" {mhz} MHZ;')
    for title, pins in groups:
        lines += ["", f"# {title}"]
        for name, site, _, io_type, _, extra in pins:
            settings = " ".join([f"IO_TYPE={io_type}"] + [f"{k}={v}" for k, v in extra.items()])
            lines.append(f'LOCATE COMP "{name}" SITE "{site}";')
            lines.append(f'IOBUF PORT "{name}" {settings};')
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    out = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append(" ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def write_rst(path, device, groups):
    lines = [
        ".. Generated by tools/pinplan.py from its pin table; edit the table there, not this file.",
        "",
        "Pin plan",
        "========",
        "",
        f"The image uses the {DEVICE} in the {PACKAGE} package. Ports 0 to 3 sit in bank {LEFT_BANK} on the",
        f"left edge and ports 4 to 7 in bank {RIGHT_BANK} on the right edge, so one edge clock and one",
        "clock divider per side serve every lane of that side. Every transmit lane uses the true",
        "LVDS driver of an A/B pair and every receive lane a C/D pair of the same row, with the",
        "on-chip 100 ohm differential termination. The backplane reference enters on the",
        f"LLC_GPLL0 input pair in bank {LEFT_BANK}. The host FIFO is in bank {HOST_BANK}, and the oscillator,",
        f"board reset and LEDs are in bank {MISC_BANK}.",
        "",
        "The plan is the same for the -8 and the -7 part. Both grades are built from one LPF, which",
        "names no speed grade, so pins, banks, I/O standards, terminations and pull modes do not",
        "change between them. The routed designs of the release run of ae50b99 on -8 seed 1 and -7 seed 1",
        "both place all 52 pins at the sites below, with the standards, terminations and pull modes listed.",
        "",
        "Only the true pin of a differential pair is named in the design. The complement is placed",
        "with it and is listed here for the board layout. The Termination column gives the",
        "on-chip differential termination or the pull mode set in the LPF. RD#, WR#, OE# and SIWU#",
        "are active low and have the weak pull-up, so they stay high whenever their drivers are off",
        "once the device is configured. Before that they are not driven, so the board holds RD#, WR#",
        "and OE# high with its own pull-ups.",
        "",
        "Banks",
        "-----",
        "",
    ]
    banks = {}
    for _, pins in groups:
        for pin in pins:
            banks.setdefault(pin[2], (VCCIO[pin[3]], []))[1].append(pin[0])
    rows = [(bank, f"{volts} V", len(names)) for bank, (volts, names) in sorted(banks.items())]
    lines += table(("Bank", "VCCIO", "Signals"), rows)
    for title, pins in groups:
        lines += ["", title, "-" * len(title), ""]
        rows = []
        for name, site, bank, io_type, kind, extra in pins:
            key, _ = device.lookup(site)
            pio, function = describe(device, site)
            mate = device.partner(key) if kind in ("lvds_out", "lvds_in", "pll_in") else None
            termination = "100 ohm" if extra.get("DIFFRESISTOR") else ""
            io_name = "LVDS25" if io_type == "LVDS" else io_type
            pull = extra.get("PULLMODE", "").lower()
            rows.append((f"``{name}``", site, mate or "", bank, f"{VCCIO[io_type]} V", pio, io_name,
                         termination or pull, function, purpose(name)))
        lines += table(("Signal", "Site", "Complement", "Bank", "VCCIO", "PIO", "Standard", "Termination",
                        "Function", "Purpose"), rows)
    lines += ["", "Clock inputs", "------------", ""]
    lines += table(("Port", "Frequency"), [(f"``{p}``", f"{mhz} MHz") for p, mhz in CLOCK_FREQUENCIES])
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trellis", default=TRELLIS, help="Trellis ECP5 database folder")
    parser.add_argument("--lpf", default="constraints/nx_top.lpf")
    parser.add_argument("--rst", default="doc/pin_plan.rst")
    parser.add_argument("--check-only", action="store_true", help="check the table and write nothing")
    args = parser.parse_args()

    try:
        device = Device(args.trellis)
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"pinplan: cannot read the device database: {error}")

    groups = all_groups()
    errors = check(device, groups)
    if errors:
        for error in errors:
            print(f"pinplan: {error}", file=sys.stderr)
        sys.exit(f"pinplan: {len(errors)} error(s), nothing written")

    count = sum(len(pins) for _, pins in groups)
    if not args.check_only:
        write_lpf(args.lpf, groups)
        write_rst(args.rst, device, groups)
    print(f"pinplan: {count} signals checked against {DEVICE} {PACKAGE}")


if __name__ == "__main__":
    main()
