Fanout compiler
===============

The fanout compiler, nxc, turns the driver and reader lists of an emulated design into the
copy program that the eight expanders walk. A net has one driver, a source slot on one
port, and any number of readers, each a destination slot on some port. Every reader
becomes one copy word in the list of the driving port's expander, for the phase in which
the net is exchanged. The compiler then puts each list in bank-aware order, sets the
frame length and gap of every phase, and runs a cycle model of the expanders and the
crossbar over a sweep of port skews. It writes the program only if the model accepts it.

The same model runs on its own as ``nxc check``, so a program from any source can be
judged before it is loaded.


Running it
----------

nxc is a Python 3.11 package that uses only the standard library. From the repository
root it runs as a module with ``tools`` on the path::

    PYTHONPATH=tools python3 -m nxc compile --drivers drivers.csv --readers readers.csv \
        --phases 4 -o build/exchange.nxprog
    PYTHONPATH=tools python3 -m nxc check build/exchange.nxprog --json

``python3 tools/nxc ...`` does the same without setting the path.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Option
     - Default
     - Meaning
   * - ``--drivers``, ``--readers``
     -
     - the two lists (``compile`` only)
   * - ``--phases``
     -
     - P, phases per emulated cycle, 1 to 16 (``compile`` only)
   * - ``-o``
     -
     - program file to write (``compile`` only)
   * - ``--core-mhz``
     - 93.75
     - core clock of the model
   * - ``--skew-window-ns``
     - 128
     - largest port lag that the sweep covers
   * - ``--random-skews``
     - 256
     - random lag vectors added to the fixed sweep
   * - ``--jobs``
     - CPUs, at most 8
     - worker processes for the sweep (the result does not depend on it)
   * - ``--json``
     - off
     - print the report as one JSON object instead of the table

The exit code is 0 when the program is accepted, 1 when the model rejects it and 2 on bad
input (an unreadable or malformed file, a bad option, or a list error as below). A
rejected ``compile`` writes nothing. Note that ``check`` does not read the clock and window
back from the program file, so a program built with other values must be checked with the
same options.

The table output for the balanced test step looks like this (commit b0f144c, three
workers)::

    core 93.75 MHz, skew window 12 cycles, tail budget 61 cycles
    phase    L  gap  copies per port                  tail  worst skew                 backlog
        0  128    0  128 128 128 128 128 128 128 128     8   0  0  0  0  0  0  0  0  steady
    first step after an acquisition: tail 8 at skew  0  0  0  0  0  0  0  0, started 30 30 30 30 30 30 30 30 cycles late
    4409 skew vectors and 6049 with other first-step starts, 6291 with collisions, 5.4 s
    accepted
    wrote build/balanced.nxprog and build/balanced.e0-7.mem, .len.mem


Input lists
-----------

Both lists are CSV files with the columns ``net,port,slot,phase``, all numbers decimal.
A header row with exactly these names, blank lines and lines starting with ``#`` are
skipped. In the driver list the slot is the source slot in the driving board's ingress
frame, and in the reader list it is the destination slot in the reading board's egress
frame.

A net is copied in the phase in which it is driven, from the slot its driver sends in that
phase. The compiler stops with exit code 2 and names the file, line, net and field for
any of these errors:

* a field out of range (port 0 to 7, slot 0 to 127, phase 0 to P-1) or not a number
* a row without exactly four fields, or an empty net name
* a reader of a net that has no driver
* a second driver for a net
* a reader whose phase differs from its driver's
* two readers on one destination slot of one phase, which would leave the slot to
  whichever copy came last

A net with a driver and no reader gives no copies, but its slot still counts toward the
frame length.


Frame lengths and gaps
----------------------

The frame length of phase k is the largest slot index used in phase k by any driver or
reader, plus one. A phase with no nets has L = 1. The gap of phase k is the number of IDLE
words that a sender puts before a phase-k frame when it follows the previous phase,
max(0, L(k-1) - L(k)), where phase 0 follows phase P-1. For example, lengths 128, 8 and 40
give gaps 0, 120 and 0, and with a fourth, empty phase (L = 1) they become 0, 120, 0
and 39.


Copy order
----------

Each phase is ordered on its own by a greedy schedule of one step at zero skew, using the
timing of the cycle model below. In every cycle in which the crossbar did not stall, each
expander that has a copy whose source slot is available takes one, in expander order. It
takes the copy with the earliest source slot whose bank no lower-numbered expander has
taken in this cycle, and among copies of that slot the one whose bank has the most copies
still to go over all expanders. If that leaves an expander with ready copies but no free
bank, we search for augmenting paths among the expanders loading in this cycle, so that
the number of expanders issuing is as large as the banks allow. Only if no assignment
exists does an expander take a copy into a bank that is already taken, and the crossbar
then stalls in the schedule just as it will in the hardware. The order in which each
expander takes its copies is its list order.

