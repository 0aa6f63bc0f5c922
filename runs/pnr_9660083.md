# Whole device on -8 at commit 9660083: every clock met on four seeds

We synthesized the whole design and placed and routed it on the LFE5U-85F-8 in CABGA554
with the real LPF and the committed floorplan, four seeds side by side:

    make synth BUILD=DIR
    make -k -j4 pnr-seed-1 pnr-seed-2 pnr-seed-3 pnr-seed-4 BUILD=DIR

`flow/pnr.sh` runs `nextpnr-ecp5 --placer static --router router2` with
`--pre-place flow/floorplan.py` and no allow-fail or allow-unconstrained option, and
`flow/timing_report.py` reads every clock and fails on any hold line. Every seed met every
clock. Each seed took about 15 minutes after a 6 minute synthesis. Commit 5484db5 later
changed only comments and one printed region reason in `flow/floorplan.py`.

## Result

Fmax after routing in MHz, with the placer's estimate for clk_core in parentheses.

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 93.75 | 108.31 (100.25) | 103.07 (98.47) | 95.78 (90.16) | 99.78 (97.23) |
| clk_link_l | 125 | 151.52 | 149.01 | 166.92 | 154.82 |
| clk_link_r | 125 | 162.21 | 150.90 | 155.16 | 144.20 |
| host_clk | 60 | 90.60 | 97.66 | 96.45 | 97.21 |
| osc_clk | 25 | 146.93 | 153.85 | 159.39 | 155.76 |

No log has a hold/min time violation line. nextpnr-ecp5 does analyse hold for this family,
as the planted case in `tests/test_flow_hold.py` shows, so the absence of the line means
no hold violation in nextpnr's model. Its blind spot is a clock delayed through fabric
logic, which this design does not have. The ECLK to SCLK transfers inside the I/O cells
are not timed at all (`runs/clock_routing.rst`).

Resources after synthesis (`make synth`) and placement (seed 1):

| Resource | Used | Device |
|---|---|---|
| LUT4 equivalents (31,649 LUT4 and 2,158 CCU2C) | 35,965 | 83,640 |
| TRELLIS_COMB after packing | 39,167 | 83,640 |
| FF (23,293 after packing) | 23,305 | 83,640 |
| DP16KD | 136 | 208 |
| LUT RAM (DPR16X4, 240 TRELLIS_RAMW) | 240 | 10,455 |
| MULT18X18D | 0 | 156 |
| EHXPLLL | 1 | 4 |
| I/O pins | 52 | 365 |

## Worst paths

The core clock's worst path on seed 3, the slowest seed, is the region clear's row count
into the per-bank pending flags, one route across half the die:

    clk-to-q  0.40  0.40 Source core.engine.clear.last_row_TRELLIS_FF_Q_3.Q
    routing   7.33  7.73 Net core.engine.clear.bank_pending_..._D[1] (80,61) -> (30,69)
    setup     0.00 10.44 Source core.engine.clear.bank_pending_TRELLIS_FF_Q_28.CE
    1.12 ns logic, 9.33 ns routing

On seed 1 it is a stall copy through the expander's skid logic into an offer register,
9.23 ns, of which 7.76 ns is routing. No crossbar data net appears among the worst paths
of any seed.

## Cause and fix

Before this commit every whole-device run missed clk_core, by far: 65.4 to 76.8 MHz at
401ca62 and db4bf82 (`runs/pnr_401ca62.md`), 70.5 MHz at a64a3d4. Each time the worst path
was a crossbar request register driving the 32 per-bank winner muxes across the die, with
11 to 13 ns of routing on one net, and the placement estimate was 20 MHz above the routed
figure. Three changes went in together:

1. The crossbar keeps only the bank request bits, the losers and the stall in its
   single-cycle loop. The winner selects, copy values, destination slots and source ports
   travel in their own register stages, with a copy of the data per egress port and two
   grant copies per bank, so no wide fan-out net crosses the die in one cycle
   (`runs/ooc_engine.md`). The expander registers its arrival progress and gates only the
   head's bank before the offer registers.
