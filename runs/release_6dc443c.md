# Release run at 6dc443c

`make release` ran in a clean clone of 6dc443c with an empty build folder, an empty HOME and
the CI path:

    git clone <repository> src && cd src
    env -i HOME=<empty> PATH=/usr/local/bin:/usr/bin:/bin make release PYTHON=/usr/bin/python3

The RTL is that of 6dc443c, one new synthesis and place and route of both parts with no
ECO. Against the release of 2ff470e the changes are register splits that keep the cycle
behaviour at every module's ports: the sequencer's restart, hold, strand, start, vote and
clear terms, kept copies of its far-reaching controls and of the core reset, the receive
port's word flags, strobe and CRC in registered steps, the expander's issue terms and its
program RAMs read a cycle early into landing registers, the crossbar's write stage, and the
core registers' port select. The one difference at a port is the expander's read address
while its queue is empty, which shows a host write to the word under it a core cycle later.
The implementation half exited 2, on the -7 seeds. The simulation half exited zero, in 1 h 55 min of wall time for the whole run on the 15-core machine.

| Target | Result |
|---|---|
| `make ci` | pass: lint, pytest (250 passed, 1 expected failure), constraints, 14 unit runs, `smoke_short` under Verilator and Icarus, 52 short scenarios, four-state run, synthesis (40,333 LUT4 equivalents: 35,691 LUT4 and 2,321 CCU2C; 30,834 FF; 136 DP16KD), netlist crossing check, packing, 2 planted faults caught |
| `make tb-all` | 79 of 79 scenarios pass |
| `make coverage` | pass: 2,524 of 2,554 RTL lines, 98.8 % (99.1 % with the unit testbenches), 30 min |
| `make gate` | pass: `smoke_short` on the synthesized netlist, 688 frames and 11,008 slots checked, worst latency 391 ns, skew 0 ns |
| `make crossings` | pass: 4,337 paths in 30 crossings, each listed and ending in its synchroniser |
| `make seeds SPEED=8` | pass: every clock met on all four seeds, no hold line |
| `make seeds SPEED=7` | **fail**: the committed seed 1 misses the core clock by 0.03 ns; seeds 2, 3 and 4 meet every clock; no hold line on any seed |
| `make crossing-report` | pass on -8 seed 1 and -7 seed 1 |
| `make io-budget` | -8 seed 1 pass; -7 seed 1 gives every budget met and exits 2 on the layout's core clock |
| `make bit` | 2,242,973 bytes for -8; none for -7, whose seed 1 fails its timing check |
| `make ooc` | exit 0: both link ports meet their clock plus a third on both parts; nx_core and the copy engine stay below theirs, as before |

## Place and route (MHz)

| Clock | Target | -8 s1 (committed) | -8 s2 | -8 s3 | -8 s4 | -7 s1 (committed) | -7 s2 | -7 s3 | -7 s4 |
|---|---|---|---|---|---|---|---|---|---|
| clk_core | 93.75 | 99.34 | 100.47 | 101.77 | 99.39 | **93.49** | 96.14 | 94.09 | 96.87 |
| clk_link_l | 125.00 | 163.19 | 155.28 | 164.07 | 174.83 | 151.33 | 147.73 | 149.16 | 134.90 |
| clk_link_r | 125.00 | 147.71 | 153.75 | 163.13 | 163.29 | 145.90 | 146.43 | 144.72 | 140.21 |
| host_clk | 60.00 | 99.59 | 100.33 | 91.01 | 86.99 | 81.90 | 69.20 | 75.83 | 80.06 |
| osc_clk | 25.00 | 147.51 | 140.21 | 140.17 | 132.19 | 123.43 | 136.74 | 116.43 | 136.99 |

    seed_summary: pass, seed 1 and seeds 2, 3, 4 meet every clock
    seed_summary: FAIL, the committed seed 1 misses

