# Top-level scenarios at commit 94ec53a

Every scenario of the top-level testbench was run under Verilator on a clean export of
commit 94ec53a, in three build folders side by side:

    python3 tb/run_tb.py NAME... --sim verilator --build DIR

The scenarios that commit e635d36 already had gave the same figures there. `smoke_short` also passes under
Icarus at commit 2a1cee2 with the changed reference model and link partner.

The reference model now takes the train request (egress H0 bit 17) as the Specification's
header layout gives it. The bit is accepted on a port that is out of the strict checks
(a reset of its side, a planned link drop) and is an error on a port whose link is up.
The link partner no longer clears it before the check. `resets` passes with 1,420 egress
frames carrying the bit.

| Scenario | Result | Steps timed | Worst latency | Worst skew | Copies/s | First error |
|---|---|---|---|---|---|---|
| smoke_short | pass | 86 | 390 ns | 0 ns | 186.4 M | |
| full_rate | pass | 36 | 391 ns | 0 ns | 244.3 M | |
| last_slot | pass | 18 | 391 ns | 0 ns | 244.3 M | |
| stale_p1 | pass | 72 | 390 ns | 0 ns | 209.9 M | |
| stale_p4 | pass | 214 | 391 ns | 0 ns | 210.1 M | |
| skew_collide | pass | 26 | 391 ns | 0 ns | 61.1 M | |
| collisions | pass | 26 | 406 ns | 0 ns | 34.2 M | |
| resets | pass | 1,084 | 410 ns | 24 ns | 205.5 M | |
| faults | FAIL | 101 | 390 ns | 0 ns | 210.5 M | step 392 (cycle 1098 phase 2) valid mask 00, expected fb on ff |
| parity | pass | 113 | 391 ns | 0 ns | 228.6 M | |
| late_step | pass | 137 | 903 ns (the late step) | 0 ns | 244.0 M | |
| mixed_lengths | pass | 84 | 391 ns | 0 ns | 164.7 M | |
| swap_skew | pass | 55 | 406 ns | 0 ns | 244.2 M | |
| swap_skew_80 | pass | 55 | 328 ns | 0 ns | 244.2 M | |
| frames_extra | FAIL | 42 | 391 ns | 0 ns | 60.1 M | read 1180: status 03 |
| frames_short | FAIL | 43 | 391 ns | 0 ns | 61.5 M | read 1180: status 03 |
| frames_slip2 | FAIL | 40 | 391 ns | 0 ns | 57.1 M | read 1180: status 03 |

Latency runs from the last ingress bit of a step, on the port that finishes last among
those in time, to the first egress bit. Skew is between the eight egress frames of a
step. Copy rates of the scenarios with short or sparse frames are set by their programs.

## New scenarios

`parity` loads a P = 2 program (L = 32) whose first copy word of expander 3 in phase 1
has its parity bit inverted, so the copy still goes to its destination. Every phase-1
step with port 3 valid must carry the parity flag (H0 bit 18) on all eight egress frames,
and no phase-0 step may. The same program is then reloaded clean and swapped in, after
which no step may carry the flag. PARITY_STEPS must be non-zero while the bad word is
active, must stop counting after the swap and must equal the number of flagged steps seen
in the egress (39 of 39).

`late_step` runs a full-frame P = 4 program. The host polls EXPECTED until the oldest
unpublished step is at phase 1 of a cycle, requests a swap to a program that no longer
names slots 2 and 120 of port 3 in phase 3, and the testbench forces the crossbar's
collision signals from 40 words before the end of that cycle's phase-3 frames to 850 ns
after it (199 core cycles). That step goes out late on every port with every slot zero,
mask 00, 903 ns after its last ingress bit. The crossbar had written the step's copy of
slot 2 before the deadline, and four steps later, on the new program, slot 2 of port 3
is zero. LATE_STEPS rises by exactly one and STALL_CYCLES by 200.

    collisions forced on step 123 from 969779000 to 971909000 ps (199 core cycles)
    step 123 (cycle 1030 phase 3) sent late, mask 00, 976155000 ps
    LATE_STEPS 0 to 1, STALL_CYCLES 0 to 200

`mixed_lengths` runs phases of L = 128, 32, 128 and 64, with the spacing gaps of 96 and
64 words before the shorter frames, and swaps to a P = 3 program of L = 24, 112 and 40.
The partners change program at a cycle boundary fixed in advance, and the host requests
the swap in the cycle before it, timed by EXPECTED, so that the image must change at the
same step. The step at the swap boundary (64 to 24) needs a 40-word gap of its own.
Every frame's L is checked against the plan, every slot against the one program of its
step, and latency and skew on every step.