The matching matters in the hardest case, where the last source slot of several ports
fans out to every port. All those copies become ready in the same cycle, and the
augmenting step keeps the eight expanders on eight different banks in every cycle
instead of leaving the last ones to collide. One port's last slot fanning out to all
eight ports always gives eight different banks, because the destination ports differ.

Some collisions cannot be ordered away. In the wide-egress test case, ports 1 and 2 each
have a single copy per slot and both write bank 0, 1, 2 or 3 of port 0 for the same
source slot, so the step stalls once per slot at zero skew.


Program file
------------

The program file is ASCII text. ``#`` starts a comment that runs to the end of the line,
and tokens are separated by blanks. Counts and indices are decimal and copy words are
hexadecimal without a prefix, five digits as written.

::

    nxprog 1
    phases 2
    phase 0 length 128 gap 0
    phase 1 length 8 gap 120
    list 0 0 3
    21509 3fc78 1fd78
    list 0 1 0
    ...
    end

There is one ``phase`` line per phase in order, and one ``list`` block for every expander
and phase (8 x P blocks, each with its expander, phase and word count, the count may be
0). The compiler writes the blocks by expander and then phase, eight words to a line, and
the reader accepts them in any order and spread over any number of lines. The copy word
and its parity are those of the specification's Program section. The compiler adds one
comment line with the core clock and skew window it was run with.


Memory images
-------------

Next to the program file the compiler writes images for ``$readmemh``. Their names are
the program file's name without a final ``.nxprog``, followed by the suffixes below, so
``build/exchange.nxprog`` gives ``build/exchange.e0.mem`` to ``build/exchange.e7.mem`` and
``build/exchange.len.mem``. Each file has one word per line and no address markers or
comments.

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 54

   * - File
     - Words
     - Digits
     - Content
   * - ``<stem>.e<k>.mem``
     - 12,288
     - 5
     - program memory of expander k, word half x 6144 + phase x 384 + index, half 0
       filled and half 1 zero, zero beyond each list's count
   * - ``<stem>.len.mem``
     - 145
     - 3
     - words 0 to 127 list length of expander e in phase k at e x 16 + k, words 128 to
       143 frame length of phase k at 128 + k, word 144 P

Words of phases P to 15 are zero in both files, including their frame length, so a
testbench that loads all 16 entries must skip them. The expander image is in the logical
order {half, phase, index}. The placement of a word in the twelve block RAMs follows from
the index as given in the specification's Program memory section.


Reader for scripts
------------------

``tools/nxc/program.py`` reads and writes program files for other scripts.

::

    import sys
    sys.path.insert(0, "tools")
    from nxc import program

    exchange = program.load("build/exchange.nxprog")
    for phase in range(exchange.phases):
        length, gap = exchange.lengths[phase], exchange.gaps[phase]
        for expander in range(8):
            for word in exchange.lists[expander][phase]:
                parity, source, port, slot = program.decode(word)

``load`` raises ``program.ProgramError`` with the file and line on any format error. It
does not judge the content, so words with bad parity load as they are.
``program.encode(source, port, slot)`` builds a word with its parity, and
``program.parity_ok``, ``program.bank_of`` and ``Program.save`` and ``Program.save_mem``
cover the rest.


Cycle model
-----------

The model follows every copy of every expander, cycle by cycle, through several emulated
cycles of back-to-back frames. All times are in core cycles. A port word lasts
w = 32 ns x f(core), which is exactly 3 cycles at 93.75 MHz. Times that fall between
cycles are rounded up.

Frame N of a port starts at t0(N) plus the port's lag. Frame N+1 starts (L(N) + 3) words
after frame N, plus its phase's gap in words. Slot s of a frame is complete on the link
at t0 + (3 + s) w, H1 at t0 + 2w, and both become available in the core A cycles later.

An expander takes a step at its start, which comes H cycles after its frame's H1 is
available, or one cycle after its done for the previous step, or two cycles after its
region has been cleared, whichever is latest. Done comes two cycles after the last grant
of the step, two cycles before the last write, or two cycles after start for an empty list.
A copy can become a crossbar request E cycles after its source slot is available, S cycles
after start, and one cycle after its predecessor was granted, and it is only loaded in a
cycle that follows a cycle without a stall.

The crossbar sees the held requests. For every bank the lowest-numbered expander wins.
If any bank has two or more requests, the cycle is a stall. The winners are written and
leave, the losers keep their requests and nobody loads. Without a stall every request is
written. A granted copy is written W cycles after its grant.

