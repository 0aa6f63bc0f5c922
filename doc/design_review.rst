Design review
=============

The architecture plan was checked before design work by working concrete cases through
it and recomputing its rates, buffer depths, crossings, resources and budgets. Rows DR-1
to DR-10 were found that way, DR-11 to DR-16 on a further pass over the plan, DR-17
while the memory formats were fixed, and DR-18 to DR-21 when the frame count rules, the
link clock supervision and the copy crossbar's data pipeline were reviewed the same way.
DR-22 to DR-25 come from a review of the hold limit and the off-step headers of the step
rules at b41db59, and DR-26 to DR-30 from a review of link recovery with the TRAIN lane
word at 8405789. DR-31 to DR-38 come from a review of the -7 build plan at 7ecb54d, DR-39 to DR-43 from a
review of the host FIFO protocol with registered flags at a4f8f0c, DR-44 to DR-48 and DR-50
from a review of the step rules for the start-up bound, the egress wait and the late mask
at a46f485. DR-49 and DR-51 came from the start-up scenarios and their tail check, and
DR-52 from the link recovery scenarios. DR-53 and DR-54 come from a review of the step
rules as changed at b952735 and f329fed and of the start-up spread model at 0f96dd8 to
1a88514, made at b0f144c. DR-55 to DR-62 come from a run of release 2.0 at its pins with
eight link partners and a host FIFO device, and DR-63 from a run of the release of b7f7253
the same way. DR-64 was found by looking for the same cause in the other domains, and DR-65 came
from the -7 layout of the release of 2ff470e. Each row gives the failing case, the fix taken into
the design and the test or run that covers it. Where a row says that a unit testbench was
changed for the case, the case was added to a copy of that testbench and run outside the
committed tests, at the commit named in the row. Top-level scenarios (``full_rate`` and the
like) are checked against the reference model on every step, ``tb_*`` names are unit
testbenches and ``test_*`` names are compiler tests. Results are those of the
Verification section of the Specification, on Verilator.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - serious
     - Full frames back to back. Egress N+1 waited until the core had seen egress N end,
       a round trip of about 90 ns per step, so latency grew with every step, passed 1 us
       within about ten steps and later let step N+4 overwrite step N before it was sent.
     - Ready is published into both link domains ahead of time, and each framer chains
       its next frame on the cycle after its CRC word. One frame length per phase keeps
       the skew of the first start.
     - ``full_rate``, 34 full steps back to back, latency and skew checked every step
       (383 ns worst)
   * - DR-2
     - serious
     - A one-bit step tag on the four-region ring. With P = 1 or P = 4, a slot that a new
       program no longer names passed the tag check four or eight steps later and resent
       an old value as valid. A core reset exposed old words the same way.
     - Each word has a written bit, the core clears each region before it is used (see
       DR-17) and an unwritten slot goes out as zero.
     - ``stale_p1``, ``stale_p4`` (the dropped slot is zero in at least 10 steps),
       ``smoke_short`` (every slot checked after a core reset), ``tb_copy_engine`` region
       clear
   * - DR-3
     - serious
     - Short frames. Port 0 with 32 source slots read by all eight boards still had about
       160 copies to issue after its frame end. A port with 64 slots in and 128 out fell
       2 us further behind every step. The compiler modelled full frames only and
       accepted both.
     - One frame length per phase for every port in both directions. The compiler models
       each phase's real length and the per-port limit 3(L + 3) less the step hand-over
       and stall headroom (see DR-19).
     - ``test_short_frames``, ``test_wide_egress_sets_length``,
       ``test_short_frame_overload_refused``, ``smoke_short`` (L = 16)
   * - DR-4
     - serious
     - Lists free of collisions at zero skew collided on nearly every copy with port 1
       4 core cycles (43 ns) behind port 0, and on about 91 slots per step at 128 ns. A
       384-copy expander with 9 spare cycles then had a tail of 97 to 201 cycles against
       60.
     - The compiler checks port skews across the skew window in steps of one core cycle,
       charges the worst stalls as headroom and refuses lists without it. The deadline
       still marks a step that runs over.
     - ``test_skew_collisions_seen``, ``test_skew_far_clean_in_small_window``,
       ``skew_collide`` (port 1 17 ns behind, a collision required), ``tb_step_sequencer``
       late step
   * - DR-5
     - serious
     - After one swap the active half is 1. A core reset or a loss of the reference set it
       back to 0, so every slot followed the old tree and went out as valid, and the next
       load overwrote the half in use.
     - Only the board reset clears the active half, and the host reads it. A core reset
       cancels a pending swap and reports it in a sticky status bit.
     - ``tb_step_sequencer`` (core reset with a swap pending keeps the active half and
       sets the cancelled bit, board reset clears the half)
   * - DR-6
     - serious
     - Port 3's phase-0 frame ended first with a good CRC and cycle 999, against 1000 on
       the other seven, which were then all flushed. After a core reset at phase 2 the
       sequencer expected phase 0 and no port ever rejoined.
     - While any port is live the sequencer expects the next phase and the last cycle
       plus one, and flushes only a port that differs. With no port live it acquires from
       the majority of good headers.
     - ``tb_step_sequencer`` (acquisition at phase 2, one port with a wrong cycle
       flushed alone, rejoin after a core reset), ``smoke_short`` (core reset, every port
       valid again), ``faults`` (a wrong-phase frame on port 2 flushes port 2 alone),
       ``frames_extra``, ``frames_short``, ``frames_slip2``
   * - DR-7
     - serious
     - A core reset after an odd number of steps dropped the start toggle to 0, which both
       link sides took as a start. The done toggle then restarted out of step, and egress
       either sent a phantom frame or stopped on all eight ports.
     - Every toggle crossing carries its sender's reset state and the receiver re-arms
       from the synchronised level when the sender leaves reset. The publication
       registers keep their values through a core reset.
     - ``tb_step_sequencer`` (ready toggle holds through a core reset), ``smoke_short``
       (no egress frame sent twice or for a step no port sent, after a core reset)
   * - DR-8
     - serious
     - Port 7 running 200 ns behind port 0 with P = 1. A swap at one instant gave one step
       a mix of old and new trees, and the acknowledge handed back a half that expander 7
       was still reading.
     - The swap is tied to a step number through the step context. Each expander changes
       half when it starts that step, and the acknowledge waits until every expander has
       left the old half.
     - ``tb_step_sequencer`` (every expander changes half at one phase-0 step, none on
       the old half when pending falls, ports 17.5 ns apart), ``stale_p1``, ``stale_p4``,
       ``swap_skew`` (port 7 200 ns behind across a P = 1 swap, so its frames fall outside
       the skew window and it is flushed, the other seven checked against one program per
       step), ``swap_skew_80`` (port 7 80 ns behind, its expander walks its list across the
       swap)
   * - DR-9
     - moderate
     - Board 0 drives 128 nets each read by four other boards, 512 copies, more than one
       expander can issue in a 393-cycle step or hold in its 384-word list.
     - Stated as the per-port limit with its arithmetic. The compiler refuses such a
       program and names the port and phase.
     - ``test_overload_512_refused``
   * - DR-10
     - moderate
     - The latency table counted too few synchroniser cycles, about 43 ns of real delay
       against a 24 ns row and 40 to 50 ns against a 32 ns row.
     - Every row recounted with this design's stages. The total closes with 128 ns to
       spare, and the full-length runs measure each stage.
     - ``test_last_slot_to_every_port``, ``last_slot`` (1 us checked on every step),
       ``full_rate`` (383 ns worst). Stage times measured in ``tb_link`` only for the end
       toggle and the transmit start.
   * - DR-11
     - serious
     - A shorter frame after a longer one. With L = 128 followed by L = 32 back to back,
       ingress N+1 ends 1.12 us after ingress N, but egress N takes 4.192 us, so egress
       N+1 starts 3.07 us later than normal.
     - Spacing rule in the interface, with the gap before each phase in the program file
       and in the compiler's model.
     - ``test_short_frames`` (gap lines), ``mixed_lengths`` (phases of 8 to 128 slots with
       their gaps and a swap to other lengths, 1 us checked on every step)
   * - DR-12
     - serious
     - One frame missing. The step waited for it, reached the deadline and went out late,
       which zeroed the slots of all seven healthy ports.
     - A dropped port's expander abandons its list at once when the skew window closes.
       The window sits inside the latency budget.
     - ``tb_step_sequencer`` (missing frame, frame past the skew window aborts its
       expander), ``smoke_short`` (missing frame), ``faults``
   * - DR-13
     - serious
     - Copies still pending when a step went out late were written afterwards and showed
       up as stale data when the region came round again four steps later.
     - The deadline cancels the step's remaining copies and publishes only after the last
       write has drained. The core clears each region before use.
     - ``tb_step_sequencer`` (deadline aborts the expander, exactly one late step),
       ``tb_copy_engine`` abort, ``late_step`` (a forced late step goes out with every slot
       zero, and four steps later the slot it wrote is zero in a phase that does not name
       it)
   * - DR-14
     - serious
     - A link reset on one side stopped the other side, because the framers in reset never
       released their regions and the core waited for them.
     - A framer in reset counts as released. It rejoins only at a step published after
       the core has seen it active.
     - ``resets`` (each link side reset alone in mid-traffic, the other side keeps its
       slots valid, the reset side retrains and rejoins). ``tb_clock_supervisor`` checks
       that a link reset leaves the other side and the core out of reset.
   * - DR-15
     - serious
     - An expectation that no longer matches the emulators, for example after they
       restart at another cycle, flushes every port for good. With only the first good
       header to go by, one port with a wrong cycle could set such an expectation and lock
       out the other seven.
     - The sequencer reacquires whenever a strict majority of the good headers agree on
       something other than the expectation.
     - ``tb_step_sequencer`` (one port with a wrong cycle flushed alone, reacquisition
       from a majority on a new cycle), ``faults``
   * - DR-16
     - serious
     - Framers rejoining running traffic. An idle framer starts on the ready itself while
       the chained framers are still sending the previous frame, so it starts hundreds of
       nanoseconds early and breaks the 64 ns skew.
     - Ready for step N+1 is published no sooner than 3(L_N + 3) core cycles after ready
       for step N.
     - ``tb_step_sequencer`` (ready spacing after a slow step). Skew after a framer
       rejoins: ``resets``, worst skew 24 ns.
   * - DR-17
     - moderate
     - Clearing the 36-bit egress word on read needs a write port on the link side too.
       In true dual-port mode a DP16KD is at most 18 bits wide per port, so the plan's
       four RAMs per port could not hold it, and eight would raise the total to 172.
     - The core clears each region before use and the framer only reads.
     - ``tb_copy_engine`` region clear (exactly rows 0 to ceil(L/4) - 1 in all 32
       banks), whole-design synthesis with 136 DP16KD
   * - DR-18
     - serious
     - A step that every live port leaves without a frame end never closed, because its
       window opens only on a frame end. All eight ports skipping (c, 1), a lone live port
       skipping one frame, or every link dropping in the middle of a frame (both link
       clocks failing, or both sides reset together) stopped all egress until a core
       reset.
     - A step closes once no port can still end a frame in it. A step that closes with no
       port link up drops the expectation, and the next step with frames acquires.
     - ``tb_step_sequencer`` (every port skips, a lone port skips, every link cut in a
       frame, every link down between frames, each published again within P + 1 steps),
       ``both_sides_reset``
   * - DR-19
     - moderate
     - The crossbar's data pipeline made the hand-over of a backlogged expander, from one
       step's last write to the next step's first, 10 core cycles instead of 8. A
       384-copy list at L = 128 then needs 394 cycles of a 393-cycle step, its tail grows
       by one cycle per step and the step goes out late after about 60 steps, and the
       compiler still accepted it.
     - ``done`` now comes two cycles after the last grant, one cycle before the last
       write at W = 3 (two at the W = 4 of both builds today), and region checks in the top-level testbench fail any framer read, ready
       toggle or region clear of a region with writes in flight. The hand-over is 8
       cycles, the per-port limit min(384, 3(L + 3) - 8 - H), and a 384-word list fits
       at L = 128.
     - ``tb_copy_engine`` hand-over test (8 cycles), region checks in every scenario,
       ``backlog_handover`` (expanders at the limit of 97 copies at L = 32 for 112 steps,
       every hand-over 9 cycles write to write, tail not growing)
   * - DR-20
     - moderate
     - The first version of the pipelined crossbar did not elaborate under Icarus, which
       the unit testbenches, the four-state run and the Icarus smoke run need.
     - Packed arrays and generate loops in the crossbar.
     - ``make unit`` (Verilator and Icarus), ``make xcheck``, ``tb-smoke-icarus``
   * - DR-21
     - minor
     - The region turn bound at L = 1 counted 43 ns of copy pipeline. With 7 cycles from a
       slot to its write it came to 523 ns against the 512 ns of four steps.
     - Counted in core cycles with the per-port limit at L = 1 (now 4 copies), the turn
       takes 38 cycles against 48.
     - Arithmetic in the Region release section. ``l1_full_rate`` runs L = 1 at full
       rate and passes the reference model. It failed the tail check until 51d418a and
       passes it since, as at 0ad3e4a.
   * - DR-22
     - serious
     - Ports 4 to 7 keep link up and send only IDLE, and ports 0 to 3 restart at another
       cycle. Their four agreeing headers are not more than half of the eight ports with
       link up, so the image never reacquires and ports 0 to 3 stay flushed in every step
       until a core reset. This is the case of DR-15 again. In ``tb_step_sequencer``
       changed for the case (P = 4, L = 8), b41db59 made no reacquisition in 16 steps,
       while caf2908, which counted only the headers given, reacquired once and ports 0
       to 3 were live again. With three silent ports the restart is followed.
     - Fixed at fed9552. The vote counts only the ports with link up that are not
       silent. A port is silent once it sent nothing in the time of a step that closed
       on a window, and its next header ends that. A port that sends stale or bad frames
       is never silent, so a lone stale port still cannot move the expectation
       (Specification, Expectation and acquisition).
     - ``tb_step_sequencer`` ports 4 to 7 silent with ports 0 to 3 restarting (one
       reacquisition, ports 0 to 3 live again) and with ports 0 and 1 restarting (no
       reacquisition). Passes at fed9552 and 7474da7. The restart case fails on the
       sequencer of e2de243 (no reacquisition, ports 0 to 3 flushed).
   * - DR-23
     - moderate
     - Ports 4 to 7 keep link up and send only IDLE, and ports 0 to 3 send nothing in the
       time of one step and then carry on. Four of the eight ports with link up have left
       the step, which is not more than half, so the hold limit never starts and the step
       never closes. Egress stops on all eight ports until a silent port sends or loses
       link. In ``tb_step_sequencer`` changed for the case at b41db59, none of the 13
       steps from the skipped one on was published, and a core reset was needed. With three
       silent ports the step closes on the hold limit.
     - Fixed at fed9552. The hold limit counts against the same ports as the vote, so
       three of the four ports that still send make its majority.
     - ``tb_step_sequencer`` ports 4 to 7 silent with ports 0 to 3 skipping one step.
       The step closes 20 cycles after the third leave and every step is published at
       fed9552 and 7474da7. On the sequencer of e2de243 no step is published from the
       skipped one on until the bench's core reset.
   * - DR-24
     - moderate
     - Port 7 runs one step ahead and is flushed, as intended, and later ports 0 to 3 also
       move one step ahead, so five ports share one count. Port 7's record of the step is
       attached to it and dropped as early, so port 7 gives neither a vote nor an
       off-step header. The step gets four off-step headers, not more than half, and in
       later steps the five give no header at all. The image keeps the count of ports 4
       to 6 and the five stay flushed. Ports that move ahead one at a time are never
       followed either. When all boards then pause, the five dropped ports count as
       having left the next step, so the hold limit closes it in front of ports 4 to 6,
       although the Specification (Skew window and dropped frames) says that it never acts
       while boards pause together.
       The image then runs on the count of the five, with ports 4 to 6 flushed. In
       ``tb_step_sequencer`` changed for the case at b41db59, 16 steps went out with mask
       70, and after a pause one step with mask 00 and the next ones with mask 8F.
     - Fixed at 52b4e64 as proposed, with the header read from the next step's entry
       from 7474da7. A port whose own record of a step was dropped as early gives the
       next step's header when its next record matched that step and ended early too,
       so port 7 votes for its count in every step and the five are followed. The pause
       of every board that follows no longer meets a dropped majority, because the
       image is on their count by then.
     - ``tb_step_sequencer`` port 7 one step ahead, then ports 0 to 3, then one step in
       which every board pauses. One reacquisition and ports 0 to 3 and 7 live at
       371d265 under Verilator and Icarus. At 564c685 and e2de243 there is no
       reacquisition and no port is live. Under Verilator the bench saw no close on the
       hold limit during the pause at 7474da7, 564c685 or e2de243, so that part of the
       finding was not reproduced.
   * - DR-25
     - moderate
     - A step that closes without a frame end, on the hold limit or because every port
       left it, followed by a shorter phase. Its egress frame takes D(L) of its own phase
       and the next step's frame cannot start before it ends, so the latency of the next
       step grows by the difference in frame time. In ``tb_step_sequencer`` changed for
       the case at b41db59, with the held step at L = 40 and the next at L = 8, the next
       ready came 1,520 ns after its last frame end toggle, against 496 ns with equal
       lengths. With 39 ns before the toggle and about 80 ns from ready to the first
       egress bit, that is about 1.64 us against the 1 us bound, and about 3.7 us for
       L = 128 followed by L = 32. The Specification (Skew window and dropped frames)
       mentions the added time but not that the bound is missed.
     - First only stated, because every partner expects one egress frame per step at the
       phase's L and no fix within that rule was seen. The Specification (Skew window
       and dropped frames) gave the miss with its arithmetic. Fixed at b952735, where
       the egress wait withholds the empty step instead of sending it (DR-44).
     - The egress wait cases of DR-44. ``tb_step_sequencer`` at 7474da7 prints the ready
       time of the steps after a held one at equal lengths (475, 457, 440 and 422 ns after the last frame end
       toggle, against 296 ns before it).
   * - DR-26
     - moderate
     - The Link sections of the Specification (IDLE and SYNC, Bring-up of a lane and a
       port, Link drop and retraining, Header layout) still say that a receiver trains on
       IDLE only, that egress H0 bit 17 is a train request, that any port word between
       frames other than IDLE or an H0 is a link drop, and that the TRAIN word is not
       built. The Interface (Training and recovery) and the RTL at 8405789 train on both
       fill words, send bit 17 as zero and take TRAIN between frames as a partner in
       training. A partner that loses lock and sends TRAIN between frames is a link drop
       by the Specification (DROPS counts and the port retrains), while the RTL keeps the
       port's receiver up and only shows link down to the core.
     - Fixed at 1ae3aff. The Link sections of the Specification state the rules of the
       Interface: training on either fill word, TRAIN between frames as a partner in
       training with no drop counted, H0 bit 17 sent as zero and reserved. Read again
       against the Interface and the RTL at 2cab591 with no difference found.
     - Read, no test. ``tb_link`` takes TRAIN between frames and checks that DROPS does
       not count
   * - DR-27
     - moderate
     - Training and recovery take longer than stated. In ``tb_link_pair`` at 8405789 the
       time from the end of the quiet time to both lanes aligned is 95 to 106 us, against
       87 us (82 us of sweep and 5 us of word alignment). An image receiver that loses
       lock is up 113 us after the loss is seen, against about 97 us plus up to two frame
       times (106 us). Both ends losing lock took 130 us against about 110 us, and a reset
       image end came up 128 us after its restart against about 100 us. Taps on a bit edge
       give words that are no rotation of a fill word, so they run to the tap timeout of
       64 lane words (2 us) instead of about 20 words.
     - Fixed at 2cab591. A tap ends as unstable at its second word that is no fill
       rotation, so no tap runs to a timeout. The Specification (Bring-up of a lane and a
       port) derives the figures from the cost of each kind of tap: at most 86.2 us from
       the end of the quiet time to the lane aligned, 96.5 us from the loss, and both ends
       up within 114.3 us of a loss or reset.
     - ``tb_link_pair`` at 2cab591 checks every training against 86.2 us and every
       recovery against 114.3 us (77.4 to 82.1 us and 93.7 to 106.2 us, Verilator and
       Icarus), and ``tb_link`` checks training too. Both fail on the RTL at 1ae3aff
       (95.1 to 106.1 us and 116.1 to 130.5 us)
   * - DR-28
     - moderate
     - A partner held in reset longer than the image's quiet time, for example while its
       FPGA is configured. The image sweeps on static lanes, and the partner's TRAIN
       starts in the middle of the sweep, so the longest run begins at the first tap that
       saw fill and the tap is centred on what is left of the eye. In ``tb_link_pair``
       changed for the case at 8405789 (line delay set so that the eye spans taps 20 to
       92, centred at 56 after power-up), a partner held 100 us gave tap 66 and one held
       149 us gave tap 77, 15 taps (375 ps) from the edge of the eye. A run of 8 taps is
       accepted, which leaves about 87 ps to the edge, less than the 100 ps setup and hold
       window that the Link eye section assumes, against its margin of 490 ps. The link
       recovery model cannot show this, because a dead word restarts its sweep.
     - Fixed at 2cab591. A tap whose checked words show no bit change is dead. A sweep
       with a dead tap is never used, and it starts again from tap 0 at the first fill
       after a dead tap, so every run is bounded by the eye's edges.
     - ``tb_link_pair`` at 2cab591 holds the partner in reset for 100 us and releases it
       with the image's lane 0 sweep 16 taps short of its power-up centre. The image
       taps came back at 93, as at power-up. The RTL at 1ae3aff gave 102 and fails the
       check of 4 taps, and so does the new RTL with the restart removed
   * - DR-29
     - minor
     - The Interface lets a partner's receiver take its own times and sets no minimum
       quiet time for it. Frames that the image still has in flight reach a partner that
       has lost lock up to 8.64 us plus the line delay both ways later, so a partner with
       a quiet time of 2 us, for example, sweeps on frame data and can centre on a wrong
       eye.
     - Fixed in the Interface (Training and recovery) at the commit after 2cab591. A
       partner must keep a quiet time of at least 8.64 us plus the line delay both ways.
     - none, a rule for the partner that no image test can check
   * - DR-30
     - minor
     - The documents do not say what the link recovery model leaves out or what it
       decided. It answers TRAIN within one word against the 256 ns allowed, takes the
       sweep as three fill words in a row that a dead word restarts (see DR-28), sends
       frames of three words and allows at most three losses, and its bound of 34 ticks
       has no counterpart among the stated times.
     - Fixed in the Specification (Recovery model) at the commit after 2cab591, with a
       table of what the model simplifies and where the design covers it. The RTL's
       sweep now restarts at the first fill after a dead tap, as the model's does.
     - ``make model`` at 2cab591, 9 of 9 variants as expected
   * - DR-31
     - serious
     - The -7 plan adds a side stage to the crossbar's grants and data but does not say
       that the bank use moves with them. With the region clear still reading the use
       bit two cycles after the grant, a copy granted on bank b in cycle g leaves the use
       bit low in g + 3, so the clear advances its row, while the write register at
       g + 4 takes the copy. The row is never zeroed and the slot can go out with an old
       step's value as valid.
     - Fixed at 8bf3d98. The bank use takes the side stage with the grants, and the clear
       reads the use bit of the stage in front of the write register, as the write
       register's own select does.
     - ``tb_copy_engine`` at 8bf3d98 checks that every cycle in which the clear takes a
       bank reaches the write register as a clear write (95,968 checked). With the clear
       on the side stage's use bit it fails in four tests
   * - DR-32
     - moderate
     - The plan gives W = 4, the tail budget of 61 cycles and the ready row of 1 cycle in
       its own tables, while the Copy engine, Latency, Deadline and Region release
       sections and the compiler document keep the release figures. The coarse region
       turn count at L = 1 becomes 513 ns against 512 ns with 8 cycles from a slot to its
       write. The compiler test's tail budget of 60 would fail an accepted tail of 61,
       and its report fault at 61 could no longer fail.
     - Fixed at 8bf3d98. Each figure is given once, in its own section, and The -7 build
       refers to them. The Region release sentence states that the coarse count does not
       close at L = 1 and points to the cycle count that does.
     - ``test_compiler.py`` at 8bf3d98 with the budget at 61 and the report fault at 62
       (the fault at 61 is not caught)
   * - DR-33
     - minor
     - The plan says both that the ready toggle changes one cycle after the last write
       and that it still changes a cycle after it. Worked through the RTL, the toggle
       changes on the edge at which the bank takes the last copy, with no cycle to
       spare in the region check.
     - Fixed at 8bf3d98. The write is the edge that writes the bank, the Specification
       states that the toggle changes on that edge, and the compiler's model refuses a W
       longer than the 2 cycles to ``done`` and the 2 from ``done`` to publication.
     - ``test_write_pipeline_within_publication`` (W = 5 refused; passes a bound one
       cycle looser, so it fails there), region checks in every top-level scenario
   * - DR-34
     - minor
     - The plan does not give the new register access figures. The link range's window
       now straddles a host edge, so its fixed count of 5 host cycles no longer holds,
       and a counter read includes the events of the bus request's own cycle.
     - Fixed at abd4464 in Registers, Bus timing and Core registers: 4 core and 3 link
       cycles from bus request to acknowledge, 7 or 8 and 5 or 6 host cycles from the
       raised request to the result, and the new counter and status word rule.
     - ``tb_registers`` at abd4464 at 60 host phases per range. It fails on the release
       register files (acknowledge counts, host counts and the step-event order)
   * - DR-35
     - minor
     - The registered vote header is loaded from the record store of the cycle before.
       A discard or an attach in the cycle in which the head step closes writes the
       store a cycle after the register reads it.
     - Not changed. Such a port's record in the step is dropped, or it has none, so the
       port is never a candidate and its header is not counted. The RTL comment says so.
     - ``flow/lockstep.py`` runs the sequencer against its release version and stops on
       the first differing output: ``tb_step_sequencer`` and five top-level scenarios
       pass. It fails on a copy whose new-context register is one cycle late
   * - DR-36
     - minor
     - The registered new-context decision is equal in every cycle, but its input now
       takes in the retire decision, one of the failing groups, so the path may move
       rather than shorten.
     - Fixed at 59d4bbc. The -7 run at 26b59ca showed the path through the retire decision
       into the register (10.47 ns). The register now takes the pending creation and the
       next tail only, and the cancel by the next acquisition or loss is applied behind it.
     - -7 place and route: 10.30 ns at c0a7ea4 (seed 1), 9.86 ns at 0d60bce (seed 2, not
       among the 20 worst path groups of seed 1); lockstep of
       ``tb_step_sequencer`` with 72df03d at 59d4bbc
   * - DR-37
     - minor
     - The tail budget is given to the model in ns and rounded down, so 650.6 ns would
       give 60 cycles and a compiler that refuses programs it accepts today.
     - Fixed at 8bf3d98. The model keeps 651 ns, and a test holds the budget at 61
       cycles.
     - ``test_timing_of_the_build``
   * - DR-38
     - minor
     - The splits that add no cycle are checked only where copies are written. The vote
       header, the new-context decision, the region clear's last row and the lane's
       window match show in no copy write or ``done``.
     - Fixed. The sequencer and the region clear run in lockstep with their release
       versions under their testbenches. The lane cannot, because the I/O cell model
       draws random bits inside its setup window, so the lane asserts that its
       registered match equals the comparison whenever the sweep reads it.
     - Lockstep: ``tb_step_sequencer``, ``tb_copy_engine`` and five top-level scenarios;
       the lane assertion in ``tb_link`` and ``tb_link_pair``, which fires when the match
       is taken against the wrong offset
   * - DR-39
     - serious
     - With flags registered in the I/O cells, a reply byte refused by TXE# went back to
       Idle and was offered again from there. A TXE# that is high at every third edge
       then refused it at every offer, so the reply never finished.
     - Fixed at ecf0ac5. A refused byte is offered again two edges later, so a TXE#
       pattern that repeats every p edges lets it through within p offers (Interface,
       host FIFO protocol).
     - ``tb_host_bridge``: TXE# high one edge in three (fails on the old retry) and at
       every second edge for 40 edges, where the byte waits for exactly the 20 offers
       inside the pattern; ``host_flags``
   * - DR-40
     - minor
     - A host reset in the middle of a reply left part of it in the device or with the
       host, and the Interface did not say what the host then does.
     - Fixed at 0165975. The Interface states that the queues empty at the first edge of
       the reset, which bytes are lost, and that the host discards the cut reply and
       purges both device buffers once the reset has ended.
     - ``tb_host_bridge``: host reset swept over a stream, every handed byte queued once
       and in order
   * - DR-41
     - minor
     - OE# low to the first read byte and both data bus turnarounds had no budget, only
       the setup and hold of the data pins.
     - Fixed at 76cfa5c. ``flow/io_budget.py`` gives OE# to first byte and both
       turnarounds from the routed data enable path, with the device and buffer figures
       marked as assumed.
     - ``make io-budget`` (17.08, 4.49 and 10.30 ns of slack at 69e2112 seed 1); tests
       plant a slow OE# to data, a slow device release, a late enable path and an enable
       without a register
   * - DR-42
     - minor
     - The bridge testbench checked replies by example only, so a byte taken twice or
       dropped in a rare flag pattern would pass.
     - Fixed at ecf0ac5. The testbench checks that every handed byte is queued once and
       in order, every reply byte is written once and in order, an idle cycle at each
       turnaround, the pins at rest in host reset and junk on D at the first OE# edge.
     - ``tb_host_bridge``, 711 checks on Verilator and Icarus at 3e2163b
   * - DR-43
     - minor
     - The bridge drives RD# or WR# low at an edge where RXF# or TXE# is already high,
       because the flags arrive one edge late. It relies on the device moving nothing
       there.
     - Not changed. The Specification (Host FIFO timing) states the rule and tables when
       and how often it occurs. It has to be confirmed against the FT232H datasheet and
       on the first board, and it is listed in the known issues.
     - Counts from ``tb_host_bridge`` at ecf0ac5 (at most 2 per read burst, one per
       refused offer)
   * - DR-44
     - serious
     - An empty step, closed without an in-time frame end, in front of a shorter step
       made the egress wait hold the valid steps behind it, so latency stayed above 1 us
       while frames stayed back to back.
     - Fixed at b952735. The empty step is withheld instead, and the valid step behind it
       goes out on time.
     - ``tb_step_sequencer``: exactly (c, 1) withheld and (c + 1, 0) sent with mask FF in
       the six egress wait cases; ``wait_missed_40_8``, ``wait_held_40_8``,
       ``wait_ahead_40_8`` and their L = 128 then 32 cases
   * - DR-45
     - serious
     - After a core reset the clear ahead could take the region of a long frame that was
       still going out, and the start-up bound gave no figure for a core reset.
     - Fixed at f329fed. The steps go on from the region after the last one published,
       and the Specification derives the bound after a core reset stage by stage.
     - ``tb_step_sequencer`` resets the core before phase 3 and phase 1 with phase 0 at
       L = 128 (first start 25 to 32 cycles after the header toggle over 36 releases,
       bound 38); ``reset_first``
   * - DR-46
     - minor
     - The start-up bound named an acquisition only. A reacquisition of one port while
       the others run was not covered.
     - Fixed at 4a8ef56. A reacquired port starts as in a running step, within 8 cycles,
       and the Specification says so.
     - ``tb_step_sequencer``: first expanding start after a reacquisition
   * - DR-47
     - minor
     - The egress wait's 74 and 73 cycle limits were tested only well inside and outside
       them.
     - Fixed at b952735. The unit testbench runs each limit at its edge.
     - ``tb_step_sequencer``: ready 74 cycles after the frame end sent, 75 withheld; 73
       after a close sent, 74 withheld
   * - DR-48
     - minor
     - The Specification said that a late step's mask marks its slots, but the hardware
       changes no slot of a late step; only the frame is marked late.
     - Fixed at 4a8ef56 in the Specification.
     - ``late_mask_edge``: lists ending on consecutive cycles around the deadline, the
       late mask kept for done up to 2 cycles after it
   * - DR-49
     - minor
     - The tail check took the start-up delay from the measurement, so a model one cycle
       too fast there would still pass.
     - Fixed at 1e47cd0. The first step after an acquisition is compared with the model
       started at the Specification's bound (``acquire_start_cycles``).
     - ``test_start_up_run_fails_one_cycle_below``; ``backlog_start``, ``l1_full_rate``,
       ``l2_full_rate``
   * - DR-50
     - minor
     - The model carries a late start only through an expander's own backlog. At L = 1
       and 2 the hardware carries it through the egress as well, so a program of several
       phases can start a step of another phase later than the model does.
     - Open. The committed scenarios at these lengths have one phase. Listed in the known
       issues.
     - None
   * - DR-51
     - serious
     - In the first step after an acquisition the ports start up to a few cycles apart.
       ``collide_dense`` then met on banks that the model, with every port at the bound,
       avoided, and its last write was later than the model's.
     - Fixed at 9199ca0, 21e67f8 and 1a88514. The compiler also runs the first step with
       the sequencer's common start at every lag vector and at the corners of the start-up
       range, and the tail check holds the start delays within the spread S = 12 and
       compares the step with the model started at the measured spread moved up to the
       bound.
     - ``collide_dense``; ``test_first_step_refused_through_the_spread``,
       ``test_collide_dense_first_step``, ``test_start_up_run_fails_one_above_the_spread``
   * - DR-52
     - serious
     - A deskew frame that failed its CRC with lane 1 one cycle behind folded the next
       frame's first word into the CRC register, which spoilt the next deskew frame too.
       The port came up only at the third training (274.9 us against the 114.3 us bound).
     - Fixed at 512cd97. The quiet time restarts the CRC register.
     - ``deskew_crc`` (93.1 us at 512cd97)
   * - DR-53
     - minor
     - The compiler runs the corners of the start-up range at every single-port lag. A
       corner can give the port whose header comes later the larger delay, so two ports
       start up to 20 cycles apart, while the sequencer starts them at most 8 apart (12
       with a stale record to discard). The spread-only test program is refused with a
       first-step tail of 408 cycles, although every start the sequencer can give keeps
       it at 44 (48 with one port 4 cycles late). In ``collide_dense`` such starts take
       15 of the 61 cycles.
     - Open. The compiler refuses more than it must and never accepts a program whose
       first step the hardware finishes later. The fix is to run the sequencer's own
       start set (a common start at each cycle up to the bound) in place of the corners.
       Listed in the known issues.
     - None yet; ``test_first_step_refused_through_the_spread`` holds today's refusal
   * - DR-54
     - minor
     - The tail check took the step after any unpublished step as the first after an
       acquisition. A step withheld by the egress wait is also unpublished, so the step
       behind it was compared only with the model's first step, skipped in any phase
       but 0, and the spread carried from the acquisition was lost.
     - Fixed at 8a97693 and 634d4f6. The tail monitor marks the acquisition on its retire
       line, and only the step after that retire is taken as the first. A retire line
       without the mark is refused.
     - ``test_step_after_withheld_passes_at_the_running_model`` and
       ``test_step_after_withheld_fails_one_cycle_late``, each in phase 0 and 1 (the check
       before the fix fails three of the four); nine tail-checked scenarios pass with
       their figures unchanged
   * - DR-55
     - serious
     - A port's frame with the next step's header in place of its own, longer than the
       step it left, ended after that step had closed. Its end then opened the next
       step's window a whole frame early, and every other port was dropped from it.
     - Fixed at 1daf1f0. Such an end stays early for 3(L' - L) core cycles after the
       step before closes (Specification, Frame association).
     - ``early_end_long``, ``early_end_long_p4``; ``tb_step_sequencer``
   * - DR-56
     - serious
     - An extra frame from one port while every board paused, with a bad CRC or a header
       that names no step, opened the next step's window and closed it before any other
       frame of the step. Every port was flushed, or the image reacquired.
     - Fixed at 1daf1f0 and 1ad0d68. Only a matched end with a good CRC opens the hard
       window. A window opened by other ends also waits for more than half of the
       counted ports to have ended a frame in the step or left it.
     - ``pause_extra_crc``, ``pause_extra_cycle``; ``tb_step_sequencer``
   * - DR-57
     - serious
     - A mismatched record popped during the hold count restarted it, so the hold
       limit's close moved with that port's frame.
     - Fixed at 1daf1f0. Only a matched record stops the count.
     - ``hold_mismatch_8``, ``hold_mismatch_16``; ``tb_step_sequencer``
   * - DR-58
     - serious
     - An expander whose start was decided in or just before the cycle of its port's drop
       was never aborted, so the step waited for that port's slots until the deadline
       and went out late with every slot zero.
     - Fixed at 2efaf15. The dropped flag of the expander's step aborts it too.
     - ``drop_at_close_16``, ``drop_at_close_48``, ``drop_at_hold``; ``tb_step_sequencer``
   * - DR-59
     - serious
     - After a host reset that cut a command, the rest of that command was parsed as
       commands and carried out.
     - Fixed at f00533a. After a reset that may have cut a command, the bridge drops
       every byte until RXF# has been high for its idle timeout, and the host procedure
       in the Interface waits that long after its purge.
     - ``host_reset_cut``, ``host_load``; ``tb_host_bridge``
   * - DR-60
     - serious
     - A board reset stops the core clock, possibly before its next edge, so the
       synchronously cleared swap state survived it and the host saw swap pending, with
       program writes refused, until the PLL had locked again.
     - Fixed at 5df4625. The swap state and the register crossings' ready and acknowledge
       are cleared as the board reset asserts (Clock and reset plan).
     - ``board_reset_swap``; ``tb_step_sequencer``, ``tb_registers``
   * - DR-61
     - minor
     - Two flush causes in consecutive core cycles counted FLUSHES twice.
     - Fixed at 23ef009. A flush counts only while the port is still live.
     - ``link_lost_frame``; ``tb_step_sequencer``
   * - DR-62
     - minor
     - The synthesis check failed only above the device, not above the release limits of
       41,813 LUT4 equivalents and 140 DP16KD.
     - Fixed at 662f9b6.
     - ``test_check_synth`` with statistics one over each limit
   * - DR-63
     - serious
     - A loss of the reference or a relock request stops the core clock before the core
       reset reaches the step sequencer, so the synchronously cleared swap pending
       survived it. Through the relock the host saw swap pending and program writes were
       refused with 0x01.
     - Fixed at b7cd6dc. Swap pending clears as the core reset asserts, the cut swap is
       kept in ``swap_open`` and becomes swap cancelled at the first core edge of the
       reset, and a hold core or relock write is answered with the core already in reset.
     - ``ref_loss_swap``, ``relock_swap``; ``tb_step_sequencer``, ``tb_clock_supervisor``
   * - DR-64
     - minor
     - For the same cause, link up stayed high through a board reset until the link
       clocks ran again, and ``led[1]`` lit again as soon as the oscillator domain left
       its reset.
     - Fixed at 022e3ac. The LED takes a copy of link up that clears as the link reset
       asserts.
     - ``board_reset_swap``; ``tb_link_pair``
   * - DR-65
     - serious
     - The release of 2ff470e missed the -7 core clock on the committed seed (86.99 MHz).
       The sequencer's egress wait restart took seven LUTs from the frame end registers,
       and its clear, hold, strand and start terms sat within 0.1 ns of the clock on every
       earlier layout, so each new netlist moved a long route onto one of them. The
       receive port (162.81 MHz against 166.67) and nx_core (84.01 MHz) slowed out of
       context on -7 as well.
     - Register splits with the same cycle behaviour at the ports, from 3450e73 to
       6dc443c: registered restart, hold, strand, start, vote and clear terms in the
       sequencer, kept copies of its far-reaching controls and of the core reset, the
       receive port's word flags and CRC in registered steps, the expander's issue terms
       and its program RAMs read a cycle early into landing registers. Then, to ae50b99,
       term splits with the late input in the last LUT (the crossbar's row flag, the
       sequencer's loss, entry readiness and tail flags, the expander's fetch, the region
       clear's flags) and a floorplan region for the sequencer. Open: -7 has no margin.
     - Lockstep of each changed module against e6ce033 and 931592b
       (``flow/lockstep.py``); release run of 6dc443c: -7 seed 1 0.03 ns short, seeds 2 to
       4 met; release run of ae50b99: -7 seed 1 met with 0.005 ns, seeds 2 to 4 missed
       (``runs/release_ae50b99.md``)

Four suspicions were raised without a failing case. The first, that a registered stall on
-7 could let a winning expander request one cycle earlier than the -8 model allows, no
longer applies, because the -8 build already uses the registered stall with the cycle
behaviour of the combinational one, which ``tb_copy_engine`` checks in all 4,140
collision patterns. The second stays open: with whole-design synthesis and the
planted-fault rebuilds, CI runs past its twenty minutes (README, Known issues). A third came with the hold
limit. A port whose frame leaves its partner more than 85 ns after the others, and which
first has to discard a stale record, may have its record attached in the very cycle in
which the hold limit closes the step, so it can be flushed where a skew window would have
taken it. No run shows it. The Interface, Requests that meet, gives either outcome as
correct, and since DR-58 the expander of a port dropped there is aborted. The fourth came with the empty step. ``drop_empty`` compares
the length of the next context two registers back, so a program swap that renames the next
context in the few cycles around an empty step's retire could let the empty step go out on
the old length while the next step runs on a shorter one, and the egress wait would then
withhold valid steps behind it. The unit testbench's partner keeps one length per phase for
both program halves, so the case was not built.