`swap_skew` swaps a full-frame P = 1 program for one in which every destination has a
different source, so each egress frame matches exactly one of the two. Port 7 runs
200 ns behind the others. That is beyond the 180 ns after which a frame is always
dropped (Specification, Skew window and dropped frames), so port 7 is flushed for every
step and DROPS(7) counts every step (41 of 41). The other seven ports carry on, no step
matches both programs or neither, and the latency is taken from the last port in time.
`swap_skew_80` runs the same swap with port 7 80 ns behind, inside the window, so its
expander walks its list across the swap and port 7 stays valid.

## Frame count per cycle

The three frame-count scenarios follow the table of the Specification's Frame count per
cycle section, with P = 4, L = 16, port 5 and cycle c. The partners leave 46 IDLE words
between frames so that repeats fit, and a repeat starts 4 IDLE words after the frame it
copies. The expected masks and counter changes are those of the table: in `frames_extra`
one repeat of (c, 1) clears bit 5 in (c, 2) and (c, 3) only, with COUNT_ERRORS and FLUSHES
of port 5 up by one. In `frames_short` nothing is sent for (c, 1), which clears bit 5 in
(c, 1) to (c, 3) and adds one to DROPS as well. In `frames_slip2` two repeats of (c, 1)
behave as one. Every other port keeps its bit and its counters.

All three fail at commit 94ec53a, because COUNT_ERRORS is not in the core register map
(status 0x03 on every read of 0x1180 to 0x1187) and because an extra frame disturbs the
other ports:

    frames_extra: step 131 (cycle 1032 phase 3) valid mask 00, expected df on df
    frames_extra: port 0 sent no egress frame for step 130 (cycle 1032 phase 2)
    frames_extra: DROPS(0) went from 0 to 1, expected 0 more
    frames_slip2: step 133 (cycle 1033 phase 1) valid mask 00, expected df on df
    frames_slip2: DROPS(0) went from 0 to 2, expected 0 more

After one repeat of (c, 1) no egress frame is sent for (c, 2), the mask of (c, 3) is 00,
and the seven other ports each count a drop. After two repeats, (c, 2) to (c + 1, 0) are
not sent and the masks of (c + 1, 1) to (c + 1, 3) are 00. `frames_short` gives the
masks, FLUSHES and DROPS of the table and fails only on the missing register.

The same testbench was also run on a scratch copy of this tree with the RTL of commit
b3e90e7, where the sequencer implements the rule. There all three pass, with COUNT_ERRORS
of port 5 up by one in each, and `faults` passes too.

## Checks seen to fail

Each new check was run once against a deliberate fault in a scratch copy of the tree,
never committed. The runs used exports of commit b58884f, the counters row and
`swap_skew_80` exports of e635d36 and 2a1cee2, whose checks are those of 94ec53a.

| Check | Planted fault | Run | First error |
|---|---|---|---|
| parity flag and PARITY_STEPS | the expander's parity error output tied to 0 | parity | port 0 step 217 (cycle 1108 phase 1) parity flag 0, mask ff, against the program |
| late step region four steps later | region clear writes removed from the crossbar write stage, the clear still completes | late_step | port 3 step 127 (cycle 1031 phase 3) slot 2 holds 62ba9d3d, expected 00000000 |
| latency with mixed lengths | partners send without the spacing gap | mixed_lengths | step 5 egress began 3462 ns after the last ingress bit |
| one program per step | expander 3 takes the active half register instead of its step context | swap_skew, swap_skew_80 | port 0 step 86 (cycle 1086 phase 0) slot 0 holds 2a170891, expected 00000000 (and 47cde083 in swap_skew_80) |
| train request only while training | H0 bit 17 also set on a port once it has counted a CRC error | smoke_short | port 2 egress H0 3c023c0f asks for training while its link is up |
| LATE_STEPS, STALL_CYCLES, DROPS(7) | LATE_STEPS never counts, STALL_CYCLES stops at 100, DROPS(7) never counts | late_step, swap_skew | LATE_STEPS went from 0 to 0, expected one more. STALL_CYCLES grew by 100 over 199 forced cycles. DROPS(7) does not count every step |

The frame-count checks fail on the design as it is.

## Not checked

The late step's valid mask is checked only for bits that must not be set, because which
lists were complete at the deadline is not visible from outside. In `parity` the two
programs differ only in the flag, so phase-0 steps inside the swap window match both and
the program change is pinned to a cycle boundary by the phase-1 steps alone. `swap_skew`
does not cover a lag between 85 and 180 ns, where either outcome is allowed. The new
scenarios ran under Verilator only. Skew is 0 ns in every scenario without resets,
because one PLL model feeds both link sides.
