# Floorplan of nx_top on the LFE5U-85F, run by nextpnr-ecp5 before placement (--pre-place)
import re
from collections import Counter, defaultdict

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
RAM = "DP16KD"

# A region's own cells may take at most this share of its logic bels, because regions
# overlap and unconstrained logic lands in them too.
FILL_LIMIT = 0.65

# Device grid
bels_by_type = defaultdict(list)
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in LOGIC or kind == RAM:
        loc = ctx.getBelLocation(bel)
        bels_by_type[kind].append((loc.x, loc.y, bel))

logic_xs = sorted({x for x, y, _ in bels_by_type["TRELLIS_COMB"]})
logic_ys = sorted({y for x, y, _ in bels_by_type["TRELLIS_COMB"]})
X_MIN, X_MAX, Y_MIN, Y_MAX = logic_xs[0], logic_xs[-1], logic_ys[0], logic_ys[-1]
ram_site = {(x, y): bel for x, y, bel in bels_by_type[RAM]}
ram_columns = sorted({x for x, y in ram_site})
ram_rows = sorted({y for x, y in ram_site})
print(f"floorplan: logic x {X_MIN}-{X_MAX}, y {Y_MIN}-{Y_MAX}; {len(ram_site)} DP16KD sites in rows "
      f"{ram_rows}, {len(ram_columns)} columns x {ram_columns[0]}-{ram_columns[-1]}")
if len(ram_rows) != 4 or len(ram_columns) != 52:
    raise RuntimeError("floorplan: the DP16KD grid is not the LFE5U-85F one this plan is laid out for")