On -7 seed 1 one endpoint of 37,973 is over. It is a crossbar row flag, reached from a
registered stall copy over a 5.71 ns route that covers nine tiles, so the route is a
detour around congestion rather than distance. The sequencer's worst path on that seed is
10.53 ns, where the release of 2ff470e had 11.50. Path report of the release's routed
design (`nextpnr-ecp5 --sdf` and `flow/path_report.py`, run beside the release folder):

    ## clk_core: worst 10.70 ns against 10.67 ns (93.5 MHz), 1 of 37973 endpoints over
    | 10.70 | -0.03 | 1.29 | 9.40 | 4 | 5.71 | core.engine.xbar.stall_copy[*].for_row | core.engine.xbar.row_any.DI |
    | 10.53 |  0.13 | 1.92 | 8.62 | 7 | 3.36 | core.sequencer.has_record[*] | core.sequencer.lose_entries.M |
    | 10.52 |  0.14 | 1.48 | 9.04 | 4 | 4.21 | core.engine.expander[*].unit.state | core.engine.expander[*].unit.program_ram[*].memory.0.0.ADB8 |
    | 10.52 |  0.15 | 1.08 | 9.43 | 3 | 7.74 | core.engine.xbar.grant_copy[*].quarter[*].copy | core.engine.xbar.egress_wr_addr.DI |
    | 10.46 |  0.21 | 1.23 | 9.23 | 2 | 7.21 | core.rst_core_sequencer | core.sequencer.dropped[*].LSR |

The Specification's -7 aim of every core path below 10.2 ns is not met: seed 1 has seven
path groups above it, four in the copy engine and its crossbar and three in the sequencer,
each with 8.4 to 9.5 ns of routing.

## How the layouts moved

The RTL went through three trial layouts before the release, each of four -7 seeds in an
implementation run of its own (`make seeds SPEED=7` on the work tree):

| Layout | -7 s1 | -7 s2 | -7 s3 | -7 s4 | Closest paths on seed 1 |
|---|---:|---:|---:|---:|---|
| 2ff470e release (RTL of f210f86) | 86.99 | 92.79 | 94.63 | 94.61 | sequencer egress counters' restart, 11.50 ns |
| first sequencer splits (part of 3450e73) | 92.95 | 92.63 | 94.20 | 93.95 | expander offers from the crossbar stall, 10.76 ns |
| all sequencer splits (RTL of f7ac9bb, with the reset copy merged by synthesis) | 94.24 | 94.13 | 95.99 | 93.43 | program RAM to fetch, 10.61 ns |
| with the copy engine and link changes (0d166ed) | 93.75 | 93.96 | 94.86 | 94.69 | sequencer close into the ports' flags, 10.67 ns |
| first release run of e75fefa | 93.92 | 94.53 | 93.01 | 95.37 | sequencer head into the vote headers, 10.65 ns |
| release of 6dc443c | 93.49 | 96.14 | 94.09 | 96.87 | crossbar row flag over a 5.71 ns route, 10.70 ns |

The first release run of e75fefa was stopped after its implementation half. Its netlist
crossing check and both routed crossing reports failed on the core reset, whose frame
tracker copy synthesis had moved onto a net of its own, named outside the crossing table
and without its async_reg mark. 6dc443c keeps the chain's nets, and its crossing checks pass.
Over the last four layouts the -7 core clock of seed 1 has stayed between 93.49 and 94.24
MHz while the worst path moved between the sequencer, the expanders and the crossbar, so
the margin is now limited by routing across the whole core, not by one unit's depth.

## Crossings and interface budgets

| Crossing | Bound (ns) | -8 seed 1 | -7 seed 1 |
|---|---|---:|---:|
| ready_fields, skew | 7 | 4.19 | 4.88 |
| ready_toggle, delay | 8 | 3.43 | 4.11 |
| register_request, delay | 8 | 1.11 | 1.28 |
| register_ready, delay | 16.7 | 1.74 | 1.53 |
| link_led, delay | 40 | 1.64 | 1.67 |

| Interface budget (slack, ns) | -8 seed 1 | -7 seed 1 |
|---|---:|---:|
| Host inputs, setup | 6.82 | 6.30 |
| Host inputs, hold | 1.00 | 1.00 |
| Host inputs, I/O register to fabric | 6.63 | 4.46 |
| Host outputs, setup | 2.27 | 1.23 |
| Host outputs, hold | 0.50 | 0.50 |
| OE# low to first read byte | 17.08 | 15.52 |
| Turnaround, read to write | 4.54 | 3.35 |
| Turnaround, write to read | 10.03 | 8.75 |
| Egress skew, total against 64 | 41.20 | 41.41 |

