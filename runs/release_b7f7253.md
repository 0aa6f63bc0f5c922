# Release run at b7f7253

`make release` ran in a clean clone of b7f7253 with an empty build folder, an empty HOME and
the CI path:

    git clone <repository> src && cd src
    env -i HOME=<empty> PATH=/usr/local/bin:/usr/bin:/bin make release PYTHON=/usr/bin/python3

It makes one synthesis and then runs the simulation half (`make ci`, `make tb-all`,
`make coverage`, `make gate`) and the implementation half (`make crossings`, then for each
part `make seeds`, `make crossing-report`, `make io-budget` and `make bit` on the part's
committed seed, seed 1 on both, and `make ooc`) side by side. Both halves exited zero in
1 h 0 min of wall time on the 15-core machine. The RTL is that of eab4e89, one new
synthesis and place and route with no ECO.

The release run of 463c95b before it, on the same netlist, exited 2: `ref_loss` failed
the frame record check ("port 2 record taken without a header from a live link"), and
`make coverage` failed with it. The left link divider stopped 4 ns after port 2 made a
header with link up, and the check counted headers only at the following link clock edge,
which never came. b7f7253 counts such a record when the core takes it. Every other figure
of that run, implementation included, equals the figures below.

| Target | Result |
|---|---|
| `make ci` | pass: lint, pytest (248 passed, 1 expected failure), constraints, 14 unit runs, `smoke_short` under Verilator and Icarus, 50 short scenarios, four-state run, synthesis (38,950 LUT4 equivalents: 34,338 LUT4 and 2,306 CCU2C; 25,787 FF; 136 DP16KD), netlist crossing check, packing, 3 planted faults caught |
| `make tb-all` | 77 of 77 scenarios pass |
| `make coverage` | pass: 2,365 of 2,396 RTL lines, 98.7 % (99.0 % with the unit testbenches), 16 min |
| `make gate` | pass: `smoke_short` on the synthesized netlist, 688 frames and 11,008 slots checked, worst latency 391 ns, skew 0 ns |
| `make crossings` | pass: 4,333 paths in 30 crossings, each listed and ending in its synchroniser |
| `make seeds SPEED=8` | pass: every clock met on all four seeds, no hold line |
| `make seeds SPEED=7` | pass: every clock met on seeds 1 (committed), 2 and 3, no hold line on any seed; seed 4 misses the core clock |
| `make crossing-report` | pass on -8 seed 1 and -7 seed 1 |
| `make io-budget` | pass on -8 seed 1 and -7 seed 1, assumed figures marked |
| `make bit` | 2,242,973 bytes for each part |
| `make ooc` | ran; the link ports meet their clock plus a third on both parts, nx_core and the copy engine do not |

## Place and route (MHz)

| Clock | Target | -8 s1 (committed) | -8 s2 | -8 s3 | -8 s4 | -7 s1 (committed) | -7 s2 | -7 s3 | -7 s4 |
|---|---|---|---|---|---|---|---|---|---|
| clk_core | 93.75 | 101.15 | 105.95 | 94.99 | 106.79 | 94.36 | 93.91 | 94.96 | 93.48 |
| clk_link_l | 125.00 | 151.40 | 152.79 | 155.79 | 167.70 | 129.17 | 134.37 | 139.33 | 134.28 |
| clk_link_r | 125.00 | 161.42 | 137.12 | 158.35 | 156.45 | 140.41 | 137.59 | 138.75 | 131.08 |
| host_clk | 60.00 | 110.31 | 82.62 | 90.14 | 100.15 | 77.23 | 63.01 | 63.28 | 82.33 |
| osc_clk | 25.00 | 132.61 | 140.73 | 148.26 | 154.94 | 128.11 | 126.37 | 117.11 | 108.26 |

    seed_summary: pass, seed 1 and seeds 2, 3, 4 meet every clock
    seed_summary: pass, seed 1 and seeds 2, 3 meet every clock

The committed -7 seed is seed 1, the seed fixed before the results. Against the release
2.0 netlist (0ad3e4a) -7 seed 1 goes from 93.62 MHz (missed) to 94.36 MHz. On the same
netlist, `make path-report SPEED=7 SEED=2` in the run of 463c95b gives the -7 seed 2 host
clock's worst path: 15.87 ns, the bridge's program write data into an expander's program
RAM over one route of 15.21 ns.

## Crossings and interface budgets

| Crossing | Bound (ns) | -8 seed 1 | -7 seed 1 |
|---|---|---:|---:|
| ready_fields, skew | 7 | 4.96 | 6.79 |
| ready_toggle, delay | 8 | 3.74 | 4.65 |
| register_request, delay | 8 | 0.91 | 1.29 |
| register_ready, delay | 16.7 | 1.13 | 1.50 |

| Interface budget (slack, ns) | -8 seed 1 | -7 seed 1 |
|---|---:|---:|
| Host inputs, setup | 6.82 | 6.30 |
| Host inputs, hold | 1.00 | 1.00 |
| Host inputs, I/O register to fabric | 7.60 | 3.72 |
| Host outputs, setup | 2.27 | 1.23 |
| Host outputs, hold | 0.50 | 0.50 |
| OE# low to first read byte | 17.08 | 15.52 |
| Turnaround, read to write | 4.41 | 3.54 |
| Turnaround, write to read | 10.04 | 8.57 |
| Egress skew, total against 64 | 41.20 | 41.41 |

The FT232H, board and FPGA I/O figures are assumed; the -7 FPGA figures are the -8 ones
scaled by the -7 to -8 ratio of the matching cells in nextpnr's timing database.

## Out of context (MHz)

| Unit | Clock | -8 s1, s2 | -7 s1 | Clock plus a third |
|---|---|---|---|---:|
| nx_core | clk_core | 103.37, 107.77 | 89.95 | 125.00 |
| copy_engine | clk_core | 115.30, 117.65 | 97.43 | 125.00 |
| copy_engine | clk_host | 108.71, 128.01 | 107.90 | 80.00 |
| rx_port | clk_link | 197.55, 207.60 | 171.70 | 166.67 |
| tx_port | clk_link | 200.44, 192.34 | 184.57 | 166.67 |

## Simulation

383 ns worst latency and 244.3 M copies/s in `full_rate`, `last_slot` and
`staggered_start`, 415 ns in `collide_dense`, 575 and 543 ns at L = 1 and 2, 584 ns in
`hold_limit`, 570 ns in `drop_at_hold`, 895 ns for the step forced late in `late_step`,
878 ns in `collide_program` (12 late steps by design), 403 ns and 20 ns of skew worst with
resets. Link recovery takes 99 us after a partner's lock loss, 101 us after a side restart,
89 us after a lost deskew frame, 94 us after one with a bad CRC and 175 us with one port
dead both ways.

## Not run or not checked

The bitstreams were not loaded into a device. The gate-level run is zero-delay and runs
`smoke_short` only. Scenarios other than the smoke scenario ran under Verilator only.
