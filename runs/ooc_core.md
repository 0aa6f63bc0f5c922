# Core domain out of context

We placed and routed nx_core as one block, out of context at 125 MHz, which is the
93.75 MHz core clock with a third of margin. The block holds the frame trackers, the step
sequencer, the core registers and the copy engine. From the top of the checkout,
`BUILD=<dir> yosys -c flow/ooc_core.tcl` synthesizes the sequencer alone for its size and
nx_core with `synth_ecp5 -nowidelut`, then runs `nextpnr-ecp5 --85k --package CABGA554
--out-of-context --freq 125 --placer static --router router2` on -8 with seeds 1 and 2 and on
-7 with seed 1, side by side. No allow-fail option is used, so every run below ends with
nextpnr's timing error, and the figures come from its log.

## Result

| Build | Sequencer LUT4 | nx_core LUT4 | -8 seed 1 | -8 seed 2 | -7 seed 1 | Worst path |
|---|---|---|---|---|---|---|
| Before | 5,163 | 21,508 | 54.48 | 55.55 | 47.07 | sequencer flags, tracker pop, abort, crossbar stall |
| Engine controls and sequencer decisions registered | 4,137 | 20,351 | 89.22 | 91.79 | 75.76 | crossbar stall into the expander skid logic |
| Start readiness, retire, vote and releases registered | 4,166 | 20,411 | 96.28 | 88.91 | 85.98 | crossbar, arrival check |
| Arrival count and register read registered | 4,071 | 20,261 | 95.56 | 86.33 | 82.01 | crossbar winner data into the egress write registers |
| Crossbar data pipelined, abort on the request rows (4f041e7) | 4,071 | 19,181 | 94.77 | 113.01 | 90.01 | collision check (seed 1), grant copy into the write mux (seed 2) |
| Copies kept apart, issue gates the head's bank last (c556323) | 4,071 | 19,338 | 107.70 | 104.49 | 96.83 | sequencer flags through expander done (seed 1), region clear start (seed 2) |

Figures are Fmax of `clk_core` in MHz. Each row used the copy engine as committed at the
time of the run, and the crossbar's own abort register arrived before the third row. The
same RTL gives a wide spread between synthesis runs: an earlier synthesis of the last build
reached 99.71 and 100.74 MHz on -8 and 80.41 MHz on -7.

In the whole design (`make pnr`, -8, seed 1) the core clock went from 55.32 to 70.47 MHz
against 93.75 MHz. Its worst path is again in the crossbar, a single 12.85 ns route from a
request value register to the winner data:

    clk-to-q  0.40  0.40 Source core.engine.xbar.request_value[1]_TRELLIS_FF_Q_32.Q
    routing  12.85 13.24 Net ... (96,53) -> (96,79)
    logic     0.18 14.07 Source core.engine.xbar.winner_value_LUT4_Z_263.F

An estimate over the routed delays of that run finds every core endpoint above the 10.67 ns
period in the copy engine (the crossbar data select, the stall and the region clear), and
puts the worst paths of the trackers, sequencer and core registers at 9.0 to 9.4 ns.

The last two rows come from the copy engine pipeline described in the copy engine's
out-of-context record (section "Crossbar data out of the collision loop"). The crossbar's
request data, per-bank grants and bank use now leave the collision loop and reach the write
stage through two more register stages, the abort clears the request rows instead of
entering the collision check, and the expander registers its arrival progress.

At commit c556323 the crossbar no longer appears among the worst paths of any run. Seed 1
ends in the sequencer, through an expander's done into the per-step flags, and seed 2 in
the region clear, where the row count of a new clear passes a carry chain and a 4.4 ns route
to the per-bank pending flags:

    clk-to-q  0.40  0.40 Source sequencer.clear_length_TRELLIS_FF_Q_3.Q
    ...
    routing   4.43  9.57 Net engine.clear.last_row_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_B_Z (43,50) -> (18,57)
    setup     0.00  9.57 Source engine.clear.bank_pending_TRELLIS_FF_Q.M

On -7 the worst path is the stall copy of an expander through its skid pointers into the
offer registers, six LUT levels (10.33 ns). nx_core reaches 104 to 108 MHz on -8 against
its 125 MHz target, which is still not met. The final commit a0b99d6 changes only how the
crossbar's arrays are declared (for Icarus) and was not run through this flow.

## Region clear start per bank group

Two worst paths of the last builds ended in the region clear: the start and length of a new
clear, straight from the sequencer's registers, loaded the 32 per-bank pending flags and the
160 row counters in the same cycle, and the non-empty test of the length went through the
carry chain of the row count. In the whole design (place-and-route record of commit 9660083,
-8, seed 3) the worst path is a 7.33 ns route from the last row register to a pending flag's
clock enable across half the die.