2. The egress RAMs read through the DP16KD output register, which took 3.5 ns of
   clock-to-out off the link clocks' worst path (`runs/ooc_link.md`).
3. The floorplan fixes each expander's program RAMs and its port's ingress RAM in the two
   upper RAM rows, puts the egress RAMs level with the lanes, keeps each side's link logic
   at its edge and the crossbar cells that feed both sides in the middle third
   (`runs/floorplan_bc3481d.md`). On the old crossbar it alone raised clk_core from 70.5 to
   88.3 MHz on seed 1.

| Commit | clk_core seeds 1 to 4 | clk_link_l | clk_link_r |
|---|---|---|---|
| db4bf82 (no floorplan, old crossbar) | 76.1, 68.9 | 130.2, 120.9 | 139.8, 132.9 |
| bc3481d with the floorplan | 88.3, 78.0 | 123.5, 130.7 | 129.7, 136.5 |
| ff1ba19 (all three changes) | 95.8, 93.0, 103.9, 103.6 | 167.3, 161.3, 152.1, 153.3 | 142.8, 152.7, 141.2, 145.0 |
| 9660083 (step close rule added) | 108.3, 103.1, 95.8, 99.8 | 151.5, 149.0, 166.9, 154.8 | 162.2, 150.9, 155.2, 144.2 |

At ff1ba19 seed 2 missed clk_core by 0.7 MHz on a core register read: the address held by
the register bus crossing went through five LUT levels and 9.27 ns of routing into the
read word register. The same RTL passed on the other three seeds, and at 9660083, whose
only RTL change is in the step sequencer, every seed passed, so that path was left as it
is. It is a true single-cycle path in nextpnr's view, although the address is stable for
several cycles before the request toggle reaches the core.

## A later build that missed on the committed seed

Commit bf22d24 kept the region clear's start and last row per group of four banks, which
out of context took the region clear off nx_core's worst paths and was proved
cycle-equivalent with Yosys (`runs/ooc_core.md`). The same four runs gave:

| Clock | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_core | 87.67 (fails) | 106.95 | 104.52 | 99.61 |
| clk_link_l | 162.63 | 159.59 | 148.30 | 158.43 |
| clk_link_r | 146.58 | 149.19 | 148.06 | 133.85 |

Seed 1 missed on the core register read, the path that also failed seed 2 at ff1ba19:

    clk-to-q  0.40  0.40 Source bridge.core_cdc.bus_addr_TRELLIS_FF_Q_1.Q
    routing   2.37  2.76 Net core_addr[2] (58,20) -> (73,9)
    routing   4.47  7.42 Net core.registers.control_word_..._C[2] (73,9) -> (64,33)
    routing   2.28  9.87 Net core.registers.control_word_..._D[1] (64,33) -> (61,50)
    setup     0.00 11.41 Source core.registers.other_word_TRELLIS_FF_Q_26.DI
    1.29 ns logic, 10.11 ns routing

The register bus crossing loads its address and raises the request in the same core
cycle, and the core registers decode the address into their read word register in the
next, so this is a true single-cycle path from the crossing, placed by the host bridge at
the top of the die, to the registers in the middle. We returned the region clear to its
form at 9660083 (commit fe17323), so that the final RTL is the one that met every clock on
all four seeds. The fix for the register read is an address register inside the core
registers, which costs one core cycle per register access; it has not been made.

## Not checked

The margin on the slowest seed is 2 MHz (2 %), well short of the third that the units were
meant to keep out of context, where the copy engine reaches 113.5 to 114.5 MHz and nx_core
104.5 to 107.7 MHz. Only -8 was run. The routed delays of the clock crossings are not
bounded by any report. No bitstream was packed from these runs.

![Placement of seed 1](pnr_9660083_placement.png)

The picture shows the placement of seed 1 with the floorplan regions outlined: crossbar
and region clear in red, expanders in orange, the rest of the core in purple, receivers in
blue, transmitters in green, and the host bridge, supervisor and clocks in grey. The top
of the picture is the top edge of the die, where the host FIFO banks are.
