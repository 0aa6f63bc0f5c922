# Release run at ae50b99

`make release` ran in a clean clone of ae50b99 with an empty build folder, an empty HOME and
the CI path:

    git clone <repository> src && cd src
    env -i HOME=<empty> PATH=/usr/local/bin:/usr/bin:/bin make release PYTHON=/usr/bin/python3

The RTL is that of ae50b99, one new synthesis and place and route of both parts with no
ECO. Against the release of 6dc443c the changes keep every module's outputs in every
cycle: the crossbar's row flag from two kept ORs of its candidate rows, the sequencer's loss
without the window term, its entry ready and skip with the clear decision in the last LUT
and its pointer tail flags from three kept compares, the expander's fetch without a state
decode in front of the program RAM address, the region clear's flags from the length
without the adder, and a floorplan region for the sequencer. Later commits change only
documents, this record, the README, a comment in `rtl/fanout_expander.sv` (same lines,
same netlist), `flow/routed_figures.py` (which stopped on the sequencer region's listing
line), the order of the planted checks in `flow/planted.py` and the run name that
`tools/pinplan.py` writes into the pin plan.

The implementation half exited 2, on the -7 seeds. The simulation half exited zero. The
whole run took 1 h 18 min of wall time on the 15-core machine.

| Target | Result |
|---|---|
| `make ci` | pass: lint, pytest (256 passed, 1 expected failure), constraints, 14 unit runs, `smoke_short` under Verilator and Icarus, 52 short scenarios, four-state run, synthesis (40,433 LUT4 equivalents: 35,797 LUT4 and 2,318 CCU2C; 30,834 FF; 136 DP16KD), netlist crossing check, packing, 3 planted faults caught (F05 by the unit runs with `--fail-fast`) |
| `make tb-all` | 79 of 79 scenarios pass; latency, skew, copy rate and link recovery figures equal those of the release of 6dc443c (383 ns at full rate, 895 ns worst for a step forced late, 20 ns worst skew after a side restart, 175 us worst recovery) |
| `make coverage` | pass: 2,544 of 2,574 RTL lines, 98.8 % (99.1 % with the unit testbenches), 22 min |
| `make gate` | pass: `smoke_short` on the synthesized netlist, 688 frames and 11,008 slots checked, worst latency 391 ns, skew 0 ns |
| `make crossings` | pass: 4,337 paths in 30 crossings, each listed and ending in its synchroniser |
| `make seeds SPEED=8` | pass: every clock met on all four seeds, no hold line |
| `make seeds SPEED=7` | **fail**: the committed seed 1 meets every clock; seeds 2, 3 and 4 miss the core clock; no hold line on any seed |
| `make crossing-report` | pass on -8 seed 1 and -7 seed 1; nearest the ready fields' skew, 5.23 and 6.80 ns against 7 |
| `make io-budget` | pass on -8 seed 1 and -7 seed 1 |
| `make bit` | 2,242,973 bytes for -8 and for -7, each from seed 1 |
| `make ooc` | exit 0: both link ports meet their clock plus a third on both parts; nx_core and the copy engine stay below theirs |

## Place and route (MHz)

| Clock | Target | -8 s1 (committed) | -8 s2 | -8 s3 | -8 s4 | -7 s1 (committed) | -7 s2 | -7 s3 | -7 s4 |
|---|---|---|---|---|---|---|---|---|---|
| clk_core | 93.75 | 95.48 | 96.88 | 94.74 | 99.42 | 93.79 | **92.57** | **93.74** | **92.46** |
| clk_link_l | 125.00 | 171.41 | 167.84 | 144.36 | 174.55 | 143.93 | 144.11 | 139.68 | 132.40 |
| clk_link_r | 125.00 | 177.12 | 156.57 | 157.88 | 172.03 | 133.24 | 142.11 | 146.69 | 140.43 |
| host_clk | 60.00 | 90.84 | 68.84 | 94.96 | 106.94 | 84.28 | 60.68 | 86.84 | 86.66 |
| osc_clk | 25.00 | 113.56 | 129.85 | 133.48 | 108.41 | 110.61 | 100.23 | 102.52 | 101.99 |

    seed_summary: pass, seed 1 and seeds 2, 3, 4 meet every clock
    seed_summary: FAIL, no other seed meets every clock

No seed of either part has a hold line. The -7 committed seed meets the core clock with
0.005 ns of slack: the 15 core path groups of its path report lie between 10.36 and
10.66 ns against 10.67, each with 8.25 to 9.58 ns of routing, so the layout has no margin.
Seed 3 misses by 0.001 ns. On -8 the core keeps 1.1 to 6.0 % over the four seeds, against 6.0 to
8.6 % in the release of 6dc443c.

