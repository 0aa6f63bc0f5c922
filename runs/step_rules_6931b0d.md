# Early ends of a longer phase, stray frames in a pause and the hold count, commit 6931b0d

Three step rules of release 2.0 let one port's fault reach the other seven.

A port that sent a frame with the next step's header in place of its own left its step as
ahead, and the rule took the frame's end as early only while the step it left was open.
When the next phase is longer, that frame ends after the close, so its end opened the next
step's window up to a whole frame ahead of the other ports, which were then dropped (mask
00). The early rule now holds for 3(L' - L) core cycles after the close, which is the
difference of the two frame times. The margin is registered from the context lengths, and
the hold is kept at zero for two cycles after a create or a rename so that it never loads
a stale margin.

A matched end with a bad CRC opened the hard window, and any other end the soft window,
which closed as soon as no matched record was outstanding. One extra frame while every
board paused therefore closed the next step before the others had sent it and flushed
every port. Only a matched end with a good CRC opens the window now. A soft window also
waits until more than half of the counted ports have ended a frame in the step or left it,
or until no port is counted.

The hold limit restarted its count on any record popped into the step, so a mismatched
record moved the close. Only a matched pop stops it now, from a register of pop_next and
check_match.

The Specification states the rules in Frame association and in Skew window and dropped
frames.

## Unit testbench

`python3 flow/run_unit.py --sims verilator --jobs 1 --build DIR tb/unit/tb_step_sequencer.sv`,
the bench of each commit run on the RTL named, in a separate copy of the checkout:

| RTL | Bench | Checks passed | Checks failed |
|---|---|---|---|
| a75df19 (release 2.0) | 1daf1f0 | 63,227 | 172 |
| 1daf1f0 | 1daf1f0 | 63,773 | 0 |
| 6931b0d, Verilator and Icarus | 6931b0d | 64,098 | 0 |
| 6931b0d without the no-port term | 6931b0d | 64,072 | 1 |

| Case | a75df19 | 6931b0d |
|---|---|---|
| port 2 sends (c, 1) with a bad CRC while every board pauses | (c, 1) to (c, 3) mask 00, seven ports DROPS, FLUSHES and COUNT_ERRORS + 1 | (c, 1) mask fb, only port 2 flushed |
| port 5 sends a good frame of cycle c + 7 in the pause | reacquisition, (c, 1) to (c + 1, 0) not sent, live 00 | every step sent, only port 5 flushed |
| port 6 sends cycle c + 7 60, 100, 140, 180 ns after the seven's (c, 2) | close 24, 28, 32, 35 cycles after the fifth leave, reacquisition from 100 ns | close 20 cycles after the fifth leave, every step sent |
| port 1, 4, 7 sends (c, 1) at L = 44, 17, 69 in the time of (c, 0) at L = 9 | (c, 1) mask 00 | (c, 1) mask fd, ef, 7f |

Assertions hold pop_matched to record_pop & check_match and every load of the early hold to
3(L' - L) of the lengths in force. Planted in a copy, `pop_next & check_ahead` stopped the
bench with "matched pops 00, pops ff with matches ff", and a margin of 2(L' - L) with
"early margin 64 of entry 1, lengths give 96".

The other unit benches pass under Verilator and Icarus at 6931b0d. The four-state run
passes 40,000 checks, `smoke_short` passes under Icarus, and `make lint` is clean.

## Top-level scenarios

The 34 scenarios of the CI list passed at 1ad0d68 (`python3 tb/run_tb.py ... --sim
verilator --jobs 2 --build-jobs 2`, 16 min 24 s). 6931b0d differs from it only in the
clear of the early hold, and smoke_short, faults, majority_one_ahead, length_extremes,
hold_limit, frames_short, mixed_lengths and wait_ahead_40_8 pass on it as well.

## Out of context, -7

`flow/ooc_core.tcl` cut to its -7 seed 1 run, nextpnr at 125 MHz:

| RTL | Sequencer LUT4 | Sequencer FF | nx_core LUT4 | clk_core | Worst path |
|---|---|---|---|---|---|
| a75df19, run again | 5,683 | 3,207 | 21,152 | 93.55 MHz | head into a held vote header, 10.69 ns |
| 1ad0d68 | 5,928 | 3,327 | 21,424 | 91.61 MHz | expander 7 program RAM into its fetched word, 10.92 ns |
| 6931b0d | 5,942 | 3,327 | 21,382 | 97.03 MHz | clear_next into the cleared flags, 10.31 ns |

The 93.55 MHz of release 2.0 came out again on its RTL. At 1ad0d68 the path report put
lose_now into early_hold at 9.90 ns (seven LUT levels), through the cancel of a create.
6931b0d clears the hold from the registered create and rename instead. The other new terms
sit behind registers: the matched pop on the hold count's reset, the settled majority on
the window close and the margin on the early flag.

Not run: the full scenario set, coverage, synthesis and packing of the whole design, and
place and route of either part. The acceptance tests of these three rules at the top
level are not part of this record.