The region clear now registers the start and a non-empty flag of the length once per group of
four banks, next to those banks. In the cycle after the start, the registered start overrides
each bank's pending flag with the non-empty flag and its row with zero, and the held flags and
rows take over from then on. The write stage, `clear_busy` and every clear write see the
same values in the same cycles as before, so no cycle changed. The non-empty flag follows the
six-bit row count exactly, which reads zero for a length above 252.

| Build | Commit | nx_core LUT4 | -8 seed 1 | -8 seed 2 | -7 seed 1 | Worst path (-8) |
|---|---|---|---|---|---|---|
| Before | 0d374d4 | 20,007 | 114.71 | 114.63 | 87.09 | sequencer flags through an expander's done (seed 1), sequencer through `clear_busy` (seed 2) |
| Clear start per bank group (reverted at fe17323) | f3310b3 | 20,285 | 117.10 | 118.02 | 99.03 | crossbar loser check into a stall copy (seed 1), sequencer into the rename (seed 2) |
| Last row per bank group as well (reverted at fe17323) | 3bd9be6 | 20,271 | 113.44 | 106.73 | 94.93 | sequencer flags (seed 1), stall copy through the skid logic into the offer registers (seed 2) |
| Clear start per group, expander offer for both stall values (not committed) | | 20,602 | 119.27 | 109.91 | 95.68 | sequencer record store into the vote (seed 1), acquisition into the record flags (seed 2) |

