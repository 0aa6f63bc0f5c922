# Floorplan of the whole design on -8

The floorplan is a Python script, `flow/floorplan.py`, that nextpnr-ecp5 runs before
placement. It reads the device grid from nextpnr (logic tiles, the four DP16KD rows of 52
sites, and the IOLOGIC site that the LPF gives each lane), fixes every DP16KD to a site and
constrains a few logic groups to rectangular regions by hierarchy name. `make pnr` and
`make seeds` use it, and `make pnr FLOORPLAN=` places without it into `pnr/s8-<seed>-free`.
The script prints its region map with cell and bel counts to `floorplan.txt` next to
`nextpnr.log`. It stops the run before placement if a region has less room than its cells
need or a RAM site is missing or taken.

    make synth
    make pnr SEED=1 FLOORPLAN=      # and SEED=2, no floorplan
    make pnr SEED=2                 # committed floorplan

The RTL is commit bc3481d. The committed floorplan is commit 7988ba3, whose script the next
commit changes in comments only. Seed 2 of it was run with `make pnr`, and the other variants
with `flow/pnr.sh` and a copy of the script of the time, as the table says. Every run is
-8 with `--placer static --router router2` on a machine shared with other place-and-route runs.

## Layout

| Group | Where | Reason |
|---|---|---|
| Expander program and ingress RAMs | rows 22 and 46, 13 sites per expander, expanders 0 to 3 on the left half | an expander reads its 12 program RAMs and its port's ingress RAM every cycle |
| Egress RAMs | row 70, 16 per side from the edge inward, the port with the lowest lanes outermost | level with the lanes (y 47 to 80), so that a transmitter's RAM read stays short |
| Receivers and transmitters | x 2 to 37 and x 87 to 124, y 27 to 93 | between their lane pins and their egress RAMs |
| Crossbar data stages | left or right half, y 40 to 93 | a crossbar cell whose every path ends at one side's egress RAMs stays on that side |
| Other crossbar cells | x 31 to 93, y 34 to 66 | the collision logic and the registers that feed both sides sit midway between them |

The crossbar cells are split by the netlist rather than by name, because the write muxes
carry names such as `winner_value_LUT4_Z_263` that do not say which bank they serve. The
script walks back from each side's egress RAMs through the `core.engine.xbar` and
`core.engine.clear` cells. Per-port copies of the request data, once the crossbar has them,
fall on their own side by the same rule. The expanders, the sequencer and the rest of the
core have no region, and their fixed RAMs pull them into place.

The static placer's global pass does not see region constraints. They are applied when it
legalises, and then by the annealing refinement. A cell whose global position lies outside
its region is moved there by a slow random search, so the regions are kept to halves, edges
and the middle, where the global solution already puts most of their cells, and the fixed
RAM sites do most of the steering.

## Results

Fmax in MHz after routing, with the core estimate after placement in brackets.

| Floorplan | Seed | clk_core (93.75) | clk_link_l (125) | clk_link_r (125) | host_clk (60) | osc_clk (25) |
|---|---|---|---|---|---|---|
| none | 1 | 70.47 (99.08) | 126.50 | 141.70 | 80.64 | 156.96 |
| none | 2 | 55.88 (83.76) | 132.05 | 150.08 | 98.30 | 183.32 |
| RAM sites only, egress in row 82 (1eb1383 without its regions) | 1 | 73.51 (89.61) | 139.28 | 124.32 | 81.51 | 182.78 |
| RAM sites and side regions, egress in row 82 (1eb1383) | 1 | 80.09 (101.97) | 129.79 | 119.42 | 98.61 | 171.50 |
| same | 2 | 82.78 (102.03) | 128.68 | 136.56 | 91.40 | 174.16 |
| egress in row 70 (7988ba3 without the middle region) | 1 | 75.01 (92.22) | 134.08 | 145.07 | 101.99 | 164.66 |
| same | 2 | 78.91 (93.28) | 136.97 | 136.63 | 101.01 | 167.59 |
| committed (7988ba3) | 1 | 88.28 (91.13) | 123.50 | 129.65 | 104.81 | 174.06 |
| committed (7988ba3) | 2 | 77.97 (100.88) | 130.67 | 136.52 | 89.57 | 178.35 |

Figures below 93.75 and 125 are misses. No run meets clk_core. Against no floorplan, the
committed one gains 18 and 22 MHz on seeds 1 and 2, and on seed 1 routing costs 3 MHz against
the placement estimate instead of about 28. Seed 2 loses 23 MHz in routing on the same
request register path as before, so the middle region shortens that path but does not
remove it.

## Worst paths and their causes

