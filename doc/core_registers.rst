Core registers
==============

The core range (0x1000 to 0x1FFF) is served by the core clock domain. The offsets below
are 12-bit word offsets within that range, so STATUS is host address 0x1001, the frame
counter of port 3 is 0x110C and its count error counter is 0x1183. The core registers
the request with its address and data first, because they come from the crossing at the
host bridge across the die. It takes one access per rising request, decodes the address
in the cycle after the request, selects the word in the cycle after that and raises its
acknowledge on the fourth core cycle after the request, with read data and the error flag
valid in that cycle. A write takes effect in the cycle after the request. The acknowledge stays up
while the request does and falls one cycle after it. No access is taken while the core is in reset, so the
bridge times out instead.

An unmapped offset, or a write to a register without writable bits, is acknowledged with
the error flag set and changes nothing. A write to a register that has writable bits
ignores the other bits. The counters are cleared by a core reset and wrap around.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - CONTROL
     - read, write
     - write 1 to bit 0 to request a program swap (no effect while one is pending). Bit 0
       reads as swap pending.
   * - 0x001
     - STATUS
     - read, write 1 to clear
     - see below
   * - 0x002
     - EXPECTED
     - read
     - expected cycle (bits 23:0) and phase (bits 27:24) of the oldest step not yet
       published
   * - 0x003
     - LAST_STEP
     - read
     - header of the last published step: valid mask (7:0), send mask (15:8), L (23:16),
       late (24), parity error (25), phase (31:28)
   * - 0x004
     - LAST_CYCLE
     - read
     - cycle number of the last published step (23:0)
   * - 0x010
     - STEPS
     - read
     - steps published, 32 bits
   * - 0x011
     - LATE_STEPS
     - read
     - steps published with late set and steps withheld by the egress wait
       (Specification, Egress wait), 32 bits
   * - 0x012
     - PARITY_STEPS
     - read
     - steps published with the parity error flag, 32 bits
   * - 0x013
     - STALL_CYCLES
     - read
     - core cycles in which the crossbar stalled on a bank collision, 32 bits
   * - 0x100 + 4p
     - FRAMES(p)
     - read
     - frames of port p attached to a step, 16 bits
   * - 0x101 + 4p
     - CRC_ERRORS(p)
     - read
     - frames of port p that ended with a bad CRC or were aborted by a link drop, as seen
       by the core, 16 bits
   * - 0x102 + 4p
     - FLUSHES(p)
     - read
     - times port p went from live to flushed, 16 bits. A flushed port is live from its
       phase-0 expander's start, so one whose phase-0 frame has the expected header but
       then fails its CRC or ends after the skew window may count one flush.
   * - 0x103 + 4p
     - DROPS(p)
     - read
     - steps that port p left without a frame, or in which its frame had not ended when
       the skew window closed or ended early (Specification, Frame association),
       16 bits. Steps in which the port's link is down are not counted, and the step
       that is open when the link drops may count one.
   * - 0x180 + p
     - COUNT_ERRORS(p)
     - read
     - emulated cycles of port p whose frame count was wrong (Specification, Frame count
       per cycle), 16 bits

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Meaning
   * - 0
     - active program half
   * - 1
     - swap pending
   * - 2
     - a core reset cancelled a pending swap. Sticky, cleared by writing 1.
   * - 3
     - acquired: the sequencer has an expectation of cycle and phase
   * - 15:8
     - live ports, one bit per port
   * - 23:16
     - receive link up, as seen in the core
   * - 31:24
     - framers active, as seen in the core

The active half changes 9 core cycles before swap pending falls, so a host that polls
STATUS never sees pending low with the old half. The active half is cleared only by the
board reset.

Swap and core reset
-------------------

A swap request names the newest context already made if it is a phase-0 step that no
expander has started, and otherwise the next phase-0 step whose context is made (any
step while the sequencer has no expectation). The swap is acknowledged once
every expander has started that step, or is idle with every earlier step finished. With
no traffic at all, a request made before acquisition therefore completes at once, and one
made after acquisition waits for traffic to reach a cycle boundary.

A core reset clears the counters, the live mask and the expectation, and sets bit 2 of
STATUS if a swap was pending and not yet acknowledged. The active half and the last
published step header are kept.