Every latency of the model is a field of ``Timing`` in ``tools/nxc/model.py``, and nothing
else in the compiler holds one. A change of the copy engine's pipeline is therefore one
line there. The copy path figures were read off the top-level testbench with the tail
monitor (see Copy tail in the testbench), and they agree with the copy engine timing that
the copy engine unit testbench checks (E + W = 8 from arrival to write, S + W = 10 from
start to the first write).

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Parameter
     - Value
     - Where it comes from
   * - Arrival, slot complete to available (A)
     - 4
     - Gray-code crossing of the write pointer and the registered count. It only places
       the time line against the link, because every other figure counts from
       availability.
   * - Request pipeline, available to request (E)
     - 4
     - expander progress register, issue readiness register with the arrival check,
       offer register with the ingress read, request row
   * - Header to start (H)
     - 5
     - from the cycle in which H1 is available in the core, which is also the cycle of the
       tracker's header edge: record push, comparison, registered pop, attach and
       registered start. Slot 0 is available 3 cycles after H1, so a start comes 2 cycles
       after slot 0.
   * - First step after an acquisition, start later than H
     - 30
     - ``acquire_start_cycles``, the start-up bound of the specification (Expectation
       and acquisition). Every port's step 0 of the model starts this much later.
   * - First step after an acquisition, spread of the start delays (S)
     - 12
     - the skew window, because the sequencer starts every waiting port on one cycle
       (specification, Expectation and acquisition). ``acquire_spread_cycles`` replaces
       it. See Start-up spread.
   * - Start to first request (S)
     - 6
     - list read through the program RAM (addressed in the cycle of start), its landing
       register, the merged word register and the queue
   * - Grant to egress write (W)
     - 4
     - grant register, side copy, grant copy at the bank, write stage register
   * - Last grant to done
     - 2
     - request row empty, then done. The last copy is still written two cycles later
       (``done_cycles``)
   * - Start to done, empty list
     - 2
     - ``empty_done_cycles``
   * - Done to next start
     - 1
     - registered start
   * - Emulated cycles modelled
     - 3
     - 3P steps from an idle start, more at some clocks (see Checks)
   * - Tail budget
     - 61
     - 651 ns at the core clock, up to the last write, which comes a cycle later than in
       release 1.0 while the ready toggle does not (Specification, The -7 build)
   * - Skew window
     - 12
     - 128 ns at the core clock

For a full frame at 93.75 MHz that starts at cycle 0, slot 0 is available at cycle 13 and
slot 127 at cycle 394. H1 is available at 10, so the earliest start is 15 and the first
request can be presented at 21. A single copy from slot 127 is requested at 398 and
written at 402.

A backlogged expander spends 8 cycles between its last grant of one step and its first
grant of the next (done after 2, start after 1 more, first request 6 after start). This
is the step hand-over, and it counts against the per-port copy limit below. The copy
engine unit testbench measures it in its hand-over test, with one expander running six
back-to-back steps of 1 to 100 copies, every source slot arrived and each start in the
cycle after done. At commit 6b561de it sees 8 cycles without a write between every pair
of steps, and 10 with the copy engine of commit caf2908.

Region clear
~~~~~~~~~~~~

The sequencer clears a step's egress region before any expander may start the step, and
the model follows that chain. It uses the fields below, counted in core cycles.

.. list-table::
   :header-rows: 1
   :widths: 48 10 42

   * - Event
     - Cycles
     - Field
   * - Latest frame end of the step to its publication (window and vote)
     - 26
     - ``publish_end_cycles``
   * - Last done of the step to its publication
     - 2
     - ``publish_done_cycles``
   * - Publication plus the egress frame 3(L + 3) to the region's release
     - 7
     - ``release_cycles``
   * - Release to the clear request
     - 1
     - ``clear_free_cycles``
   * - First start of the step before to the clear request
     - 3
     - ``clear_create_cycles``
   * - End of the clear before to the clear request
     - 2
     - ``clear_chain_cycles``
   * - Clear request to its end, beyond ceil(L / 4) rows
     - 2
     - ``clear_busy_cycles``
   * - End of the clear to the earliest start
     - 2
     - ``clear_start_cycles``

Publication also keeps the ready spacing, 3(L + 3) cycles of the previous step after the
previous publication. A frame end is available one word after the frame's last slot.

The clear of step n can begin once step n - 4 has been sent and released, once the clear
of step n - 1 has ended, and once some expander has started step n - 1, because only then
does the sequencer make the context of step n. The -8 figures were read in the full-rate
run of the top-level testbench and in the RTL of the step sequencer and the region clear.
That run shows the release 6 cycles after publication plus 393, and one cycle more is
allowed for the framers' word-boundary wait. It shows the clear of a region 3 cycles after
the first start of the step before, and 38 cycles from clear request to end at L = 128
(32 rows, 2 cycles and 4 lost to crossbar writes).

