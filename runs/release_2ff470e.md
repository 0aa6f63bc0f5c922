# Release run at 2ff470e

`make release` ran in a clean clone of 2ff470e with an empty build folder, an empty HOME and
the CI path:

    git clone <repository> src && cd src
    env -i HOME=<empty> PATH=/usr/local/bin:/usr/bin:/bin make release PYTHON=/usr/bin/python3

The RTL is that of f210f86, one new synthesis and place and route of both parts with no
ECO. Against the release of b7f7253 it clears swap pending as the core reset asserts,
keeps a cut swap in `swap_open` until the first core edge of the reset, answers a hold
core or relock write with the core already in reset, drives `led[1]` from a copy of link
up that clears as the link reset asserts, and registers the board reset once inside the
step sequencer for its synchronous users. The simulation half exited zero and the
implementation half exited 2, in 1 h 51 min of wall time on the 15-core machine.

| Target | Result |
|---|---|
| `make ci` | pass: lint, pytest (248 passed, 1 expected failure), constraints, 14 unit runs, `smoke_short` under Verilator and Icarus, 52 short scenarios, four-state run, synthesis (38,967 LUT4 equivalents: 34,347 LUT4 and 2,310 CCU2C; 25,797 FF; 136 DP16KD), netlist crossing check, packing, 3 planted faults caught |
| `make tb-all` | 79 of 79 scenarios pass |
| `make coverage` | pass: 2,373 of 2,404 RTL lines, 98.7 % (99.0 % with the unit testbenches), 31 min |
| `make gate` | pass: `smoke_short` on the synthesized netlist, 688 frames and 11,008 slots checked, worst latency 391 ns, skew 0 ns |
| `make crossings` | pass: 4,333 paths in 30 crossings, each listed and ending in its synchroniser |
| `make seeds SPEED=8` | pass: every clock met on all four seeds, no hold line |
| `make seeds SPEED=7` | **fail**: the committed seed 1 misses the core clock, and seed 2 too; seeds 3 and 4 meet every clock; no hold line on any seed |
| `make crossing-report` | pass on -8 seed 1 and -7 seed 1 |
| `make io-budget` | -8 seed 1 pass; -7 seed 1 gives every budget met and exits 2 on the layout's core clock |
| `make bit` | 2,242,973 bytes for -8; none for -7, whose seed 1 fails its timing check |
| `make ooc` | exits 2: the -7 receive port misses its clock plus a third; nx_core and the copy engine miss theirs on both parts, as before |

## Place and route (MHz)

| Clock | Target | -8 s1 (committed) | -8 s2 | -8 s3 | -8 s4 | -7 s1 (committed) | -7 s2 | -7 s3 | -7 s4 |
|---|---|---|---|---|---|---|---|---|---|
| clk_core | 93.75 | 101.35 | 100.05 | 102.33 | 104.25 | **86.99** | **92.79** | 94.63 | 94.61 |
| clk_link_l | 125.00 | 153.47 | 157.41 | 154.11 | 165.02 | 140.43 | 141.70 | 132.78 | 130.62 |
| clk_link_r | 125.00 | 167.59 | 156.69 | 153.52 | 147.28 | 125.57 | 137.51 | 137.40 | 135.19 |
| host_clk | 60.00 | 100.03 | 83.00 | 89.99 | 92.31 | 82.28 | 77.34 | 70.17 | 79.96 |
| osc_clk | 25.00 | 137.99 | 151.03 | 144.43 | 139.59 | 125.57 | 132.75 | 131.75 | 119.88 |

    seed_summary: pass, seed 1 and seeds 2, 3, 4 meet every clock
    seed_summary: FAIL, the committed seed 1 misses

On -7 seed 1 every failing endpoint is one of the sequencer's egress wait and room
counters. Their restart (a frame end, or a close without a soft window) takes seven LUTs
from the frame end registers, with one route of 2.75 ns across the sequencer, and lands on
the counters' LSR. `make path-report SPEED=7 SEED=1` on the same netlist (implementation
run of f210f86):

    ## clk_core: worst 11.50 ns against 10.67 ns (87.0 MHz), 15 of 30623 endpoints over
    | 11.50 | -0.83 | 2.27 | 9.22 | 7 | 2.75 | core.sequencer.end_now[*] | core.sequencer.egress_wait[*].LSR |
    | 11.19 | -0.52 | 2.27 | 8.91 | 7 | 2.75 | core.sequencer.end_now[*] | core.sequencer.egress_room[*].LSR |
    | 10.60 |  0.07 | 1.29 | 9.31 | 4 | 4.83 | core.engine.xbar.grant_copy[*].quarter[*].copy | core.engine.xbar.egress_wr_addr.DI |