Until the middle region was added, every worst core path was the crossbar's request
register driving the per-bank write muxes, one net with a long route:

    none, seed 2            routing 16.57 16.96 Net core.engine.xbar.request_value[1][16] (88,43) -> (39,66)
    side regions, seed 1    routing 11.08 11.48 Net core.engine.xbar.request_value[0][52] (30,47) -> (25,92)
    row 70, seed 2          routing 11.12 11.52 Net core.engine.xbar.request_value[1][110] (112,49) -> (20,83)

A request register takes the expander's offer and feeds all 32 banks in the next cycle. With
the banks split by side, a register that the placer puts near one edge is 80 to 90 tiles
from the other side's banks (x 112 to x 20 above). The middle region keeps these registers
and the collision logic between x 31 and x 93, away from either edge. The worst core path is
then the collision check itself, a held abort across 20 tiles and five LUT levels into the
stall (seed 1):

    clk-to-q  0.40  0.40 Source core.engine.xbar.cancel_held_TRELLIS_FF_Q_6.Q
    routing   5.01  5.41 Net core.engine.xbar.cancel_held[6] (77,53) -> (57,60)
    ...
    routing   0.75 11.03 Net core.engine.xbar.stall_TRELLIS_FF_Q_DI_LUT4_Z_D[3] (62,62) -> (64,61)

On seed 2 the request register path is back on top, from the left third down to a left bank:

    routing  11.42 11.81 Net core.engine.xbar.request_value[0][26] (31,43) -> (19,78)

With the egress RAMs in row 82 the bottom edge held the RAMs, their data stages and the
transmitters, and the right link failed on seed 1 in the RAM read (4.11 ns of routing over
8 tiles). Row 70, level with the lanes, gave both links 9 to 20 MHz of margin on both seeds.
With the middle region the left link misses by 1.5 MHz on seed 1 in the same kind of read,
now in a crowded row 70 (4.00 ns for one tile), and passes on seed 2:

    clk-to-q  4.10  4.10 Source ports[1].egress.bank[0].memory.0.0.DOA6
    routing   4.00  8.10 Net egress_rd_data[150] (22,70) -> (23,69)

## Crossbar with its data pipeline

The crossbar that moves the request data out of the collision cycle (commits b331217 and
4f041e7 of the copy engine work, each exported and synthesized on its own) was run with the
same flow on seed 1, and with the committed floorplan on seed 2 as well:

| Crossbar | Floorplan | clk_core | clk_link_l | clk_link_r | Routing |
|---|---|---|---|---|---|
| b331217 | none | | | | stopped, overuse 65 at iteration 71, 298 at 129 |
| b331217 | 1eb1383 | | | | stopped, overuse 28 at iteration 80, 380 at 200 |
| b331217 | 7988ba3 without the middle region | | | | stopped, overuse 1,106 at iteration 107 |
| 4f041e7 | none | (78.38) | | | stopped, overuse 1,360 at iteration 30, 1,589 at 36 |
| 4f041e7 | 7988ba3 without the middle region | 77.43 (80.73) | 122.35 | 131.37 | routed |
| 4f041e7 | 7988ba3, seed 2 | 56.30 (79.54) | 123.79 | 123.24 | routed |
| 4f041e7 | 7988ba3, seed 1 | (89.71) | | | stopped, overuse 2 at iteration 150, 86 at 441 |

Synthesis of the whole design keeps a single copy of the per-port request data
(`port_request`, 312 flops rather than eight times 312), so the write muxes of all 32 banks
again hang on one register set, which sits on one side (x 35 on seed 2). The worst core paths are
that register crossing to the other side's write muxes, and a bank's registered grant into
its write mux through the crowded left banks:

    7988ba3, seed 2         routing 15.79 16.18 Net core.engine.xbar.port_request[0][1179] (35,63) -> (97,74)
    row 70, seed 1          routing 10.65 11.05 Net core.engine.xbar.grant_local[0][97] (40,71) -> (19,69)

The floorplan cannot separate what synthesis has merged. With one copy of the request data
per side (or per port), each copy would fall in its side's region by the rule above, and the
long net would become a register-to-register hop.

## What failed

- The first script (0abbd7f) gave every expander, each side's links and data stages, and the
  collision logic a narrow region of its own. Both seeds were still in the placer's strict
  legalisation after 10 and 12 minutes and were stopped. The run without regions passed that
  step in a few minutes.
- The runs stopped in routing are listed above. Their timing figures are not given.

## Not checked

Hold is not reported by nextpnr-ecp5 for this family. Only seeds 1 and 2 were run, and most
variants only on one seed, so a difference of a few MHz between variants is within the seed
spread. The congestion behind the long routes was inferred from route delays against tile
distance, not from router2's congestion maps.