The model keeps every expander's start bound in the expander's own time, so that the
collision search above stays valid. Each expander takes its own start of step n - 1 in
place of the first one, and its own bound of the previous clear, which can only be later.
The release assumes that every step before used its whole tail budget and that the
latest frame lagged by the whole skew window. Crossbar writes take precedence in a bank,
and every copy of steps n - 3 to n - 1 into the busiest bank counts as a lost clear cycle.
The result is an upper bound on the wait. We compared it with a cycle-by-cycle model that
shares one clear chain among all expanders (the model of commit 9bc98ef) on 40 random
programs of one to three phases. The worst tails were equal in 36, and higher in the 4
that run frames of 4 slots or fewer back to back.

The wait matters when frames are short and when a full frame follows a very short one.
For example, a step of L = 128 that follows a step of L = 1 cannot start until about 40
cycles after the short step started, because its clear of 32 rows begins only then, while
its H1 arrives 12 cycles after the short one. We ran such a program once through the
top-level testbench at commit 22d7a59, outside the committed scenarios (two phases, L = 1
with one copy per port and L = 128 with one copy per slot, no faults). Every full step
started 32 or 33 cycles after its header edge instead of 5. Its clear was requested 3
cycles after the first start of the short step, ended 35 cycles later (32 rows, 2 cycles
and 1 lost to a crossbar write) and the starts followed 2 cycles after that. The tail
check passed on all 32 compared steps with the model's last write equal to the measured
one, and the largest tail was 9 cycles, in the short steps.

Copy tail in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~

The copy tail of a step is the core cycle in which the egress write enable of the step's
last copy is asserted, less the core cycle in which the frame tracker's arrival count first
includes the last slot of the step's latest frame, or 0 if the difference is negative. In
the RTL the first is the crossbar's write stage register (``egress_wr_en`` with the copy
flag, bit 35 of the write data) for the step's region, and the second is ``arrived`` of
``frame_tracker``. In the model these are the grant plus W, and the availability of the
last slot plus the lag of the latest port. Both count only copies of expanders that take
part in the step.

The top-level testbench checks this in ``full_rate``, ``collisions``, ``skew_collide`` and
the collision, backlog and short-frame scenarios (``collide_program``, ``collide_dense``,
``backlog_handover``, ``backlog_start``, ``l1_full_rate`` and ``l2_full_rate``). The tail
monitor (``tb/tail_monitor.sv``) logs, for every retired step and port, the header, first
slot, last slot and frame end availability, the start and done, the number of copies
written, the cycles of the first and the last one, the arrival count at the start, the
program half and the stall cycles before the first write, and for the step whether it was
published, whether it was the acquisition step, and its published valid mask. After the
simulation ``tb/check_tail.py`` takes every published, timely step in which all eight ports expand,
sets each port's lag to its last slot availability less the earliest one, runs the cycle
model of the same program at that lag vector and compares the measured tail with the
largest tail that the model gives for that phase. It compares the last write itself as
well, before the clamp to 0, so that a step whose copies all end before its last slot
arrives still tests the model. For every port it also compares ``done`` less the last
write with the model's last grant to done less W, -2 cycles, or ``done`` less ``start``
with the model's 2 cycles for an empty list. A step whose tail, last write or ``done`` is later
than the model's fails the scenario, as do fewer than 10 compared steps, a copy count that
differs from the program, or a line that cannot be parsed.

At commit d03d778 (``python3 tb/run_tb.py all --sim verilator --jobs 3 --build DIR``)
the model's last write equals the measured one in every compared step but one, and
``done`` follows exactly as modelled on every port.

.. list-table::
   :header-rows: 1
   :widths: 20 14 26 14 14 12

   * - Scenario
     - Steps compared
     - Measured skew (core cycles)
     - Largest tail
     - Model less measured
     - Done after
   * - ``full_rate``
     - 37
     - ports 1 and 3 one cycle late
     - 7
     - 0 in every step
     - last write - 1 (296 port steps)
   * - ``collisions``
     - 27
     - none
     - 0
     - 0 in every step
     - last write - 1 (216 port steps)
   * - ``skew_collide``
     - 27
     - port 1 one cycle late
     - 0
     - 0 in 26 steps, 4 in one
     - last write - 1 (54 port steps), start + 2 (162, empty lists)