Figures are Fmax of `clk_core` in MHz from nextpnr's log, from `BUILD=<dir> yosys -c
flow/ooc_core.tcl` on the commit named. The before build is commit c556323 of the table above
with the later sequencer, frame tracker and crossbar declaration changes, and its -8 seeds
are higher than the 107.70 and 104.49 MHz recorded there.

No run of the committed build ends in the region clear. On -8 seed 1 the worst path is the
crossbar's loser check, and on -7 it is the sequencer's acquisition into the per-step flags
(10.10 ns):

    clk-to-q  0.40  0.40 Source engine.xbar.loser_copy[6].copy_TRELLIS_FF_Q_19.Q
    ...
    routing   1.10  7.40 Net engine.xbar.losers_collide (39,23) -> (52,23)
    setup     0.00  8.54 Source engine.xbar.stall_copy[1].for_expander_TRELLIS_FF_Q.M

On -8 seed 2 it stays in the sequencer (`tail` into `rename_go`, 8.47 ns). nx_core still
misses 125 MHz on -8 by about 6 percent. The whole design was not placed and routed with this
change.

At commit f3310b3 the last row was still one register that every bank compared with, which is
the route of seed 3 in the whole design. Commit 3bd9be6 keeps the last row per bank group,
loaded from the registered length after the start, and registers a single-row flag for the
start cycle, in which every row is zero. No run of it ends in the region clear either, but
its figures are lower than those of f3310b3, and two of its three worst paths are again the
stall copy into the offer registers. We read the spread between the two as placement noise
and did not run more seeds. The same induction proof and all the simulations listed below
pass at 3bd9be6.

The equivalence of the old and the new region clear was shown with a Yosys miter of both
modules, with the pending flags and last row brought out as extra outputs so that the state
relation is inductive (`sat -tempinduct`, reset in the first cycle). The first attempt
tested only a non-zero length and failed on a length of 253, where the old row count wraps to
zero and no bank is marked. At commits f3310b3 and 3bd9be6 the unit testbenches pass under Verilator and
Icarus (10 of 10), as do the scenarios full_rate, collisions, skew_collide and smoke_short under Verilator and smoke_short
under Icarus. Each of these Verilator scenarios except collisions prints the compiler-model
tail check, which passes with no cycle difference.

## Cause and fix

At the start, the worst path ran from the sequencer's per-step flags through the frame
tracker's pop, the dropped flags and the expander abort into the crossbar's collision check,
14 LUT levels in 18.4 ns:

    clk-to-q  0.40  0.40 Source sequencer.has_record[1]_TRELLIS_FF_Q_7.Q
    logic     0.18  2.28 Source tracker[6].port.pop_..._LUT4_Z.F
    routing   2.94  8.05 Net tracker[1].port.pop_... (91,27) -> (58,47)
    logic     0.18  9.18 Source engine.expander[1].unit.abort_LUT4_Z.F
    routing   3.30 12.48 Net abort[1] (57,47) -> (48,47)
    setup     0.00 18.35 Source engine.xbar.stall_TRELLIS_FF_Q.DI

The sequencer took its starts, aborts, record pops, window closes, deadlines and retires in
the same cycle as their effects, and each decision fed the next. We now make each of them
from registers into a register and act on it a cycle later. Start and its fields, abort,
and the region clear request come straight from flops. The window close and the deadline
are decided at a count one short of their limit, so they still land on the same cycle as
before. The retire is registered together with its publish and acquisition outcome, and
the ready spacing flag runs two cycles ahead of its count, so the spacing is unchanged.

The rules at the copy engine boundary still hold. A start is decided only for an expander
that is idle and either not busy or reporting done in that cycle, so it is idle when the
registered start arrives. An abort needs the expander busy, so it never comes with a
start. A start needs its region's cleared flag, which is set only once `clear_busy` is seen
low in the wait state, and that state is entered in the cycle after the registered clear
request, when the engine already shows `clear_busy` high. The unit testbench checks these at
every start, and a case with slow region clears makes starts wait for them.

After that we shortened the sequencer's own paths group by group. Readiness of a step for
starts, the per-step finished summary, the acknowledge and the framer release events are
registered from the next state of their flags. The frame tracker keeps a register copy of
the head record, and the sequencer registers the difference between the record's cycle and
the expected one. The vote takes each candidate's own agree bit, and frame ends are kept
per port and only ORed where the window counters use them. The frame tracker registers the
binary arrival count, which takes the Gray conversion off the copy engine's arrival check,
and the core registers select their word in the cycle of the request and answer in the next.

## Latency

The copy engine pipeline adds one cycle from a slot's completion to its availability to
the expander, and two from an offer to its egress write and to `done`. The header to
expander start path is unchanged. The copy engine's record gives the full table.

| Control path | Before | After | Where the cycles are added |
|---|---|---|---|
| Header toggle to expander start | 6 | 8 | record pop and start registered |
| First frame end to the abort of a frame past the window | 16 | 17 | abort registered, the window closes on the same cycle |
| Last done to ready toggle | 3 | 3 | |
| Slot complete to available | 3 | 4 | arrival count registered |
| Register request to acknowledge | 1 | 2 | read in two stages |

Counts are core cycles from the cycle in which the link-domain toggle changes, of which three
are the synchroniser, and the unit testbench asserts each of them. The compiler's cycle model
counts a header from H1 plus the arrival delay, so its arrival delay becomes 4 cycles and its
header-to-start delay 4 (8 in total, against 6 in the RTL before and 5 in the model). Smaller
shifts: counters count one cycle after their event, status words
are one cycle old when read, a port's live flag falls one cycle after its flush, and a region
is released one cycle after its framer's sent count changes.

## Size

The sequencer went from 5,163 to 4,071 LUT4, from 2,163 to 2,396 FF and from 60 to 173
CCU2C, with its 80 LUT RAMs unchanged. The frame lengths moved from 256 flops and two wide
muxes into LUT RAM in nx_core. The record comparisons went from three 28-bit equality
comparators per port to one subtraction, because the previous and the next expectation lie
in the same cycle as the current one or one cycle away, and the phase says which. The rest
is spread over what the sequencer does: per-step and per-port flags for four steps (about
650 LUT4), the vote (about 500), expander starts and aborts with their fields (about 450),
the record comparisons (about 430), the running expectation and its successors (about 330)
and the framer release (about 280). The estimate of 1,800 did not foresee per-port context
copies, content matching of records or a four-step ring of flags.

## Remaining critical paths

The paths below are those of commit a64a3d4, before the copy engine pipeline. Every run of
that build ended inside the copy engine. The worst is the crossbar's winner
data into the egress write registers, one long route:

    clk-to-q  0.40  0.40 Source engine.xbar.request_bank[0]_TRELLIS_FF_Q_65.Q
    routing   7.80  9.03 Net ... (32,42) -> (62,43)
    setup     0.00 10.47 Source engine.xbar.egress_wr_addr_TRELLIS_FF_Q_169.DI

Close behind, from an estimate over the routed delays: the expanders' arrival check from the
registered count through the subtraction and compare (10 to 11 ns on -8), the crossbar's held
abort into the collision check, placed next to the expander rather than the crossbar (a
4.8 ns route), and the stall fan-out into the expanders' skid logic. The same estimate puts
the worst core-side paths at 8.4 to 8.9 ns on -8 and 10 to 11 ns on -7 (successor
increments, the abort decision, the rename).

## Not checked

Hold was not analyzed. Out of context the link-domain inputs, the register bus and the
program write port are untimed, and the list length write on the host clock is reported as
its own clock. The path estimates above come from a post-route script outside the flow and
are only for ranking. The tracker's rule that skips one comparison after a stale record is
popped is not exercised: no case queues a record behind a stale one, and the testbench
passes without it. The -7 build was not taken further than these runs.

The per-group region clear of f3310b3 and 3bd9be6 was taken out again at fe17323, after
the whole device at bf22d24 missed clk_core on the committed seed on a core register read
(`runs/pnr_9660083.md`). The RTL of the copy engine and nx_core at fe17323 is that of
0d374d4, the "Before" row above.
