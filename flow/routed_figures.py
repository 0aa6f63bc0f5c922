#!/usr/bin/env python3
"""Every routed and synthesis figure that the documents quote, from one release build folder."""
import argparse
import json
import os
import re
import sys
from collections import defaultdict

import path_report

PARTS = (8, 7)
SEEDS = (1, 2, 3, 4)
CLOCKS = ("clk_core", "clk_link_l", "clk_link_r", "host_clk", "osc_clk")
CLOCK_CELLS = ("EHXPLLL", "DCCA", "ECLKSYNCB", "TRELLIS_ECLKBUF", "ECLKBRIDGECS", "CLKDIVF", "MULT18X18D",
               "TRELLIS_IO")
SYNTH_CELLS = ("LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD")
OOC_STATS = {
    "rx_port": "ooc-link/ooc_rx_port.stat",
    "tx_port": "ooc-link/ooc_tx_port.stat",
    "copy_engine": "ooc-engine/copy_engine.stat",
    "step_sequencer": "ooc-core/step_sequencer.stat",
}
PLACEMENT_UNITS = ["bridge.", "supervisor.", "core.sequencer."] + \
    [f"core.engine.expander[{index}]." for index in range(8)]

# Named path groups of the documents, as path_report.group_name gives them
NAMED_PATHS = {
    "program_ram_to_landing": ("clk_core", r"\.program_ram\[\*\]\.memory", r"\.program_ram\[\*\]\.landed$"),
    "landing_to_fetched": ("clk_core", r"\.program_ram\[\*\]\.landed$", r"\.unit\.fetched$"),
    "right_word_select": ("clk_link_r", r"^right_regs\.port_select\[\*\]\.offset$", r"^right_regs\.port_word$"),
}
WORST_GROUPS = {"clk_core": 8, "clk_link_l": 3, "clk_link_r": 3}


class FigureError(Exception):
    pass


class Figures:
    def __init__(self, build):
        self.build = build
        self.lines = []

    def path(self, relative):
        full = os.path.join(self.build, relative)
        if not os.path.isfile(full):
            raise FigureError(f"missing report {full}")
        return full

    def text(self, relative):
        with open(self.path(relative)) as f:
            return f.read()

    def emit(self, label, value):
        if value is None or str(value).strip() == "":
            raise FigureError(f"no value for {label}")
        self.lines.append(f"{label} = {value}")


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise FigureError(f"{what}: '{text}' is not a number")


def arithmetic(text, what):
    """Value of a budget sum such as '16.67 - 2 x 0.50 (traces, assumed)', with its notes dropped."""
    bare = re.sub(r" ?\([^()]*\)", "", text).replace(" x ", " * ")
    if not re.fullmatch(r"[\d.]+( [-+*/] [\d.]+)*", bare):
        raise FigureError(f"{what}: unparsed sum '{text}'")
    return eval(bare, {"__builtins__": {}})