Path report of -7 seed 1 (`make path-report SPEED=7` in the release folder):

    ## clk_core: worst 10.66 ns against 10.67 ns (93.8 MHz), 0 of 37974 endpoints over
    | 10.66 | 0.00 | 1.08 | 9.58 | 3 | 7.53 | core.engine.xbar.grant_copy[*].quarter[*].copy | core.engine.xbar.egress_wr_addr.DI |
    | 10.66 | 0.00 | 1.92 | 8.75 | 7 | 3.12 | core.sequencer.closing_ports | core.sequencer.beyond[*].DI |
    | 10.64 | 0.03 | 1.06 | 9.57 | 2 | 5.05 | core.engine.xbar.rst_rows | core.engine.expander[*].unit.program_ram[*].memory.0.0.ADB10 |
    | 10.62 | 0.04 | 1.29 | 9.33 | 4 | 4.57 | core.engine.expander[*].unit.abort | core.engine.expander[*].unit.second_onehot.DI |
    | 10.57 | 0.09 | 1.86 | 8.72 | 5 | 3.16 | core.sequencer.swap_step | core.sequencer.acknowledge.LSR |
    | 10.57 | 0.10 | 1.92 | 8.65 | 7 | 4.79 | core.tracker[*].port.link_crossing.sync | core.sequencer.off_step[*].CE |
    | 10.57 | 0.10 | 1.08 | 9.48 | 3 | 5.90 | core.sequencer.clear_length | core.engine.clear.bank_pending.M |

The grant copy into the egress write address is a route of 7.53 ns between registers a few
tiles apart, a detour that the router takes because the path still meets: routes by the
egress RAM row use the slack they are given. `core.engine.xbar.rst_rows` is the one flop
that synthesis makes of the crossbar's row reset and the eight expanders' local resets,
which carry the same value.

Path report of -8 seed 1:

    ## clk_core: worst 10.47 ns against 10.67 ns (95.5 MHz), 0 of 37974 endpoints over
    | 10.47 | 0.19 | 1.11 | 9.36 | 4 | 3.37 | core.engine.expander[*].unit.abort | core.engine.expander[*].unit.second_onehot.DI |
    | 9.96 | 0.71 | 0.94 | 9.02 | 3 | 5.39 | core.sequencer.clear_length | core.engine.clear.bank_pending.M |
    | 9.72 | 0.94 | 0.93 | 8.80 | 2 | 4.60 | core.engine.xbar.rst_rows | core.engine.expander[*].unit.program_ram[*].memory.0.0.ADB5 |

The -7 seed 2 host clock is 60.68 MHz in nextpnr's log. Its worst path is a program write:
the bridge's write data into the clamp of a list length, which synthesis shares between
the eight expanders, so one expander's copy of the clamp feeds all eight list length RAMs
(a 6.62 ns route from the bridge and a 5.24 ns route across the die to expander 0). The
SDF path report (`make path-report SPEED=7 SEED=2`) gives the same group as 16.73 ns
against 16.67, 0.25 ns more than nextpnr's own 16.48 ns; the sign-off check reads
nextpnr's log, and the difference between the two models was not read further.

## Out of context (`make ooc`)

| Unit | -8 s1 | -8 s2 | -7 s1 | Release of 6dc443c (-8 s1, s2, -7) |
|---|---:|---:|---:|---|
| nx_core | 117.03 | 116.92 | 96.08 | 99.48, 111.71, 95.76 |
| copy engine | 123.99 | **119.19** | **95.77** | 104.17, 122.32, 98.87 |

Against 125 MHz for both. The paths that limit them:

- nx_core -8 seed 1, 8.55 ns: the crossbar's collision loop, from a loser copy through the
  check tree (`loser_check`, `loser_any`, the bank, group and side collide terms) into the
  stall and an expander's stall copy, 6 LUTs, 7.07 ns of routing.
- copy engine -8 seed 1, 8.06 ns: an expander's issue readiness, from the fetched word's
  source slot through the arrival compare (carry chain) and the head and empty terms into
  `ready`, 2.29 ns of logic, 5.77 ns of routing.
- copy engine -8 seed 2, 8.39 ns: the start phase through the list length table and
  `start_expand` into an expander's `list_end`.
- copy engine -7, 10.44 ns: the shared reset flop (`rst_rows`) to expander 7's read restart
  and its read address, into a program RAM placed 39 tiles away (routes of 4.34 and
  5.00 ns). Out of context nothing fixes the program RAM sites.
- nx_core -7, 10.41 ns: a program RAM read (5.05 ns clock to out) into its landing register
  71 tiles away (5.36 ns).

The copy engine's -8 seed 2 and -7 figures are below those of the release of 6dc443c.

## How the layouts moved

