# Top-level scenarios at commit 9660083

Every scenario of the top-level testbench was run under Verilator at commit 9660083, after
one build, five at a time:

    python3 tb/run_tb.py all --sim verilator --jobs 5 --build DIR

This is the RTL of the whole-device runs in `runs/pnr_9660083.md`: the pipelined copy
crossbar, the egress RAM output register, the link clock supervision, the frame count per
cycle and the step that closes when no live port can end it. All 22 scenarios pass, and
the reset checks of every row of the Specification's table of ports in reset ran in each.

| Scenario | Result | Steps timed | Worst latency | Worst skew | Copies/s |
|---|---|---|---|---|---|
| smoke_short | pass | 85 | 382 ns | 0 ns | 190.2 M |
| full_rate | pass | 35 | 383 ns | 0 ns | 244.3 M |
| last_slot | pass | 17 | 383 ns | 0 ns | 244.3 M |
| stale_p1 | pass | 72 | 382 ns | 0 ns | 209.9 M |
| stale_p4 | pass | 209 | 383 ns | 0 ns | 210.1 M |
| skew_collide | pass | 25 | 383 ns | 0 ns | 61.1 M |
| collisions | pass | 25 | 398 ns | 0 ns | 34.2 M |
| faults | pass | 100 | 382 ns | 0 ns | 210.5 M |
| frames_extra | pass | 42 | 383 ns | 0 ns | 61.5 M |
| frames_short | pass | 42 | 383 ns | 0 ns | 61.5 M |
| frames_slip2 | pass | 42 | 383 ns | 0 ns | 61.5 M |
| parity | pass | 112 | 383 ns | 0 ns | 228.6 M |
| late_step | pass | 136 | 895 ns (the late step) | 0 ns | 244.0 M |
| mixed_lengths | pass | 83 | 383 ns | 0 ns | 164.8 M |
| swap_skew | pass | 54 | 398 ns | 0 ns | 244.2 M |
| swap_skew_80 | pass | 54 | 320 ns | 0 ns | 244.2 M |
| resets | pass | 1,083 | 387 ns | 16 ns | 205.1 M |
| reset_first | pass | 1,269 | 403 ns | 12 ns | 110.7 M |
| host_load | pass | 219 | 383 ns | 0 ns | 210.1 M |
| ref_loss | pass | 616 | 391 ns | 24 ns | 74.1 M |
| relink | pass | 4,178 | 383 ns | 16 ns | 204.7 M |
| both_sides_reset | pass | 36 | 402 ns | 0 ns | 13.2 M |

Latency runs from the last ingress bit of a step, on the port that finishes last among
those in time, to the first egress bit. Skew is between the eight egress frames of a
step. The copy rates of scenarios with short or sparse frames, resets or long idle spells
are set by their programs and events, so only full_rate and last_slot measure the
exchange's rate.

The tail check compared the copy path with the compiler's cycle model in every published
step of three scenarios. In full_rate (37 steps) and collisions (27) the model's last
write equals the RTL's in every step. In skew_collide 26 of 27 steps match and one is 4
cycles earlier in the RTL than the model's bound, which passes, because the check fails
only a step where the RTL is later.

    tail check: last write, model less measured, cycles (steps): 0 (37)
    tail check: header to start, cycles: 5: 288, 62: 2, 63: 6
    tail check: done after, cycles (ports): last write + 1: 296

The 62 and 63 cycle starts are the expanders of the first step after an acquisition,
whose records wait in the frame trackers until the acquisition step is done.

Against the previous record (commit 94ec53a) `faults` and the three frame count
scenarios now pass, the worst full-rate latency fell from 391 to 383 ns and the late step
from 903 to 895 ns.

All 22 scenarios were run again the same way at commit bf22d24, whose only RTL change is
the region clear's start and last row kept per group of four banks, a change proved
cycle-equivalent with Yosys. Every scenario passed with the same steps, latency, skew,
rate and tail figures as in the table.

Not run at either commit: Icarus scenarios other than the CI smoke run, and any scenario
at L = 1 or with a backlogged expander.