The FT232H, board and FPGA I/O figures are assumed; the -7 FPGA figures are the -8 ones
scaled by the -7 to -8 ratio of the matching cells in nextpnr's timing database.

## Out of context (MHz)

| Unit | Clock | -8 s1, s2 | -7 s1 | Clock plus a third | 2ff470e, -7 s1 |
|---|---|---|---|---:|---:|
| nx_core | clk_core | 99.48, 111.71 | 95.76 | 125.00 | 84.01 |
| copy_engine | clk_core | 104.17, 122.32 | 98.87 | 125.00 | 97.43 |
| copy_engine | clk_host | 117.05, 83.65 | 94.44 | 80.00 | 107.90 |
| rx_port | clk_link | 236.69, 197.94 | 196.23 | 166.67 | 162.81 |
| rx_port | clk_core | 182.78, 190.55 | 161.24 | 125.00 | 160.88 |
| tx_port | clk_link | 200.44, 192.34 | 184.57 | 166.67 | 184.57 |

nx_core on -8 seed 1 fell from 109.75 to 99.48 MHz; its worst path there is the sequencer's
clear logic, not looked into further.

## Synthesis

40,333 LUT4 equivalents against the limit of 41,813 (38,967 at 2ff470e) and 30,834 flip-flops
(25,797), 136 DP16KD. The copy engine's landing registers and mirrored queue entries take
about 3,700 of the new flip-flops.

## Checks of the register splits

Each changed module ran in lockstep with its version at e6ce033 (`flow/lockstep.py`), which
stops at the first cycle in which an output differs:

| Module | Runs | Result |
|---|---|---|
| step_sequencer | the 52 CI scenarios on the first splits; 8 to 11 scenarios after each later split (smoke, faults, late step, hold limit, votes, swaps, resets, link loss) | pass |
| core_regs | `registers`, `host_load`, `smoke_short`, `host_flags`, `tb_registers` | pass |
| rx_port with rx_lane | `tb_link`, `tb_link_pair`, `smoke_short`, `faults`, `deskew_lost`, `deskew_crc`, `dead_tap`, `align_timeout`, `partner_lock_loss`, `port_drop_both`, on both clocks | pass, with the I/O cell model's in-window samples read as 0 |
| fanout_expander | `tb_copy_engine` and `smoke_short`, `full_rate`, `collide_dense`, `collide_program`, `parity`, `late_step`, `hold_limit` | pass, with the read address left out while the queue is empty |
| copy_xbar | `tb_copy_engine` and six of the seven scenarios above | pass; `late_step` forces collision terms in one copy only |

The IDDRX2F model picks a random bit for a sample inside its window, so two copies of a
lane see different data and a lockstep of the receive path stops even against itself. The
runs above used a scratch copy of the model that reads such a sample as 0; it is not in
the tree. With that model `side_restart` fails its region check at 268.572 us (framer 4
reads region 3 with 5 copy writes in flight), at e6ce033 as well as now.

## Simulation

Every scenario passes with the figures of the release of 2ff470e: 383 ns worst latency and
244.3 M copies/s in `full_rate`, `last_slot` and `staggered_start`, 415 ns in
`collide_dense`, 575 and 543 ns at L = 1 and 2, 584 ns in `hold_limit`, 570 ns in
`drop_at_hold`, 895 ns for the step forced late in `late_step`, 878 ns in `collide_program`
(12 late steps by design), 419 ns worst with resets (`ref_loss_swap`) and 20 ns of skew.
Link recovery takes 99 us after a partner's lock loss, 101 us after a side restart, 89 us
after a lost deskew frame, 94 us after one with a bad CRC and 175 us with one port dead
both ways.

## Not run or not checked

The -8 bitstream was not loaded into a device. The gate-level run is zero-delay and runs
`smoke_short` only. Scenarios other than the smoke scenario ran under Verilator only. The
-7 host paths of seed 2 (69.20 MHz) and the -8 nx_core path out of context were not read.