In each scenario the first retired step is skipped, because it was not published. Every
expander started 5 cycles after its header edge in every compared step except those of
the first step after an acquisition, whose records wait in the frame trackers (62 or 63
cycles). The check fails when a latency of the model is one cycle short. The rows below
were tried on the logs of commit 52e3c15 without committing the change, except the last
grant to done, which was tried on the logs above.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Model one cycle short
     - Result
   * - E = 3
     - every step of ``full_rate`` fails (tail 7 cycles against the model's 6) and every
       step of ``collisions`` on its last write. ``skew_collide`` passes, because its last
       writes follow from the start.
   * - W = 2
     - every step of all three scenarios fails
   * - H = 4 or S = 5
     - every step of ``skew_collide`` fails by one cycle, the other two pass
   * - last grant to done 1
     - every port with copies fails in all three scenarios (296, 216 and 54 port steps,
       done 1 cycle before the last write, model 2 cycles before)
   * - empty list done 1
     - the 162 empty-list ports of ``skew_collide`` fail

The model before the crossbar pipeline (E = 3, W = 1, done 2) fails every step of the same
logs by 3 cycles, by 2 in ``skew_collide``. A = 3 changes nothing here, because every
figure counts from availability. The hand-over from done to the next start is not seen in
these scenarios, because no expander falls a step behind.

The first step after an acquisition starts later than H, because its records wait in the
frame trackers for the vote (see the specification, Expectation and acquisition). At
release 1.0 the delay was about 50 cycles at L = 128. The sequencer now clears that step's
region ahead, which leaves 20 to 25 cycles at every L, and the specification bounds it by
30. The bound also holds after a core reset at short frames, because the acquisition
step's own region is not cleared and the clear ahead starts at once, and after a
reacquisition with an expectation in force, whose first expanding start comes as in a
running step. The model starts its step 0 of every port that much later (``acquire_start_cycles``),
so a program whose lists carry the delay into later steps is judged with it, and those
later steps are compared with a model that carries it as well. The tail monitor marks the
retire of the acquisition step (``acquire 1`` on the retire line, from the sequencer's
``acquire_now``), and the check takes the step retired next as the first after an
acquisition. A step that the egress wait withholds is unpublished as well, but the step
after it is a running step and is judged as one. For the first step the check runs the
model with step 0 of each port started as much later than H as measured (``first_delays``
of ``Crossbar``, which replaces the bound), and compares the step with the model's step 0
alone. Every other step is compared with the model's worst step of its phase, the delayed
step 0 included.

Including step 0 makes the comparison looser for scenarios whose later steps are faster
than their first. In ``full_rate`` the last write of step 0 follows from the last slot,
so the model still equals the measured last write in every step. In ``backlog_start``,
``l1_full_rate`` and ``l2_full_rate`` the model is 8, 8 to 13 and 13 to 20 cycles later
than the measured last write (commit 51d418a). With ``acquire_start_cycles`` at 0 or 20
the same logs fail the check, on 21, 2,047 and 2,037 steps at 0 and on 21 and 2,045 steps
of the first two at 20, and at 24 they pass.
A first step in a phase other than 0 is skipped and counted.

For the first step after an acquisition the check also takes the spread of the start
delays, the largest less the smallest, over the ports that expand the step. It must not
exceed S (``--acquire-spread-cycles``, the skew window by default). A port that does not
expand the step starts it only to skip it when it closes, so neither the bound nor the
spread applies to it. The step is then compared with two models, and the last write must
be no later than either. One starts step 0 with the measured delays moved up together
until the latest is at the bound, so that every port starts at least as late as measured
and in the measured order, which the compiler covers with its common start. The other
starts it exactly as measured. The model with every port at the bound is printed beside
them but not compared, because it leaves the spread out. A later step may be as late as
the later steps of the first model, because a list without slack carries the spread on.

The link receive path gained a fabric register on each nibble, so the end toggle now
comes 47.2 ns after the last CRC bit instead of 39.2 ns. This moves every availability
by the same link cycle and so needs no change of the model, whose times all count from
availability (A only places them against the link). It does move the phase of the
crossing, and port 1 of ``skew_collide`` is now measured 2 cycles late instead of 1. With
that lag the running-step model gave a last write one cycle earlier than the first step's
(-184 against -183 cycles from the last slot). The earlier match in that step (4 cycles
early at d03d778) was chance, because the model had been given the wrong start.

At commit 3e2bf74 (``python3 tb/run_tb.py backlog_handover skew_collide full_rate
collisions collide_program --sim verilator --jobs 5``) all five scenarios pass the tail
check, and the model's last write equals the measured one in every compared step,
including the first after the acquisition.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - Scenario
     - Steps compared
     - First step, start delays beyond H (cycles)
     - First step, last write and model
   * - ``full_rate``
     - 37
     - 48 to 50
     - 7 and 7
   * - ``collisions``
     - 27
     - 50
     - -186 and -186
   * - ``skew_collide``
     - 27
     - 48 and 50
     - -183 and -183
   * - ``collide_program``
     - 26
     - none compared (first step not every port expanding)
     -
   * - ``backlog_handover``
     - 151
     - 24 to 26
     - 6 and 6

``backlog_handover`` runs expanders 0 and 5 at L = 32 with 97 copies each, the limit
3(L + 3) - 8 with no stall headroom, written by ``tests/cases/bench/make_load_cases.py``.
At L = 128 the list memory caps the limit at 384 copies, one below the formula, and the
spare cycle lets the expander start every step at its header plus H, so no hand-over was
ever back to back. At L = 32 the list needs the whole step. Each expander then starts one
cycle after its ``done`` in every step, and the run shows 116 back-to-back hand-overs on
each of the two ports, all of 9 cycles from write to write, with the tail at 12 cycles
and no growth over 151 steps.

With one copy over the limit (98 copies, written with ``--backlog-extra 1`` and the
at-limit guard of ``tb/run_tb.py`` lifted by hand for one run, not committed) the tail
grew by one cycle per step from 15 to 68 cycles, and every step from retire 91 on was
late. The model comparison (53 steps later than the model), the growth rule (21 cycles),
the hand-over count (60 per port of 100 needed) and the testbench's own checks all
failed.

Three more rules look at the run as a whole.

* The tail must not grow over the run. For every program half, phase and lag vector with
  three or more compared steps, the lowest last write (from the last slot, before the
  clamp) of the last third of those steps may exceed the highest of the first third by
  one cycle at most. A list just over the per-port limit fails here long before its
  steps reach the deadline, while each step is still within the model's bound.
* In a published late step, a port may be valid only if its expander wrote its whole
  list.
* Where an expander started a step within one cycle of its ``done`` for the step before,
  the first source slot had already arrived and no stall came before the first write, the
  first write must follow the last write of the step before within 9 cycles, the
  hand-over of 8 cycles without a write plus one. ``done`` now comes two cycles before
  the last write, which does not matter here, because the monitor files every write under
  the region in its address and the rule measures from write to write.

A scenario can also require a number of late steps (``--late-steps``) or of such
hand-overs on every port that has any (``--handovers``). When a scenario loads two
programs, the first is taken as the program of half 1 and the second as that of half 0,
because the testbench loads the first into the shadow half and swaps, and every step is
compared with the program of the half its expanders started. ``tests/test_check_tail.py``
runs the three rules on small made-up cases, and each fails on a bad one.

Checks
~~~~~~

The tail of a step is the cycle in which its last copy is written, less the cycle in
which the last slot of the latest frame of the step becomes available (0 if the copies
are done earlier). It must not exceed the tail budget in any modelled step at any lag
vector of the sweep. A step with no copies has no tail.

The backlog of an expander in a step is its last grant less the availability of the last
slot of its own frame. If it is larger in the last modelled emulated cycle than in the
cycle before, for any phase and port, the program is rejected, because the expander
falls further behind with every cycle. With three cycles the first one starts idle and
the other two both carry work over, so a program that only needs one cycle to settle is
not flagged. The start-up delay of step 0 moves the collisions of the next cycle as
well, so the model runs one cycle more while ``acquire_start_cycles`` is not 0. Without
it ``collide_dense``, whose lists leave no spare cycle, was refused for a backlog that
grew from the second to the third cycle at one port's lag of 1. With four cycles it is
accepted, and at commit b0f144c its worst tail with every port's step 0 at the bound is
43 cycles (13 without the delay). The start-up runs below raise it further.

When a port word is not a whole number of core cycles, the frames of a phase land on a
different fraction of a cycle from one emulated cycle to the next, and the rounding alone
would move the backlog. The model then compares the last cycle with the one m cycles
earlier, where m is the number of emulated cycles after which the frames land on the same
fraction again, and models m + 2 cycles. At 75 MHz a word is 2.4 cycles and a cycle of
full frames gives m = 5. If m would exceed 8, the model compares with the cycle before and
allows one cycle of difference.

The stall headroom H(k) of phase k is the largest number of stall cycles that fall within
one frame time, floor((L + 3) w) cycles from the start of the step's earliest frame, over
every step of the phase and every lag vector. Every list of phase k must hold no more
than min(384, floor((L + 3) w) - 8 - H(k)) copies, where 8 is the step hand-over.

``check`` also rejects a program whose gaps do not follow from its lengths, whose copy
words have bad parity, whose copies fall outside the frame length, or which writes a
destination slot twice in a phase. Each message names the phase and port.

Per-port copy limit
~~~~~~~~~~~~~~~~~~~

The list rule of Checks is the per-port limit that the specification derives at
93.75 MHz and tables for the usual frame lengths (Per-port copy limit). An expander that
is a whole step behind loses the 8 cycles of the hand-over in every step, and the stall
headroom H(k) comes on top. The start-up delay after an acquisition leaves the limits as
they are. A list at the limit carries the delay of its first step into every later step,
but its tail stays inside the budget, as the specification's tails for one port alone at
the limit show.

The compiler tests check the limits through ``nxc check`` with one port alone, its
copies in source order. A full list of 384 copies at L = 128 is accepted, and at L = 32,
16 and 1 the limit is accepted and one copy more is refused on the limit. The backlog
check refuses each of those lists on its own as well, so the cycle model and the
arithmetic agree. With the earlier hand-over of 10 cycles (``done_cycles`` = 4) the same
tests refuse the full list and every limit, and with 7 cycles (``start_cycles`` = 0) they
accept one copy more than each limit at L = 1, 2, 16 and 32 (commit b0f144c, each tried
without committing it). The 7 cycles no longer come from ``done_cycles`` = 1, because with
W = 4 that would publish a step before its last write, and the model refuses such a
timing.

In steady traffic the region clear does not lower the limit either. A step starts 2 cycles
after its slot 0 is available. Its region was released once the step four before it had
been published and sent, and the clear then needs ceil(L / 4) + 7 cycles from the first
start of the step before, plus the crossbar writes it yields to. Both are done in time
unless frames are very short. With one copy per slot on every port and frames back to
back (each slot to the same slot of the next port), ``model.check`` at commit b0f144c, with
``acquire_start_cycles`` at 0 so that only running steps count, shows a wait only at L of
2 or less. The worst tails over the sweep are 12 and 10 cycles at L = 1 and 2, against 8
at every other length tried (3, 4, 5, 8, 16, 32 and 128). After a much shorter
step the wait can be long, as in the example above. The model counts it in the tails and
the backlog it checks, so a list that fits the arithmetic can still be refused there.

Sweep of port skews
~~~~~~~~~~~~~~~~~~~

A port's lag runs from 0 to the skew window in whole core cycles, 0 to 12 by default. An
exhaustive sweep would be 13^8 vectors, so we run a fixed set. Vectors that differ only
by a common lag shift the whole step in time and are merged, and every vector is stored
with its smallest lag at 0.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Family
     - Vectors
     - Other ports
   * - all ports aligned
     - 1
     -
   * - one port lagging by 1 to 12
     - 96
     - at 0
   * - every pair of ports, each lagging by 1 to 12
     - 4,032
     - at 0
   * - ports 0 to 3 lagging by 1 to 12, then ports 4 to 7
     - 24
     - at 0
   * - random lags 0 to 12 on every port, seed 1
     - 256
     -

That is 4,409 distinct vectors with the defaults. The pair family holds every relative
lag of every pair at every offset from the other six ports. The side family follows the
two link sides. The random family touches vectors in which three or more ports are apart,
which the fixed families never reach. A window of 43 ns gives 4 cycles and 743 vectors.

The sweep does not cover lags that are not whole core cycles, because the crossing of the
write pointer can land either side of a clock edge. It does not cover lag vectors with
three or more ports apart beyond the random sample, lags that change from step to step,
or frames that end outside the window, which the sequencer drops. A family is added as
one more generator in ``tools/nxc/skew.py``.

Start-up spread
~~~~~~~~~~~~~~~

With every port's step 0 started exactly ``acquire_start_cycles`` late, the model delays
each port from its own header, so a port that lags by 2 cycles also starts 2 cycles
later. The sequencer does the opposite. It starts every waiting port on one cycle, so
the port whose frame came first has the longest delay, and the delays spread over up to
S = 12 cycles. The two patterns queue different copies at the start and meet on different
banks. In ``collide_dense`` at the lags measured at commit 1a88514 (0, 2, 1, 2, 1, 0, 1, 1)
the model of commit b0f144c gives a first-step tail of 11 cycles with equal delays at the
bound and 39 with the common start at the bound (30, 28, 29, 28, 29, 30, 29, 29). The
hardware of 1a88514, whose write pipeline was still 3 cycles, wrote its last copy 31
cycles after the last slot, where the model of that commit gave 10 and 38. A model with
equal starts can therefore promise a first step that the hardware does not keep.

The sweep therefore runs step 0 with other start delays as well, each delay between
30 - S and 30. A common start at the bound, with delays 30 less each port's lag, is the
sequencer's own order, and it runs at every lag vector. The corners of the range run at
zero lag and at single-port lags.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Start delays of step 0
     - Lag vectors
     - Runs, defaults
   * - 30 on every port
     - the whole sweep
     - 4,409
   * - common start, 30 less the port's lag
     - the whole sweep, less the aligned vector
     - 4,408
   * - 18 on every port, one port at 18 and the others at 30, one port at 30 and the
       others at 18
     - aligned and one port lagging by 1 to 12
     - 1,641 (17 x 97, less 8 that are common starts)

The corners do not run with a side or a pair of ports late, because they then start ports
with the same header edge up to 12 cycles apart, which the sequencer never does. With the
side family added (tried at commit b0f144c without committing it) they refuse
``collide_dense`` with a first-step tail of 92 cycles (ports 4 to 7 lagging by 12, port 1
alone at 18), while the hardware of 1a88514 wrote that step 31 cycles after its last slot.
The phase's worst tail includes every run, and the budget applies to it as before. Stall
headroom and backlog growth are taken from the runs with equal delays only, because they
describe steady traffic. The report gives the first step's worst tail, lags and start
delays.

At commit b0f144c ``collide_dense`` is accepted with a first-step tail of 56 cycles, from
port 1 lagging by 6 and started 30 cycles late, with every other port at 18. A program can
exceed the budget only through the spread. Ports 0 and 1 each hold 384 copies of slot 0,
so each runs from its start, and the banks follow the sequence 0, 0, 1, 1, 2, 2 and so on,
port 1 twenty copies ahead of port 0. Started 20 cycles apart they meet on every copy, and
within 12 cycles of each other on none. With equal starts it is accepted with a worst tail
of 44 cycles, and with the corners it is refused with a first-step tail of 408 cycles
(port 1 lagging by 8 and started 30 cycles late, port 0 at 18). No program was found that
the common start alone refuses.

The start-up runs more than double the work of the sweep. At commit 4e868ee the whole
pytest suite took 112 s against 78 s at f0cc690, and ``nxc compile`` of ``collide_dense``
on three workers 16.5 s against 5.6 s, one after the other on a shared machine.

Speed
~~~~~

Without collisions every expander runs on its own, so the model first computes each
expander's free-running schedule and, for each pair of ports, the lag differences at
which two of their requests would meet on a bank. For a given lag vector it then jumps
from one such meeting to the next and runs the crossbar cycle by cycle only until every
expander is back on its free-running schedule. Vectors with no meeting are not simulated
at all. This gives exactly the cycle-by-cycle result. The plain cycle-by-cycle model is
kept next to it for comparison, and it agreed on every vector tried, on random programs
of one to three phases and on the test cases. It runs on a sample of the sweep::

    PYTHONPATH=tools python3 -m nxc.reference build/exchange.nxprog --vectors 200

and exits 1 if the two models differ on any vector. Small programs run
in one process, and larger ones split the vectors over forked workers. The table gives
wall-clock times of ``compile`` on the test cases at commit af1db9a, taken on a machine
shared with other jobs (load average about 35 on 15 cores), so they are slower than on an
idle one. Under the same load the model of commit bc3481d, before the region clear, took
4.9 s and 18.6 s in one process on the two multi-phase cases. A start that is held off
free running keeps the model cycle by cycle until the expander's next step has started,
which is most of the difference.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Test case
     - P
     - One process
     - Eight workers
   * - balanced, 1,024 copies
     - 1
     - 6.0 s
     - 2.9 s
   * - last slot to every port
     - 1
     - 1.1 s
     - 1.0 s
   * - multi-phase
     - 4
     - 6.2 s
     - 3.0 s
   * - multi-phase
     - 16
     - 36.6 s
     - 18.3 s

Four full phases of 1,000 copies each with random destinations, where nearly every
vector collides somewhere, took about 55 s in one process and 9 s on eight workers before
the region clear was modelled, and were not timed again.


Report
------

``--json`` prints one object.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Content
   * - ``accepted``
     - true if the program passed every check
   * - ``messages``
     - one string per rejection or error, naming phase and port
   * - ``phases``
     - one entry per phase, with the fields below
   * - ``phase``, ``length``, ``gap``
     - phase number, L and gap
   * - ``list_lengths``
     - copies of each of the eight expanders
   * - ``worst_tail_cycles``
     - the largest tail over all modelled steps of the phase and all vectors
   * - ``worst_skew``
     - the lag of each port, in core cycles, of the first vector that gave that tail
   * - ``backlog_growth``
     - true if some port's backlog grew from one emulated cycle to the next
   * - ``first_step``
     - the worst tail of the first step after an acquisition, over every run of the sweep,
       as ``worst_tail_cycles``, with its ``worst_skew`` and the ``start_delays`` of each
       port beyond H

On bad input ``phases`` is empty and ``messages`` holds the error. A program rejected by
its format checks is not run through the model, and its tails and skews are 0.


Limits
------

The model leaves out the link partner's own word alignment. Its region clear is an upper
bound, as described above, so it can refuse a program of very short frames that the
hardware would carry. In the run above its start bound for the full steps lay well after
the measured starts, because it counted 34 lost clear cycles where the hardware lost 1,
and the tails still agreed only because those copies waited for their slots anyway. Of
the committed scenarios that the tail monitor checks, only ``l1_full_rate`` and
``l2_full_rate`` run frames short enough for a start to wait for a clear, and in both the
model's last write is later than the measured one (8 to 13 and 13 to 20 cycles at commit
51d418a).

Both parts run one RTL, whose registered stall behaves cycle for cycle as the
combinational stall that the model follows (specification, Expanders and crossbar), so
the model judges a program for the -7 and the -8 build alike.