def clock_name(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def run_name(part, seed):
    return f"s{part}-{seed}"


# Simple RST tables, as io_budget.py and pinplan.py write them
def split_row(row, spans, where):
    fields = []
    for index, (start, end) in enumerate(spans):
        stop = spans[index + 1][0] if index + 1 < len(spans) else len(row)
        if row[end:stop].strip() and index + 1 < len(spans):
            raise FigureError(f"{where}: text between columns: {row}")
        fields.append(row[start:stop].strip())
    return fields


def simple_tables(text, source, strict):
    lines = text.splitlines()
    tables = []
    title = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.fullmatch(r"=+( +=+)*", line):
            spans = [m.span() for m in re.finditer(r"=+", line)]
            if index + 2 >= len(lines) or lines[index + 2] != line:
                if strict:
                    raise FigureError(f"{source}: table at line {index + 1} has no header border")
                index += 1
                continue
            header = split_row(lines[index + 1], spans, f"{source} line {index + 2}")
            rows = []
            index += 3
            while index < len(lines) and lines[index] != line:
                if not lines[index].strip():
                    raise FigureError(f"{source}: blank line inside a table at line {index + 1}")
                rows.append(dict(zip(header, split_row(lines[index], spans, f"{source} line {index + 1}"))))
                index += 1
            if index == len(lines):
                raise FigureError(f"{source}: table without a closing border")
            tables.append((title, header, rows))
            title = None
        elif line.strip():
            if strict and title is not None:
                raise FigureError(f"{source}: unparsed line {index + 1}: {line}")
            title = line.strip()
        index += 1
    return tables


def table(tables, title, source):
    found = [rows for name, _, rows in tables if name == title]
    if len(found) != 1:
        raise FigureError(f"{source}: {len(found)} tables titled '{title}'")
    return found[0]


def row(rows, key, value, source):
    found = [entry for entry in rows if entry.get(key) == value]
    if len(found) != 1:
        raise FigureError(f"{source}: {len(found)} rows with {key} '{value}'")
    return found[0]


# Synthesis
def synthesis(figures):
    for name, relative in [("synth", "synth/stat.txt")] + [(f"ooc.{unit}", path) for unit, path in OOC_STATS.items()]:
        text = figures.text(relative)
        counts = {m.group(2): int(m.group(1)) for m in re.finditer(r"^ +(\d+) +(\S+)$", text, re.M)}
        if len(re.findall(r"^=== ", text, re.M)) != 1:
            raise FigureError(f"{relative}: expected exactly one module")
        for cell in SYNTH_CELLS:
            if cell in counts:
                figures.emit(f"{name}.{cell}", counts[cell])
            elif name == "synth":
                raise FigureError(f"{relative}: no {cell} line")
            else:
                figures.emit(f"{name}.{cell}", "none in the netlist")
        if "LUT4" not in counts or "CCU2C" not in counts:
            raise FigureError(f"{relative}: no LUT4 or CCU2C line")
        figures.emit(f"{name}.lut4_equivalents", counts["LUT4"] + 2 * counts["CCU2C"])


# Place and route, every seed
def place_and_route(figures):
    met = {}
    achieved_by_run = {}
    for part in PARTS:
        for seed in SEEDS:
            run = run_name(part, seed)
            log = figures.text(f"pnr/{run}/nextpnr.log")
            if "Program finished normally" not in log:
                if os.path.exists(os.path.join(figures.build, f"pnr/{run}/report.json")):
                    raise FigureError(f"pnr/{run}: report.json but the log did not finish")
                figures.emit(f"pnr.{run}.status", "stopped before the end, counts as missed")
                met[run] = False
                continue
            with open(figures.path(f"pnr/{run}/report.json")) as f:
                report = json.load(f)
            fmax = {clock_name(name): value for name, value in report["fmax"].items()}
            if sorted(fmax) != sorted(CLOCKS):
                raise FigureError(f"pnr/{run}/report.json: clocks {sorted(fmax)}")
            missed = []
            for clock in CLOCKS:
                achieved, target = fmax[clock]["achieved"], fmax[clock]["constraint"]
                slack = 1000.0 / target - 1000.0 / achieved
                figures.emit(f"pnr.{run}.fmax.{clock}", f"{achieved:.2f} MHz (target {target:.2f}, "
                             f"slack {slack:.2f} ns)")
                if achieved < target:
                    missed.append(clock)
            achieved_by_run[run] = {clock: fmax[clock]["achieved"] for clock in CLOCKS}
            holds = re.findall(r"(\d+) Hold/min time violations", log) + \
                re.findall(r"Hold/min time violation for (?:clock|path) ", log)
            figures.emit(f"pnr.{run}.hold", "violated" if holds else "no violation line")
            met[run] = not missed and not holds
            figures.emit(f"pnr.{run}.status", "met every clock" if met[run] else
                         f"missed {', '.join(missed) if missed else 'hold'}")
            if seed != 1:
                continue

            # Clock cells and resources, committed seed
            for cell in CLOCK_CELLS:
                use = report["utilization"].get(cell)
                if use is None:
                    raise FigureError(f"pnr/{run}/report.json: no utilisation of {cell}")
                figures.emit(f"pnr.{run}.use.{cell}", f"{use['used']} of {use['available']}")
            pll = re.findall(r"placed PLL '[^']+' at bel '([^']+)'", log)
            if len(pll) != 1:
                raise FigureError(f"pnr/{run}/nextpnr.log: {len(pll)} PLL placement lines")
            figures.emit(f"pnr.{run}.pll_bel", pll[0])
            edges = dict(re.findall(r"Promoted '(clk_eclk_[lr])' to (bank \d+ ECLK\d)\.", log))
            global_nets = {clock_name(m.group(1)): m.group(2)
                        for m in re.finditer(r"routing clock net (\S+) using global (\d+)", log)}
            if sorted(edges) != ["clk_eclk_l", "clk_eclk_r"] or sorted(global_nets) != sorted(CLOCKS):
                raise FigureError(f"pnr/{run}/nextpnr.log: edge clocks {edges}, globals {global_nets}")
            for clock, where in sorted(edges.items()) + [(c, f"global {g}") for c, g in sorted(global_nets.items())]:
                figures.emit(f"pnr.{run}.resource.{clock}", where)
            timed = [name for name in report["fmax"] if "eclk" in name]
            figures.emit(f"pnr.{run}.edge_clock_fmax", "none reported" if not timed else ", ".join(timed))

            # Critical paths that the log prints, from the report
            for entry in report["critical_paths"]:
                source, sink = clock_name(entry["from"]), clock_name(entry["to"])
                steps = entry["path"]
                if not steps:
                    raise FigureError(f"pnr/{run}/report.json: empty path {source} -> {sink}")
                total = sum(step["delay"] for step in steps)
                routing = sum(step["delay"] for step in steps if step["type"] == "routing")
                luts = sum(step["type"] == "logic" for step in steps)
                start, end = steps[0]["from"], steps[-1]["to"]
                label = f"{source}->{sink}".replace("posedge ", "")
                figures.emit(f"pnr.{run}.critical.{label}",
                             f"{total:.2f} ns, {luts} logic steps, {routing:.2f} ns routing, "
                             f"{start['cell']} -> {end['cell']}.{end['port']}")

    for part in PARTS:
        runs = [run_name(part, seed) for seed in SEEDS]
        meeting = [run for run in runs if met[run]]
        figures.emit(f"pnr.-{part}.seeds_met", ", ".join(meeting) if meeting else "no seed")
        finished = [run for run in runs if run in achieved_by_run]
        for clock in CLOCKS if finished else ():
            spread = [achieved_by_run[run][clock] for run in finished]
            figures.emit(f"pnr.-{part}.range.{clock}", f"{min(spread):.2f} to {max(spread):.2f} MHz over "
                         f"{', '.join(finished)}")


# Floorplan listing of the committed seeds
REGION = re.compile(r"^floorplan: (\w+)\s+x\s+(\d+)-\s*(\d+) y (\d+)-(\d+)\s+TRELLIS_COMB (\d+)/(\d+), "
                    r"TRELLIS_FF (\d+)/(\d+)(?:, TRELLIS_RAMW (\d+)/(\d+))?\s+\((.+)\)$")
RAMS = re.compile(r"^floorplan: (egress|ingress|program)(\d)\s+(\d+) DP16KD at ((?:\d+/\d+ ?)+)$")
FLOORPLAN_OTHER = re.compile(r"^floorplan: (logic x |port \d lanes at |left unconstrained |map, |[.a-f#]+$)")


def floorplan(figures):
    listings = {}
    for part in PARTS:
        run = run_name(part, 1)
        text = figures.text(f"pnr/{run}/floorplan.txt")
        listings[part] = text
        regions = 0
        for line_number, line in enumerate(text.splitlines(), 1):
            if not line.strip():
                continue
            m = REGION.match(line)
            if m:
                name, x0, x1, y0, y1, own, sites = m.group(1), *map(int, m.groups()[1:7])
                figures.emit(f"floorplan.{run}.{name}", f"x {x0} to {x1}, y {y0} to {y1}, {own:,} of {sites:,} "
                             f"({round(100 * own / sites)} %)")
                regions += 1
                continue
            m = RAMS.match(line)
            if m:
                sites = m.group(4).split()
                if int(m.group(3)) != len(sites):
                    raise FigureError(f"{run}/floorplan.txt line {line_number}: count and sites differ")
                if m.group(1) == "egress":
                    xs = sorted(int(site.split("/")[0]) for site in sites)
                    rows = sorted({int(site.split("/")[1]) for site in sites})
                    figures.emit(f"floorplan.{run}.egress{m.group(2)}", f"x {xs[0]} to {xs[-1]}, row "
                                 f"{', '.join(map(str, rows))}")
                continue
            if not FLOORPLAN_OTHER.match(line):
                raise FigureError(f"pnr/{run}/floorplan.txt: unparsed line {line_number}: {line}")
        if regions != 6:
            raise FigureError(f"pnr/{run}/floorplan.txt: {regions} regions, expected 6")
    figures.emit("floorplan.listings_of_both_parts", "identical" if listings[8] == listings[7] else "differ")


# Crossing reports of the committed seeds
def crossings(figures):
    results = {}
    for part in PARTS:
        run = run_name(part, 1)
        relative = f"crossings/{run}/crossings.md"
        rows = {}
        worst = {}
        over = []
        for line_number, line in enumerate(figures.text(relative).splitlines(), 1):
            if line.startswith("| ") and not line.startswith("| Crossing"):
                fields = [field.strip() for field in line.strip().strip("|").split("|")]
                if len(fields) != 10 or not fields[3].isdigit() or not fields[4].isdigit():
                    raise FigureError(f"{relative}: unparsed line {line_number}: {line}")
                name, _, _, _, _, delay, delay_bound, skew, skew_bound, result = fields
                if result not in ("pass", "no routed bound", "over"):
                    raise FigureError(f"{relative}: unknown result on line {line_number}: {result}")
                entry = {"result": result}
                for kind, value, bound in (("delay", delay, delay_bound), ("skew", skew, skew_bound)):
                    if value:
                        entry[kind] = number(value, f"{relative} line {line_number}")
                    if bound != "none":
                        entry[f"{kind}_bound"] = number(bound, f"{relative} line {line_number}")
                        if not value and result != "no routed bound":
                            raise FigureError(f"{relative}: bounded {kind} without a figure, line {line_number}")
                rows[name] = entry
            elif line == "Over their bounds:":
                over.append(None)
            elif line.startswith("- "):
                m = re.match(r"^- (\w+): (.+)$", line)
                if not m:
                    raise FigureError(f"{relative}: unparsed line {line_number}: {line}")
                if over:
                    over.append(f"{m.group(1)}: {m.group(2)}")
                else:
                    worst[m.group(1)] = m.group(2)
        if not rows:
            raise FigureError(f"{relative}: no crossing rows")
        for name, entry in sorted(rows.items()):
            parts = [f"{kind} {entry[kind]:.2f}" + (f" against {entry[kind + '_bound']:g}"
                                                    if kind + "_bound" in entry else "")
                     for kind in ("delay", "skew") if kind in entry]
            figures.emit(f"crossing.{run}.{name}", f"{'; '.join(parts) if parts else 'no figure'} ({entry['result']})")
            if name in worst:
                figures.emit(f"crossing.{run}.{name}.worst_path", worst[name])
        failed = [name for name, entry in rows.items() if entry["result"] == "over"]
        figures.emit(f"crossing.{run}.within_bounds", "every crossing" if not failed else f"not {', '.join(failed)}")
        for line in over[1:]:
            figures.emit(f"crossing.{run}.over", line)
        results[part] = rows

    # Nearest its bound on -7, by figure over bound
    ranked = []
    for name, entry in results[7].items():
        for kind in ("delay", "skew"):
            if kind in entry and kind + "_bound" in entry:
                ranked.append((entry[kind] / entry[kind + "_bound"], name, kind))
    best = {}
    for ratio, name, kind in sorted(ranked, reverse=True):
        best.setdefault(name, (ratio, kind))
    order = sorted(best.items(), key=lambda item: -item[1][0])
    for place, (name, (ratio, kind)) in enumerate(order[:7], 1):
        eight = results[8].get(name, {}).get(kind)
        if eight is None:
            raise FigureError(f"crossing {name} has a -7 {kind} but no -8 one")
        bound = results[7][name][kind + "_bound"]
        figures.emit(f"crossing.nearest.{place}", f"{name} {kind}, bound {bound:g}, -8 {eight:.2f}, "
                     f"-7 {results[7][name][kind]:.2f} ({bound - results[7][name][kind]:.2f} ns left on -7)")


# Interface budgets of the committed seeds
def io_budgets(figures):
    outputs = {}
    commits = set()
    for part in PARTS:
        run = run_name(part, 1)
        relative = f"io_budget/{run}/io_budget.rst"
        text = figures.text(relative)
        lines = text.splitlines()
        m = re.match(r"^Run build/pnr/(s\d-\d), commit (\w+), speed grade -(\d) \(from the routed netlist\)$",
                     lines[0] if lines else "")
        if not m or m.group(1) != run or int(m.group(3)) != part:
            raise FigureError(f"{relative}: unparsed first line")
        commits.add(m.group(2))
        clock_lines = [line for line in lines if line.startswith("Host clock, pad to")]
        if len(clock_lines) != 1:
            raise FigureError(f"{relative}: {len(clock_lines)} host clock pad lines")
        m = re.match(r"^Host clock, pad to the I/O cell output registers \(routed\): ([\d.]+) to ([\d.]+) ns$",
                     clock_lines[0])
        if not m:
            raise FigureError(f"{relative}: unparsed line: {clock_lines[0]}")
        figures.emit(f"io.{run}.host_clock_pad", f"{m.group(1)} to {m.group(2)} ns")
        body = "\n".join(line for line in lines[1:] if not line.startswith("Host clock, pad to"))
        tables = simple_tables(body, relative, strict=True)

        # Host pins
        pins = table(tables, "Host FIFO pins in the routed design", relative)
        outs = {}
        inputs = {}
        for pin in pins:
            name = pin["Pin"].strip("`")
            if pin["Output register"]:
                m = re.match(r"^I/O cell output register, (\S+), starts (high|low)$", pin["Output register"])
                if not m:
                    raise FigureError(f"{relative}: output of {name} not in an I/O cell: {pin['Output register']}")
                outs[name] = (m.group(1), m.group(2), pin["Pull"])
            if pin["Input capture"]:
                m = re.match(r"^I/O cell input register, (\S+), delay (\d+) taps$", pin["Input capture"])
                if not m:
                    raise FigureError(f"{relative}: input of {name} not in an I/O cell: {pin['Input capture']}")
                inputs[name] = int(m.group(2))
        outputs[part] = outs
        figures.emit(f"io.{run}.outputs_in_io_cells", len(outs))
        figures.emit(f"io.{run}.inputs_in_io_cells", f"{len(inputs)}, taps {sorted(set(inputs.values()))}")
        strobes = {name: outs[name][1:] for name in ("host_rd_n", "host_wr_n", "host_oe_n", "host_siwu_n")
                   if name in outs}
        if len(strobes) != 4:
            raise FigureError(f"{relative}: strobes {sorted(strobes)}")
        figures.emit(f"io.{run}.strobes", "; ".join(f"{name} starts {start}, pull {pull}"
                                                    for name, (start, pull) in sorted(strobes.items())))
        pads = table(tables, "Host FIFO input paths, pad to first register or I/O cell (ns)", relative)
        values = [number(entry[key], relative) for entry in pads for key in ("Shortest", "Longest")]
        figures.emit(f"io.{run}.input_pad_to_cell", f"{min(values):.2f} to {max(values):.2f} ns")
        pads = table(tables, "Host FIFO output paths (ns)", relative)
        values = [number(entry["I/O register to pad"], relative) for entry in pads]
        figures.emit(f"io.{run}.output_register_to_pad", f"{min(values):.2f} to {max(values):.2f} ns over {len(values)}")
        enable = table(tables, "Host FIFO data enable, register clock to pad enable (ns, routed)", relative)
        shortest = min(number(entry["Shortest"], relative) for entry in enable)
        longest = max(number(entry["Longest"], relative) for entry in enable)
        registers = sorted({entry["Register"] for entry in enable})
        figures.emit(f"io.{run}.data_enable", f"{shortest:.2f} to {longest:.2f} ns from {', '.join(registers)}")

        # Budget
        for entry in table(tables, "Host FIFO budget (ns)", relative):
            label = re.sub(r"[^a-z]+", "_", entry["Check"].lower()).strip("_")
            if abs(arithmetic(entry["Sum"], relative) - number(entry["Slack"], relative)) > 0.05:
                raise FigureError(f"{relative}: {entry['Check']} sum and slack differ")
            figures.emit(f"io.{run}.budget.{label}", f"{entry['Slack']} ({entry['Sum']})")

        # Lanes and skew
        lanes = table(tables, "Lanes: I/O cell modes, edge clock from the PLL and gearing to pad (ns)", relative)
        if len(lanes) != 16:
            raise FigureError(f"{relative}: {len(lanes)} lanes")
        for side in ("left", "right"):
            clocks = sorted({number(entry[key], relative) for entry in lanes if entry["Side"] == side
                             for key in ("Tx edge clock", "Rx edge clock")})
            figures.emit(f"io.{run}.edge_clock.{side}", " to ".join(f"{value:.2f}" for value in clocks) + " ns")
        figures.emit(f"io.{run}.lane_modes", ", ".join(sorted({f"{e['Transmit']}/{e['Receive']}" for e in lanes})))
        gearing = sorted({number(entry["Tx to pad"], relative) for entry in lanes})
        figures.emit(f"io.{run}.tx_to_pad", " to ".join(f"{value:.2f}" for value in gearing) + " ns")
        for entry in table(tables, "Egress skew between the eight ports (ns)", relative):
            label = re.sub(r"[^a-z0-9]+", "_", entry["Contribution"].lower()).strip("_")
            number(entry["Bound"], relative)
            figures.emit(f"io.{run}.skew.{label}", entry["Bound"])
        for entry in table(tables, "PLL", relative):
            label = re.sub(r"[^a-z0-9]+", "_", entry["Setting"].lower()).strip("_")
            number(entry["Value"], relative)
            figures.emit(f"io.{run}.pll.{label}", entry["Value"])
        for entry in table(tables, "Routed clocks (MHz)", relative):
            number(entry["Achieved"], relative)
            figures.emit(f"io.{run}.clock.{entry['Clock']}", f"{entry['Achieved']} {entry['Result']}")

    if len(commits) != 1:
        raise FigureError(f"the budget reports name {sorted(commits)}")
    figures.emit("run.commit", f"{commits.pop()} (named by both budget reports)")
    same = {name: site for name, (site, _, _) in outputs[8].items()} == \
        {name: site for name, (site, _, _) in outputs[7].items()}
    figures.emit("io.output_sites_of_both_parts", "same" if same else "differ")


# Routed pins against the pin plan, and where the free units land
def netlist(figures, pin_plan):
    plan_text = open(pin_plan).read() if os.path.isfile(pin_plan) else None
    if plan_text is None:
        raise FigureError(f"missing pin plan {pin_plan}")
    plan = {}
    for _, header, rows in simple_tables(plan_text, pin_plan, strict=False):
        if "PIO" in header:
            for entry in rows:
                plan[entry["Signal"].strip("`")] = entry
    if len(plan) != 52:
        raise FigureError(f"{pin_plan}: {len(plan)} pins in the tables")
    for part in PARTS:
        run = run_name(part, 1)
        with open(figures.path(f"pnr/{run}/routed.json")) as f:
            design = json.load(f)
        modules = list(design["modules"].values())
        if len(modules) != 1:
            raise FigureError(f"pnr/{run}/routed.json: {len(modules)} modules")
        cells = modules[0]["cells"]
        routed = {}
        for name, cell in cells.items():
            if cell["type"] != "TRELLIS_IO":
                continue
            attributes = cell["attributes"]
            m = re.match(r"^X(\d+)/Y(\d+)/PIO([A-D])$", attributes.get("NEXTPNR_BEL", ""))
            if not m:
                raise FigureError(f"pnr/{run}/routed.json: pin {name} without a PIO bel")
            termination = "100 ohm" if attributes.get("DIFFRESISTOR", "").strip() == "100" else \
                attributes.get("PULLMODE", "").lower()
            standard = attributes.get("IO_TYPE", "")
            routed[name.replace("$tr_io", "")] = {
                "Site": attributes.get("LOC", ""), "PIO": f"R{m.group(2)}C{m.group(1)}{m.group(3)}",
                "Standard": "LVDS25" if standard == "LVDS" else standard, "Termination": termination}
        differ = []
        for name in sorted(set(plan) | set(routed)):
            if name not in plan or name not in routed:
                differ.append(f"{name} only in the {'plan' if name in plan else 'routed design'}")
                continue
            for key in ("Site", "PIO", "Standard", "Termination"):
                if plan[name][key] != routed[name][key]:
                    differ.append(f"{name} {key} {routed[name][key] or 'none'} against {plan[name][key] or 'none'}")
        figures.emit(f"pins.{run}.routed", f"{len(routed)} pins, {len(routed) - len({d.split()[0] for d in differ})} "
                     f"as in the pin plan")
        for line in differ:
            figures.emit(f"pins.{run}.differs", line)

        # Mean tile of each free unit, y from the top edge
        places = defaultdict(list)
        for name, cell in cells.items():
            bel = cell["attributes"].get("NEXTPNR_BEL")
            unit = next((prefix for prefix in PLACEMENT_UNITS if name.startswith(prefix)), None)
            if unit and bel:
                x, y = re.match(r"^X(\d+)/Y(\d+)/", bel).groups()
                places[unit].append((int(x), int(y)))
        for unit in PLACEMENT_UNITS:
            if not places[unit]:
                raise FigureError(f"pnr/{run}/routed.json: no placed cell of {unit}")
            xs, ys = zip(*places[unit])
            figures.emit(f"placement.{run}.{unit.rstrip('.')}", f"x {sum(xs) / len(xs):.0f}, y {sum(ys) / len(ys):.0f}, "
                         f"{len(xs)} cells")


# Paths of the SDF that the crossing report wrote. The groups are those of make path-report,
# but a named group is found at any rank, where path-report lists only the worst fifteen.
def paths(figures):
    for part in PARTS:
        run = run_name(part, 1)
        try:
            graph = path_report.Graph(figures.path(f"crossings/{run}/routed.sdf"))
        except path_report.ReportError as error:
            raise FigureError(str(error))
        groups = {}
        for clock in WORST_GROUPS.keys() | {clock for clock, _, _ in NAMED_PATHS.values()}:
            found = graph.paths(clock)
            if not found:
                raise FigureError(f"crossings/{run}/routed.sdf: no path of {clock}")
            worst = {}
            for path in sorted(found, key=lambda path: -path["total"]):
                worst.setdefault((path_report.group_name(path["source"]), path_report.group_name(path["sink"])), path)
            groups[clock] = worst

        def describe(key, path):
            return (f"{path['total']:.2f} ns, logic {path['logic']:.2f}, routing {path['routing']:.2f}, "
                    f"{path['levels']} LUTs, longest route {path['longest'][0]:.2f}, {key[0]} -> {key[1]}.{path['sink_pin']}")

        for clock, count in WORST_GROUPS.items():
            for place, (key, path) in enumerate(list(groups[clock].items())[:count], 1):
                figures.emit(f"path.{run}.{clock}.{place}", describe(key, path))
        for label, (clock, source, sink) in NAMED_PATHS.items():
            found = [(key, path) for key, path in groups[clock].items()
                     if re.search(source, key[0]) and re.search(sink, key[1])]
            if not found:
                raise FigureError(f"crossings/{run}/routed.sdf: no {label} path")
            key, path = found[0]
            figures.emit(f"path.{run}.{label}", describe(key, path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="release build folder")
    parser.add_argument("--pin-plan", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                           "..", "doc", "pin_plan.rst"))
    parser.add_argument("--no-paths", action="store_true", help="leave out the SDF paths, which take a few minutes")
    args = parser.parse_args()

    figures = Figures(args.build)
    try:
        synthesis(figures)
        place_and_route(figures)
        floorplan(figures)
        crossings(figures)
        io_budgets(figures)
        netlist(figures, args.pin_plan)
        if not args.no_paths:
            paths(figures)
    except (FigureError, KeyError, OSError, json.JSONDecodeError) as error:
        reason = error if isinstance(error, FigureError) else f"{type(error).__name__} {error}"
        print(f"routed_figures: FAIL, {reason}", file=sys.stderr)
        return 1
    print("\n".join(figures.lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