# Lane pins, from the IOLOGIC sites the LPF gives each lane
lane_sites = {}
for name, cell in ctx.cells:
    m = re.match(r"^[rt]x_lane\[(\d+)\]\$tr_io\$IOL$", name)
    if m and "BEL" in cell.attrs:
        x, y = (int(v) for v in re.match(r"X(\d+)/Y(\d+)/", str(cell.attrs["BEL"])).groups())
        lane_sites.setdefault(int(m.group(1)) // 2, []).append((x, y))
if sorted(lane_sites) != list(range(8)):
    raise RuntimeError(f"floorplan: lane IOLOGIC sites found for ports {sorted(lane_sites)}, expected 0-7")
port_pin_y = {port: sum(y for _, y in sites) / len(sites) for port, sites in lane_sites.items()}
for port, sites in sorted(lane_sites.items()):
    print(f"floorplan: port {port} lanes at {sorted(sites)}")
SIDES = {"left": range(0, 4), "right": range(4, 8)}
for side, ports in SIDES.items():
    xs = {x for port in ports for x, _ in lane_sites[port]}
    if xs != ({0} if side == "left" else {X_MAX + 2}):
        raise RuntimeError(f"floorplan: {side} lanes at x {sorted(xs)}, not on the {side} edge")
pin_top = min(y for sites in lane_sites.values() for _, y in sites)


def column(index):
    return ram_columns[index]


# Regions, each with its reason. Coordinates are inclusive tile ranges.
regions = {}


def region(name, x0, y0, x1, y1, reason):
    x0, y0 = max(x0, X_MIN), max(y0, Y_MIN)
    x1, y1 = min(x1, X_MAX), min(y1, Y_MAX)
    regions[name] = {"box": (x0, y0, x1, y1), "reason": reason, "cells": []}


# Expander program and ingress RAMs fill the two upper RAM rows, thirteen sites per
# expander, left ports' expanders on the left half. The egress RAMs take the third row,
# level with the lanes, so that the data stages and transmitters sit between the lanes and
# the middle of the die rather than at its bottom edge. The static placer's global pass does
# not see regions, so logic regions are kept to halves, edges and the middle, where its
# solution already puts most of their cells, and the fixed RAM sites do the steering.
EXPANDER_ROWS = ram_rows[:2]
EGRESS_ROW = ram_rows[2]
MIDDLE = (X_MIN + X_MAX) // 2

region("link_left", X_MIN, pin_top - 20, column(15), Y_MAX,
       "left receivers, transmitters and link registers between their lane pins and egress RAMs")
region("link_right", column(36), pin_top - 20, X_MAX, Y_MAX,
       "right receivers, transmitters and link registers between their lane pins and egress RAMs")
region("xbar_left", X_MIN, EXPANDER_ROWS[1] - 6, MIDDLE - 1, Y_MAX,
       "crossbar data stages of the left banks on the left half, next to their egress RAMs")
region("xbar_right", MIDDLE + 1, EXPANDER_ROWS[1] - 6, X_MAX, Y_MAX,
       "crossbar data stages of the right banks on the right half, next to their egress RAMs")
region("xbar_centre", column(12), EXPANDER_ROWS[0] + 12, column(39), EGRESS_ROW - 4,
       "collision logic and registers that feed both sides, midway between the two halves")
region("sequencer", column(14), EXPANDER_ROWS[0] - 8, column(38), EGRESS_ROW - 12,
       "step sequencer above the crossbar, so that its table and the step headers it "
       "publishes stay with it and out of the write stages by the egress RAM row")

# RAM sites per owner. Expander blocks are seven and six columns wide, alternating between
# the two rows, which gives each exactly thirteen sites.
ram_blocks = {}
first = [0, 0]
for e in range(8):
    block = []
    for index, row in enumerate(EXPANDER_ROWS):
        width = 7 if (e + index) % 2 == 0 else 6
        block += [(column(c), row) for c in range(first[index], first[index] + width)]
        first[index] += width
    lower = [site for site in block if site[1] == EXPANDER_ROWS[1]]
    middle = lower[len(lower) // 2]
    ram_blocks[f"ingress{e}"] = [middle]
    ram_blocks[f"program{e}"] = [site for site in block if site != middle]
for side, ports in SIDES.items():
    # the port whose lanes are lowest gets the outermost columns
    order = sorted(ports, key=lambda p: -port_pin_y[p])
    for rank, port in enumerate(order):
        start = 4 * rank if side == "left" else len(ram_columns) - 4 * (rank + 1)
        ram_blocks[f"egress{port}"] = [(column(c), EGRESS_ROW) for c in range(start, start + 4)]


# Cell ownership by hierarchy name
def ram_owner(name):
    m = re.match(r"^core\.engine\.expander\[(\d)\]\.", name)
    if m:
        return f"program{m.group(1)}"
    m = re.match(r"^ports\[(\d)\]\.receiver\.", name)
    if m:
        return f"ingress{m.group(1)}"
    m = re.match(r"^ports\[(\d)\]\.egress\.", name)
    if m:
        return f"egress{m.group(1)}"
    return None


def logic_owner(name):
    m = re.match(r"^ports\[(\d)\]\.(receiver|transmitter)\.", name)
    if m:
        return "link_left" if int(m.group(1)) < 4 else "link_right"
    # The link registers select each port's word next to the port, so they sit with the ports
    # and the bus address crosses the die as a route of its own
    m = re.match(r"^(left|right)_regs\.", name)
    if m:
        return f"link_{m.group(1)}"
    if re.match(r"^core\.engine\.(xbar|clear)\.", name):
        return "xbar"
    if name.startswith("core.sequencer."):
        return "sequencer"
    return None


# Crossbar cells whose every path ends at one side's egress RAMs are that side's data stages
CROSSBAR = re.compile(r"^core\.engine\.(xbar|clear)\.")
reaches = defaultdict(set)
for side, ports in SIDES.items():
    frontier = []
    for name, cell in ctx.cells:
        m = re.match(r"^ports\[(\d)\]\.egress\.", name)
        if m and cell.type == RAM and int(m.group(1)) in ports:
            frontier.append(cell)
    seen = set()
    while frontier:
        cell = frontier.pop()
        for _, port in cell.ports:
            if port.type != PORT_IN or port.net is None:
                continue
            driver = port.net.driver.cell
            if driver is None or driver.name in seen or not CROSSBAR.match(driver.name):
                continue
            seen.add(driver.name)
            reaches[driver.name].add(side)
            frontier.append(driver)

# Assignment
skipped = Counter()
ram_cells = defaultdict(list)
for name, cell in ctx.cells:
    if cell.bel is not None or "BEL" in cell.attrs:
        skipped[cell.type] += 1
        continue
    if cell.type == RAM:
        owner = ram_owner(name)
        if owner is None:
            skipped[cell.type] += 1
        else:
            ram_cells[owner].append(cell)
        continue
    if cell.type not in LOGIC:
        continue
    owner = logic_owner(name)
    if owner == "xbar":
        sides = reaches.get(name, set())
        owner = f"xbar_{next(iter(sides))}" if len(sides) == 1 else "xbar_centre"
    if owner is not None:
        regions[owner]["cells"].append(cell)

# RAM sites
used_sites = set()
for owner in sorted(ram_cells):
    cells = sorted(ram_cells[owner], key=lambda c: c.name)
    sites = ram_blocks[owner]
    if len(cells) > len(sites):
        raise RuntimeError(f"floorplan: {owner} has {len(cells)} DP16KD cells for {len(sites)} sites")
    for cell, site in zip(cells, sites):
        if site in used_sites or site not in ram_site:
            raise RuntimeError(f"floorplan: DP16KD site {site} of {owner} is taken or missing")
        used_sites.add(site)
        cell.setAttr("BEL", str(ram_site[site]))

# Regions, each checked for room before it is made
for name, spec in regions.items():
    x0, y0, x1, y1 = spec["box"]
    demand = Counter(cell.type for cell in spec["cells"])
    supply = Counter(kind for kind in LOGIC for x, y, _ in bels_by_type[kind] if x0 <= x <= x1 and y0 <= y <= y1)
    for kind, count in demand.items():
        if count > FILL_LIMIT * supply[kind]:
            raise RuntimeError(f"floorplan: region {name} needs {count} {kind} of {supply[kind]} bels")
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for cell in spec["cells"]:
        ctx.constrainCellToRegion(cell.name, name)
    counts = ", ".join(f"{kind} {demand[kind]}/{supply[kind]}" for kind in LOGIC if demand[kind])
    print(f"floorplan: {name:12s} x {x0:3d}-{x1:3d} y {y0:2d}-{y1:2d}  {counts}  ({spec['reason']})")

for owner in sorted(ram_cells):
    sites = sorted(ram_blocks[owner][:len(ram_cells[owner])])
    print(f"floorplan: {owner:12s} {len(ram_cells[owner]):2d} DP16KD at {' '.join(f'{x}/{y}' for x, y in sites)}")
print("floorplan: left unconstrained (already placed or no owner): "
      + ", ".join(f"{kind} {count}" for kind, count in sorted(skipped.items())))

# Region map, one character per two by two tiles, later regions drawn over earlier ones
letters = {}
for index, name in enumerate(regions):
    letters[name] = "abcdefghijklmnopqrstuvwxyz"[index]
print("floorplan: map, " + ", ".join(f"{letter} {name}" for name, letter in letters.items())
      + ", # DP16KD in use")
for y in range(0, Y_MAX + 3, 2):
    row = []
    for x in range(0, X_MAX + 3, 2):
        mark = "."
        for name, spec in regions.items():
            x0, y0, x1, y1 = spec["box"]
            if x0 <= x + 1 and x <= x1 and y0 <= y + 1 and y <= y1:
                mark = letters[name]
        if any((sx, sy) in used_sites for sx in (x, x + 1) for sy in (y, y + 1)):
            mark = "#"
        row.append(mark)
    print("floorplan: " + "".join(row))