Two implementation runs (`make release-implementation` in clean clones) came before this
one. The one of 022e3ac, which had the fixes without the sequencer's board reset register,
gave -7 core clocks of 92.66, 94.68, 94.47 and 92.11 MHz on seeds 1 to 4 and met every
clock on -8. Seed 1 missed by 0.13 ns on a path from the board reset synchroniser, beside
the oscillator logic, over a 4.22 ns route into the region owed registers' enable, and by
0.09 ns on two more sequencer paths ending at LSR pins (the cleared flags and the hold
counters). f210f86 registers the board reset inside the sequencer, which removes the first
path. It does not move the others, and the new placement of seed 1 has the egress counters
instead. The sequencer's cells span about 35 rows on every seed, so its deepest terms carry
two or three long routes, and which of them misses changes with each netlist. The run of
b7cd6dc was stopped after its -8 half, because 022e3ac changed the RTL again.

## Crossings and interface budgets

| Crossing | Bound (ns) | -8 seed 1 | -7 seed 1 |
|---|---|---:|---:|
| ready_fields, skew | 7 | 5.93 | 4.74 |
| ready_toggle, delay | 8 | 3.42 | 4.24 |
| register_request, delay | 8 | 1.02 | 1.30 |
| register_ready, delay | 16.7 | 0.94 | 1.32 |
| link_led, delay | 40 | 1.30 | 1.33 |

| Interface budget (slack, ns) | -8 seed 1 | -7 seed 1 |
|---|---:|---:|
| Host inputs, setup | 6.82 | 6.30 |
| Host inputs, hold | 1.00 | 1.00 |
| Host inputs, I/O register to fabric | 6.67 | 4.51 |
| Host outputs, setup | 2.27 | 1.23 |
| Host outputs, hold | 0.50 | 0.50 |
| OE# low to first read byte | 17.08 | 15.52 |
| Turnaround, read to write | 4.44 | 3.57 |
| Turnaround, write to read | 9.99 | 8.76 |
| Egress skew, total against 64 | 41.20 | 41.41 |

The FT232H, board and FPGA I/O figures are assumed; the -7 FPGA figures are the -8 ones
scaled by the -7 to -8 ratio of the matching cells in nextpnr's timing database.

## Out of context (MHz)

| Unit | Clock | -8 s1, s2 | -7 s1 | Clock plus a third |
|---|---|---|---|---:|
| nx_core | clk_core | 109.75, 112.21 | 84.01 | 125.00 |
| copy_engine | clk_core | 115.30, 117.65 | 97.43 | 125.00 |
| copy_engine | clk_host | 108.71, 128.01 | 107.90 | 80.00 |
| rx_port | clk_link | 210.88, 202.47 | **162.81** | 166.67 |
| rx_port | clk_core | 189.79, 182.45 | **160.88** | 166.67 |
| tx_port | clk_link | 200.44, 192.34 | 184.57 | 166.67 |

The -7 receive port's worst paths are a lane's tap into its word-count enable, 5.06 of
6.14 ns routing, and the ingress RAM read (5.05 ns clock to out) into the core register.

## Simulation

The new scenarios `ref_loss_swap` (five rounds, reference off for 3.6 to 19.6 us) and
`relock_swap` (eight relock writes at different clock phases) pass, and `board_reset_swap`
now watches `led[1]` through each reset. On the RTL of ab42589 they failed 5 of 5, 8 of 8
and 4 of 6 rounds. 383 ns worst latency and 244.3 M copies/s in `full_rate`, `last_slot`
and `staggered_start`, 415 ns in `collide_dense`, 575 and 543 ns at L = 1 and 2, 584 ns in
`hold_limit`, 570 ns in `drop_at_hold`, 895 ns for the step forced late in `late_step`,
878 ns in `collide_program` (12 late steps by design), 419 ns worst with resets
(`ref_loss_swap`) and 20 ns of skew. Link recovery takes 99 us after a partner's lock loss,
101 us after a side restart, 89 us after a lost deskew frame, 94 us after one with a bad
CRC and 175 us with one port dead both ways.

## Not run or not checked

The -8 bitstream was not loaded into a device. The gate-level run is zero-delay and runs
`smoke_short` only. Scenarios other than the smoke scenario ran under Verilator only. The
host paths of -7 seed 3 (70.17 MHz) were not read.