Every netlist below was placed and routed on the work tree with `flow/pnr.sh`, as
`make pnr` does, with the committed floorplan ("orig.") or with the sequencer region
("seq."). Stopped runs are marked -.

| Netlist | Floorplan | -7 s1 | -7 s2 | -7 s3 | -7 s4 | -8 s1 |
|---|---|---:|---:|---:|---:|---:|
| 6dc443c, release run | orig. | 93.49 | 96.14 | 94.09 | 96.87 | 99.34 |
| row flag split with a third stall copy per row | orig. | 93.01 | 92.66 | 92.46 | 93.23 | 95.43 |
| write stage as one winner register per bank from the side copies | seq. | - | - | - | 92.38 | 95.27 |
| reset copies, row flag, loss and ready splits, third stall copy | seq. | 83.08 | 93.75 | 94.45 | - | 101.02 |
| as 65e12a1 (third stall copy dropped, fetch and clear terms, tail flags) | seq. | 93.84 | 92.88 | 93.61 | 92.95 | 94.29 |
| as 65e12a1 | orig. | 93.74 | 93.41 | - | - | - |
| e4f90bb (cleared flags as at 931592b) | seq. | 92.40 | 92.63 | 93.82 | 93.76 | 99.13 |
| e4f90bb | orig. | 93.72 | - | - | 92.89 | 95.04 |
| ae50b99 (without the reset copies) | seq. | 93.79 | 92.57 | 93.74 | 92.46 | 95.48 |
| ae50b99 | orig. | 92.48 | 93.85 | - | 93.91 | 94.20 |
| ae50b99 without the row flag split | seq. | 93.09 | 92.69 | 93.19 | 93.29 | 92.61 |
| 6dc443c netlist and the reset-copy netlist above, egress banks in two rows | - | - | - | - | - | - |

The last trial put each port's four egress banks in two columns of rows 70 and 82; the
router still had 650 to 2,100 overused wires after 18 to 44 iterations on every seed tried
and the runs were stopped. The 83.08 MHz seed went on with timing-driven rip-up to the
router's limit of 1,500 iterations and ended there.

Over the trial netlists the -7 core figure stays between 92.38 and 94.45 MHz on every
finished seed but one, and the four seeds of one netlist spread as far as the netlists
differ. No change
tried here moved the -7 seeds as a group; the release of 6dc443c, with three seeds at
94.09 to 96.87 MHz, is the best group of four in this record. The core paths of -7 are
routing over 1 to 7 LUTs, 8 to 9.6 ns of routing each, in the sequencer, the expanders and
the crossbar alike, so a mend needs less routing across the core, not a shorter term in one
unit.

## Checks of the changes

Each changed module was run in lockstep against its version at 931592b with
`flow/lockstep.py`, which stops at the first cycle in which any output differs:

| Module | Scenarios | Result |
|---|---|---|
| step_sequencer (at ae50b99) | smoke_short, faults, late_step, reset_first, board_reset_swap, host_reset_cut, hold_limit, port_drop_both, partner_lock_loss, link_lost_frame, drop_at_close_16, majority_behind | 12 of 12 pass, each with its compared cycle count |
| copy_xbar (at ae50b99) | smoke_short, full_rate, collide_dense, collide_program, parity, hold_limit | 6 of 6 pass |
| fanout_expander, all eight (at ae50b99) | smoke_short, collide_dense, parity, hold_limit, late_step, faults | 6 of 6 pass, 48 compared instances |
| region_clear (at 65e12a1, unchanged since) | smoke_short, collide_dense, late_step | 3 of 3 pass |

Under Icarus the unit bench of the sequencer failed in a CI run at de95a38 while Verilator
passed it; the cleared flags had been made to load the combinational next state. With them
set and cleared in the clear block again the bench passes under both. The same Icarus
run prints 1,343 failures of the sequencer's free-flag assertion, at 931592b as well, and
the run still passes, because `$error` does not end an Icarus run (listed in the README).

## CI alone

The CI targets that need no Python packages, each commit in a clean clone with an empty
HOME, alone on the machine, pinned to cores 0 to 7 with `taskset`:

    env -i HOME=<empty> PATH=/usr/local/bin:/usr/bin:/bin taskset -c 0-7 \
      make -k -j6 -O lint constraints unit tb-smoke tb-smoke-icarus tb-scenarios xcheck synth pack planted PYTHON=/usr/bin/python3

| Commit | Wall time | Note |
|---|---:|---|
| e6ce033 | 899 s | before the register splits |
| 4ae98ce | 1,084 s | RTL of ae50b99, planted F05 with `--fail-fast` after the smoke scenario |
| ea7aaec | 1,079 s | the same, with the unit benches before the smoke scenario |

Every run exited zero. The planted checks' order gained 5 s, so they do not hold the wall
time; the per-target split of the wall time was not measured.
