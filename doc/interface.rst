Interface
=========

The image is seen from outside through eight link ports, the host FIFO and a few board
pins. This document gives what each of them accepts and shows, with the outcome wherever
two requests can meet. Formats and the derivations behind the numbers are in the
Specification, and pin sites in the Pin plan.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - Pin
     - Direction
     - Standard
     - Function
   * - ``rx_lane[15:0]``
     - in
     - LVDS25
     - receive lanes, lane i of port p is index 2p + i
   * - ``tx_lane[15:0]``
     - out
     - LVDS25
     - transmit lanes, same numbering
   * - ``refclk``
     - in
     - LVDS25
     - 125 MHz backplane reference
   * - ``osc_clk``
     - in
     - LVCMOS33
     - 25 MHz local oscillator
   * - ``host_clk``
     - in
     - LVCMOS33
     - 60 MHz clock from the FIFO device
   * - ``host_data[7:0]``
     - in/out
     - LVCMOS33
     - FIFO data
   * - ``host_rxf_n``
     - in
     - LVCMOS33
     - FIFO has a byte for the image
   * - ``host_txe_n``
     - in
     - LVCMOS33
     - FIFO can take a byte
   * - ``host_rd_n``, ``host_oe_n``
     - out
     - LVCMOS33
     - read strobe and data bus turnaround
   * - ``host_wr_n``
     - out
     - LVCMOS33
     - write strobe
   * - ``host_siwu_n``
     - out
     - LVCMOS33
     - send immediate
   * - ``board_reset_n``
     - in
     - LVCMOS33
     - board reset, active low
   * - ``led[0]``
     - out
     - LVCMOS33
     - clocks running (PLL locked, core clock in range)
   * - ``led[1]``
     - out
     - LVCMOS33
     - at least one port link up

Ports 0 to 3 are on the left edge and ports 4 to 7 on the right edge.


Link ports
----------

Lane words
~~~~~~~~~~

Each lane carries 16-bit lane words, most significant bit first, and a port word is lane 0
(bits 31:16) and lane 1 (bits 15:0) sent side by side. Outside frames a transmitter sends
one of two fill words, the same on both lanes, and changes from one to the other only at a
port word boundary.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Word
     - Value
     - Meaning
   * - IDLE
     - 0xB5C6
     - the sender's receiver is word aligned, and no frame is due or frames are held back
   * - TRAIN
     - 0xE8AA
     - the sender's receiver is not word aligned, so the other end must send no frame
   * - SYNC
     - 0x3C
     - bits 15:8 of the H0 half on each lane, which starts every frame

Each of IDLE and TRAIN has 16 distinct rotations, no rotation of one is a rotation of the
other, and no rotation of either has 0x3C in its upper byte. So a receiver finds one word
boundary on either word and never takes a fill word for an H0. IDLE has 10 transitions per
word and TRAIN 12, and neither has a run longer than 3 bits. Any rotation of IDLE differs
from any rotation of TRAIN in at least 7 bits. ``tests/test_link_words.py`` checks these
properties on the values in the RTL package.

What a partner sends
~~~~~~~~~~~~~~~~~~~~

A partner is an emulator board, and it must keep these rules while its link is up. The
rules for training and recovery follow in the next section.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Detail
   * - Idle
     - Both lanes send IDLE whenever no frame is due.
   * - Frames
     - One frame per phase, phases 0 to P-1 in order, the cycle number one higher at
       every phase 0 (mod 2^24). Format and CRC as the Specification gives them, with the
       egress-only fields zero. H0 bit 17 is zero.
   * - Length
     - Every frame of phase k has the program's L for phase k, padded with slots as
       needed.
   * - Spacing
     - The end of frame N+1 is at least D(L_N) = (L_N + 3) x 32 ns after the end of frame
       N. Before a shorter frame the partner sends L_N - L_(N+1) IDLE words, the gap given in
       the program file.
   * - Alignment between partners
     - The frames of one step end at the image's pins within 85 ns of each other to be
       sure of counting. A frame ending more than about 180 ns after the first is always
       treated as missing.

What the image sends
~~~~~~~~~~~~~~~~~~~~

Once the image has acquired phase and cycle, it sends one egress frame to every active
port for every step, in step order, even when no port is valid. It sends no egress frame
for a step it uses to acquire or reacquire, nor for the steps that lose their expectation
when a step closes while no port has link up, nor for a withheld step (Specification,
Egress wait). Between frames it sends IDLE. The training rules below replace a frame by
fill words while the port's own receiver is not word aligned or while the partner sends
TRAIN. The step still counts as sent, so a replaced frame is never sent late.

The egress frame for the step of phase k and cycle c carries the copies of the ingress
frames of phase k and cycle c. Its header holds that phase and cycle, the phase's L, the
valid mask, the late flag and the parity error flag. Destination slot d of port q holds
the value of the source slot that the active program names for it, but only if that
source port's bit is set in the mask and the step is not late. Every other slot is zero,
including a slot that the program does not name in this phase. A slot never carries a
value from an earlier step.

A withheld step leaves a gap in the egress. The frames before and after it follow each
other as usual, and the next frame's header names its own cycle and phase, so a partner
sees the gap in the phase numbers. Nothing else marks it, and LATE_STEPS counts it. A
step is withheld in two cases. The first is a step that no port ended a frame in (every
port sent nothing in its time, or sent the next step's frame in its place, or the step
closed on the hold limit) when the next phase is shorter. Such a frame would carry only
zeros and hold every later frame back. The second is any step whose egress would start
more than 1 us after its last ingress bit, for example when ingress frames come closer
together than the spacing rule allows.

The table gives the egress frames that a partner receives from (c, 0) on in the cases of
the Specification, with P = 4, phase 1 at L and the other phases at L', and every port
live before (c, 1). In each case only (c, 1) is missing, and every frame from (c + 1, 0)
on has every bit of its mask set. With L' equal to L or longer, (c, 1) is sent with
mask 00 instead in the first row. In the second row it may still be withheld under the
second case, because its frame would hold (c, 2) back by D(L).

.. list-table::
   :header-rows: 1
   :widths: 34 12 34 20

   * - Ports send
     - L, L'
     - Egress frames received
     - No egress frame for
   * - nothing in the time of (c, 1), then (c, 2) on as usual, or the same with one port
       silent and the step closed on the hold limit
     - 40, 8 and 128, 32
     - (c, 0), (c, 2) and (c, 3) with mask 00, (c + 1, 0) and on
     - (c, 1)
   * - (c, 2) in the time of (c, 1), and on one step ahead
     - 40, 8 and 128, 32
     - (c, 0), (c, 2) and (c, 3) with mask 00, (c + 1, 0) and on
     - (c, 1)

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Timing
     - Bound
   * - First egress bit after the last ingress bit of the step, on the port that
       finishes last among those in time, for every step sent
     - at most 1 us
   * - First bits of the eight egress frames of a step
     - within 64 ns of each other
   * - Egress frame N+1 after egress frame N
     - starts no earlier than the word after the CRC word of frame N, and back to back
       when steps are back to back
   * - Copy rate with full frames back to back
     - 1,024 copies per 4.192 us, 244.3 M copies/s

Training and recovery
~~~~~~~~~~~~~~~~~~~~~

Both ends of a link keep the same rules, so the image and a partner board can lose lock
and recover in any order. We call the receiver of an end aligned once both of its lanes
have found their word boundary, which is the case in the deskew state and while the link
is up. An end's transmitter looks only at its own receiver.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Own receiver
     - What the transmitter sends
   * - Not aligned (quiet time, eye sweep, centring, word alignment)
     - TRAIN on both lanes, in place of IDLE and in place of frames
   * - Aligned, and the latest fill word received is TRAIN
     - IDLE, in place of frames
   * - Aligned, and the latest fill word received is IDLE, or a frame has started since
       the last TRAIN
     - frames as they are due, IDLE between them

The choice is made at the start of each frame. A frame that has started is always sent
to its end, so a transmitter never cuts a frame except by a reset. A receiver takes an
end as training from the first port word that is TRAIN on both lanes until a port word
that is IDLE on both lanes, or the start of a frame.

A receiver goes through these states. The image's figures are given. A partner's
receiver may take its own times, except that its quiet time must be at least 8.64 us plus
the line delay both ways, as derived below.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - State
     - What the receiver takes
     - Leaves when
   * - Quiet
     - nothing, the lanes are held in reset for 1,280 link cycles (10.24 us)
     - the time is up
   * - Sweep and centre
     - IDLE or TRAIN, which may change from one to the other at any point
     - the eye centre is loaded, at most 85 us on live lanes
   * - Word align
     - IDLE or TRAIN
     - the lane word is IDLE or TRAIN unrotated on both lanes, about 1.3 us, and after
       16 us the sweep starts again
   * - Deskew
     - IDLE, TRAIN, and the first H0 that follows a fill word on each lane
     - the frame of that H0 ends. It is checked and discarded, and a bad CRC goes back to
       quiet
   * - Link up
     - frames, and IDLE or TRAIN between them
     - any other word between frames, which goes back to quiet

The quiet time covers the frames that are still on their way when a receiver loses
lock. The image starts no frame later than 256 ns after the first TRAIN port word reaches
its pins, and a partner must do the same. A frame that has just started lasts at most
4.192 us, so the last frame bit reaches a receiver that has gone down at most 4.192 us
(its own end's frame in flight) + 0.256 us + 4.192 us (the other end's frame) + the
line delay both ways after the loss. That is 8.64 us plus the line delay, and the quiet
time leaves 1.6 us for the line delay (an assumed figure of at most 100 ns each way on
the backplane). A partner that is reset comes back at a new word boundary, so the image
cannot read its TRAIN. The image then sees the loss at the end of the frame it is
receiving, at most 4.192 us later, and holds its frames from there. Its frame in flight
reaches the partner at most 8.4 us after the reset, which the partner's quiet time
covers too. The same arithmetic holds for the partner's receiver, so a partner must keep
a quiet time of at least 8.64 us plus the line delay both ways. With a shorter one, say
2 us, it would sweep on the image's frames and could centre on a wrong eye.

A partner may hold its lanes static for any time, for example in reset or while its FPGA
is configured. The image's sweep takes a tap with no bit change as dead, discards a
sweep that contains one and starts again from tap 0 as soon as fill appears, so the eye
it finds is never cut short by the partner starting to send.

In deskew a receiver has no frame to lean on, so any lane word other than IDLE, TRAIN or
an H0 half that follows a fill word is a loss of lock there too. The deskew frame has no
other meaning. A partner therefore sends its frames as soon as its own receiver is
aligned and it receives no TRAIN, without waiting for its own link up, because the image
may have no egress frame to send while none of its ports is live.

A partner must keep these rules in training and recovery:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Detail
   * - Own receiver not aligned
     - From power-up, reset or any loss of lock, send TRAIN on both lanes until both
       receive lanes are word aligned. A frame in flight may be finished first. Never
       start a frame in this time.
   * - Quiet time
     - After any loss of lock, take nothing from the lanes for at least 8.64 us plus the
       line delay both ways before training starts. Frames that the image has in flight
       reach the partner up to that long after the loss.
   * - TRAIN received
     - Start no frame later than 256 ns after the first TRAIN port word reaches the
       partner's pins, and send IDLE instead until a port word of IDLE on both lanes or an
       H0 is received.
   * - Receiver training
     - Train on IDLE and on TRAIN, and keep training when the word changes between them,
       which happens when the image's own receiver becomes aligned during the partner's
       sweep. Take TRAIN between frames as a request, not as a link error.
   * - Deskew
     - The image deskews on the first frame after a fill word and discards it. A frame
       sent while the image's receiver is in its quiet time or sweep is lost.
   * - Frames in deskew
     - Send frames while the partner's own receiver is in deskew, as for link up.

With these rules no end ever sends a frame toward a receiver that is sweeping or word
aligning, apart from the frames in flight that the quiet time covers. The protocol
model (``make model``) checks that every loss on either end, at any time and in any
order, ends with both ends up.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What happens, and the time until the image port is link up
   * - Image receiver loses lock, partner up
     - The image finishes any frame in flight and sends TRAIN. The partner answers with
       IDLE. The image trains on IDLE, sends IDLE and then frames again, and deskews on the
       partner's next frame. The quiet time and the training take at most 96.5 us, and
       both ends are up at most 114.3 us after the loss. The Specification (Bring-up of a
       lane and a port) derives both figures.
   * - Partner receiver loses lock, image up
     - The partner sends TRAIN. The image takes the port as link down towards the core,
       which flushes it, and replaces its frames by IDLE from its next frame start. Once
       the partner is aligned and sends IDLE or a frame, the image port is link up again
       at once and sends frames from the next step. The time is the partner's training.
   * - Both lose lock, for example after a reset of a link side
     - Both send TRAIN and each receiver trains on TRAIN. The end that is aligned first
       sees TRAIN, sends IDLE, and the other end goes on training on IDLE. The later end
       then sends frames or IDLE, the earlier end deskews on the later end's first frame
       and answers with its own frames, and the later end deskews on those. About the
       longer of the two trainings plus up to three frame times. When the image has no
       live port at all, the partner's frames come first.
   * - A link side of the image is reset
     - The side's lanes are static during the reset, the partners lose lock, and the
       case is then that of both ends.

In every case the port rejoins the exchange at the first good phase-0 frame of a step
whose context is made after link up. Contexts are made up to four steps ahead with the
ports eligible at that time, so that step comes at most four steps after link up.

H0 bit 17 is reserved. The image sends it as zero in every egress frame and ignores it in
ingress frames, and no training rule depends on it.

Faults on a port
~~~~~~~~~~~~~~~~

A fault on one port never changes what the other ports send or receive, apart from the
slots that the faulty port feeds, which go out as zero.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Fault on port p
     - Egress of that step
     - Port p afterwards
   * - CRC error
     - bit p clear in the mask, slots fed by p zero
     - flushed until its next good phase-0 frame with the expected cycle
   * - Link drop (an unexpected word between frames)
     - as for a CRC error
     - sends TRAIN and retrains, then as above
   * - Link lost inside a frame
     - the frame runs on for its L slots with whatever the lanes deliver and fails its
       CRC, so as for a CRC error
     - the next word is a link drop, then as above
   * - Wrong cycle, phase or L in the header
     - as for a CRC error
     - flushed as above
   * - Missing frame, or a frame ending after the skew window
     - as for a CRC error, the step is neither late nor delayed
     - flushed as above, and DROPS counts. After a skipped step of L below 7, p's next
       frame can be taken as early, so p may rejoin only at the phase-0 frame after its
       next one, with one more DROPS.
   * - No frame while link is up, after more than half of the ports with link up have
       left the step without a frame
     - the step closes on the hold limit (Specification, Skew window and dropped frames)
     - flushed as above, DROPS counts
   * - Extra frame in a cycle, or a frame whose header names an earlier step
     - the frame is discarded, and bit p is clear from the step that was waiting for
       p's next frame. If that step has phase 0 and p's frame for it is good, p rejoins
       there at once.
     - flushed as above, no retrain, however many records it is behind
   * - Frame with the next step's header in place of its own
     - bit p clear, and clear in the next step too
     - flushed as above
   * - Nothing in the time of one step, then a frame with a wrong header in the next
     - bit p clear in both steps
     - flushed as above. The record may still meet the step that p left without a frame
       (DROPS + 2) or meet the next step (DROPS + 1), and either is correct.
   * - Frames whose count stays one step ahead of the image's
     - bit p clear in every step, every frame is dropped as early
     - flushed as above, DROPS counts in every step
   * - Frame count of a cycle not exactly P, one frame per step
     - nothing beyond the flush of the step where it showed
     - COUNT_ERRORS counts once for the cycle
   * - More than half of the ports with link up give the same other cycle or phase, from
       their own frames or their off-step headers (Specification, Expectation and
       acquisition)
     - no egress frame for the step, the image reacquires
     - every port rejoins at its next good phase-0 frame
   * - Bad parity in a copy word of the program
     - the copy is carried out, the parity error flag is set
     - counted, nothing else
   * - Copies not written 64 core cycles (683 ns) after the latest frame end
     - late flag set, every slot zero, the frame still starts within 1 us. Bit p of the
       mask stays set if expander p had all its copies granted by then, which says only
       that its copies were complete.
     - nothing
   * - Every port sends nothing in the time of a step, or sends the next step's frame in
       its place
     - the step is withheld if the next phase is shorter, and sent with mask 00 otherwise
       (see What the image sends)
     - flushed as above, DROPS counts


Host port
---------

FIFO signalling
~~~~~~~~~~~~~~~

The host FIFO runs in the FT245 synchronous FIFO mode of the FT232H (FT232H datasheet,
section FT245 Synchronous FIFO Interface Mode). The device drives the 60 MHz clock, and
both sides sample on its rising edge. A byte moves to the image at an edge where RXF# and
RD# are both low, and to the device at an edge where TXE# and WR# are both low. The device
drives the data pins while OE# is low. The image drives them only while OE# is high, with
a whole cycle in which neither side drives on each side of OE# low. When its reply queue
has emptied after a write burst, the image pulls SIWU# low for one cycle so that the
device sends the reply at once rather than at its latency timer.

The image launches RD#, WR#, OE#, SIWU# and the data from registers in the I/O cells, and
it captures D[7:0], RXF# and TXE# in the input registers of the I/O cells. Below, "at edge
n" means the level that both sides sample at rising edge n. A level the image drives at
edge n was launched at edge n - 1, and the bridge sees the inputs of edge n only in the
cycle after it. So every decision the bridge launches at edge n + 1 rests on the flags of
edge n, and it holds for edge n + 2.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Rule
     - Detail
   * - Byte to the image
     - The byte on D at edge n is queued exactly when RD# and RXF# were both low at edge
       n. RD# low at an edge with RXF# high moves nothing.
   * - Read burst
     - A burst starts when the bridge has no reply byte that it may offer, sees RXF# low
       and holds at most 29 bytes in its 32-byte receive queue. OE# is launched low at the
       second edge after that sample and RD# at the third, so the first byte moves at the
       fourth edge after the edge where RXF# was first seen low. The bridge keeps RD# low
       for a further edge only while it sees RXF# low and at most 29 bytes queued, because
       that edge and the two before it can still bring bytes that the count does not yet
       include. Once it sees RXF# high at edge n, RD# is low for the last time at edge
       n + 1 and OE# rises with it. So up to two edges with RD# low and RXF# high follow the
       last byte of a burst.
   * - Byte to the device
     - A byte counts as written exactly when WR# and TXE# were both low at its edge. The
       bridge offers a byte at one edge (WR# low) and holds WR# high at the next, so it has
       seen the outcome before it launches the following offer. A written byte leaves the
       reply queue. A byte offered at an edge with TXE# high stays at its head and is
       offered again two edges later, and so on until it is written. Every reply byte is
       therefore written exactly once, in order, and never at an edge with TXE# high.
       Reply bytes go out at most one every two edges (30 Mbyte/s).
   * - Write start and priority
     - A write starts when the reply queue holds a byte and the bridge sees TXE# low. It
       takes precedence over a read. The first WR# low comes at the second edge after that
       sample, and the write lasts until the reply queue is empty, with no read burst in
       between.
   * - SIWU#
     - Low for one cycle, launched from Idle when neither a write nor a read burst
       starts, the reply queue is empty and at least one byte has been written since the
       last SIWU#. A read burst therefore goes first, and TXE# plays no part.

The pin state machine has these states. A state entered at edge n drives its pins for
sampling at edge n + 1.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 8 14 46

   * - State
     - OE#
     - RD#
     - WR#
     - Image drives D
     - Next state
   * - Idle
     - high
     - high
     - high
     - yes, the head of the reply queue or zero
     - Write if a reply byte is queued and TXE# was seen low, else Read prepare if RXF# was
       seen low and the receive queue holds at most 29 bytes, else Idle. When Idle follows
       Idle with the reply queue empty and a byte written since the last SIWU#, SIWU# is
       launched low for that one cycle.
   * - Read prepare
     - high
     - high
     - high
     - no
     - Read OE
   * - Read OE
     - low
     - high
     - high
     - no
     - Read
   * - Read
     - low
     - low
     - high
     - no
     - Turn if RXF# was seen high or the queue holds more than 29 bytes, else Read
   * - Turn
     - high
     - high
     - high
     - no
     - Idle
   * - Write
     - high
     - high
     - low
     - yes, the byte offered
     - Write hold
   * - Write hold
     - high
     - high
     - high
     - yes, the same byte
     - Write with the same byte if it was refused, Write with the next byte if it was
       written and another is queued, else Idle

As an example, the host sends a register read of ID (0x02 0x00 0x00) and the device
shows RXF# low from edge 1. The tables give the levels sampled at each edge, the state
that the bridge enters at it and what the bridge sees in the cycle after it. The bridge
reads the three bytes at edges 5 to 7.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 8 8 14 20 26

   * - Edge
     - RXF#
     - RD#
     - OE#
     - TXE#
     - D
     - Moves
     - Bridge
   * - 1
     - low
     - high
     - high
     - low
     - image
     -
     - Idle, RXF# seen low
   * - 2
     - low
     - high
     - high
     - low
     - image
     -
     - Read prepare
   * - 3
     - low
     - high
     - high
     - low
     - none
     -
     - Read OE
   * - 4
     - low
     - high
     - low
     - low
     - device, not used
     -
     - Read
   * - 5
     - low
     - low
     - low
     - low
     - 0x02
     - 0x02 to the image
     - Read
   * - 6
     - low
     - low
     - low
     - low
     - 0x00
     - 0x00 to the image
     - Read
   * - 7
     - low
     - low
     - low
     - low
     - 0x00
     - 0x00 to the image
     - Read
   * - 8
     - high
     - low
     - low
     - low
     - device
     - nothing
     - Read, RXF# seen high
   * - 9
     - high
     - low
     - low
     - low
     - device
     - nothing
     - Turn
   * - 10
     - high
     - high
     - high
     - low
     - none
     -
     - Idle

The command is carried out in the following cycles, and its status byte is queued in
time for the bridge to see it at edge 11. The reply is 0x00 0x4E 0x58 0x00 0x01, and the
device shows TXE# high at edge 21 only.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 8 14 28 26

   * - Edge
     - TXE#
     - WR#
     - SIWU#
     - D
     - Moves
     - Bridge
   * - 11
     - low
     - high
     - high
     - 0x00
     -
     - Idle, reply byte and TXE# low seen
   * - 12
     - low
     - high
     - high
     - 0x00
     -
     - Write
   * - 13
     - low
     - low
     - high
     - 0x00
     - 0x00 to the device
     - Write hold
   * - 14
     - low
     - high
     - high
     - 0x00
     -
     - Write
   * - 15
     - low
     - low
     - high
     - 0x4E
     - 0x4E to the device
     - Write hold
   * - 16, 17
     - low
     - high, low
     - high
     - 0x4E, 0x58
     - 0x58 at 17
     - Write, Write hold
   * - 18, 19
     - low
     - high, low
     - high
     - 0x58, 0x00
     - 0x00 at 19
     - Write, Write hold
   * - 20
     - low
     - high
     - high
     - 0x00
     -
     - Write
   * - 21
     - high
     - low
     - high
     - 0x01
     - nothing, TXE# high
     - Write hold, TXE# high seen
   * - 22
     - low
     - high
     - high
     - 0x01
     -
     - Write, the same byte
   * - 23
     - low
     - low
     - high
     - 0x01
     - 0x01 to the device
     - Write hold
   * - 24
     - low
     - high
     - high
     - 0x01
     -
     - Idle, queue empty
   * - 25
     - low
     - high
     - high
     - 0x00
     -
     - Idle
   * - 26
     - low
     - high
     - low
     - 0x00
     - SIWU#
     - Idle

The device drives D from edge 4, but the bridge takes nothing from it before edge 5, so
the first byte may appear as late as the device's OE# to data time after OE# falls.

Every offer of a write comes two edges after the one before it, so the offers of one write
fall on edges of the same parity as the first, which follows an edge where the bridge saw
TXE# low. A refused byte therefore waits only while TXE# is high at each of these edges.
When TXE# repeats every p edges and is low at some edge, the offers come back to the phase
of that low edge within p offers, and the byte is written by then at the latest. Only a
TXE# that is high at every second edge for good can hold a byte back. That is not expected
of the FT232H, which raises TXE# when its buffer is full and keeps it high for several
clocks. While a byte waits, WR# is low at every second edge and the bridge starts no read
burst. Bytes of later commands stay in the device until the write is done.

Compared with sampling the flags straight from the pins, a read burst starts one edge
later and ends with one more edge of RD# low, and reply bytes go out at half the rate.
Neither matters for register traffic, whose replies are one or five bytes.

Commands and status
~~~~~~~~~~~~~~~~~~~

The command bytes and status codes are given under Host interface in the Specification.
Commands are carried out strictly one after another. The image may read the bytes of
later commands ahead into a small queue, but it starts a command only after it has queued
the whole reply of the one before, so two commands back to back get their replies in
order and never interleave.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - Case
     - Status
     - Effect and reply
   * - Access to a known register, target domain running
     - 0x00
     - done, a read returns the register
   * - Unknown command byte
     - 0x03
     - the byte is dropped, the next byte is taken as a command
   * - Unknown address
     - 0x03
     - no effect, the command's bytes are all read, a read returns zero data
   * - Program write while a swap is pending
     - 0x01
     - no effect
   * - Target domain in reset or without a clock for the whole bus timeout
     - 0x02
     - no effect, a read returns zero data
   * - Target domain enters reset while the access is under way
     - 0x02
     - a write may or may not have taken effect, the reset clears what it could have
       changed
   * - Access whose request reaches the target in the first cycle after its reset ends
     - 0x00
     - done, the bridge waits for the target to arm before it requests
   * - Block write (0x03) with N = 0
     - 0x00
     - nothing written
   * - Block write in which one word fails
     - that word's status
     - every word of the block is read from the FIFO, words after the failing one are not
       written
   * - Command whose bytes stop arriving for the bridge's idle timeout
     - 0x03
     - the command is abandoned and the next byte is taken as a new command
   * - Host reset during a command
     - none, or part of a reply
     - the command is dropped, and its bytes still in the device are read and dropped as
       described below. A register access that had already completed keeps its effect. A
       reply under way is cut short, so the host can receive its first bytes.

A register read always replies with five bytes, the status and four data bytes, which
are zero when the status is not 0x00. The bus timeout is given in Registers. An access to
a ready target in the core range has its result 7 or 8 host cycles after the bridge
raises its request, and one in a link range 5 or 6 host cycles after it. Registers, Bus timing
derives these figures from the synchroniser stages and gives the target cycles.

A host reset empties both queues of the bridge at its first edge. A byte whose WR# was
already low at that edge still reaches the device, and up to two bytes that the device
hands over at and just before it are lost. Part of a reply may be in the device or already
with the host. The rest of a cut command may still be in the device, and it can hold any
bytes, such as program words or a write to RESET_CONTROL.

So at the first edge of the reset the bridge records whether a command may have been cut.
That is the case when it had taken part of a command but not its last byte, held bytes in
its receive queue, was in a read burst, or saw RXF# low at the edge before. After such a
reset the bridge reads every byte that the device offers and drops it without a reply,
until it has seen RXF# high at every edge for the whole of its idle timeout (Registers).
The next byte starts a command. The rule looks at RXF# only, so it holds whatever the dropped bytes
are. A reset that finds none of these drops nothing, and a command sent during or after it
is answered at once. A board reset is treated in the same way.

After a host reset the host discards any reply bytes it has received for commands under
way. For a reset requested through RESET_CONTROL, the host waits at least 80 oscillator
cycles (3.2 us) after the status byte of the request, which covers the delay and length
given in Registers. If the host sent nothing after the request, the next command is then
answered in full. Otherwise the host purges both device buffers and sends nothing for
longer than the idle timeout, and the next command is answered in full. A byte sent
earlier is dropped and starts the wait again. For example, a host that sends a block write
right behind the request and purges 3.3 us after the status byte sends its next command at
least 1.1 ms after the purge.


Program loading and swap
------------------------

The host loads a program as follows.

#. Read the active half. The host always writes the other one, the shadow half.
#. Set the program address pointer and write the copy words, list lengths, frame lengths
   and P through the program data port, usually with block writes. The pointer layout is
   in Registers, and the program file in the Fanout compiler document.
#. Write the swap request.
#. Poll until swap pending is 0. If the sticky swap-cancelled bit is set, a core reset
   cancelled the swap and the host requests it again.
#. Read the active half, which has changed.

The new program takes effect in all eight expanders at the swap step, which the request
names as Core registers, Swap and core reset gives. Its P and frame lengths apply from that
step on, and the boards must send frames of the new lengths from it. While steps run the
host cannot tell which step that is, so a swap that changes P or a frame length is
requested only while every board pauses after the last phase of a cycle c, once that
step's egress frame has been received. The newest context is then that of (c + 1, 0),
which no expander has started, so the swap step is phase 0 of cycle c + 1. Every
expander is idle with every earlier step finished, so swap pending falls while the boards
still pause. The host waits for it to read 0, and the boards then resume with the new
program from cycle c + 1. A swap that keeps P and every frame length can be requested at
any time. While the swap is pending, every program write is refused with 0x01 and has no
effect. A program write never reaches the
active half, so writes made while steps run change nothing that the steps use.


Resets seen from outside
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 34 26 26

   * - Reset
     - Link ports
     - Host port and registers
     - Back in service
   * - Left link
     - Lanes of ports 0 to 3 are static while the reset is held, because the side's edge
       clock is stopped, and send TRAIN once it restarts. Each port then recovers as when
       both ends lose lock (Training and recovery). Ports 0 to 3 are invalid in the masks
       of the other ports' frames. Ports 4 to 7 carry on.
     - Accesses to the left link range return 0x02 while it lasts. Everything else works.
     - After training, the deskew frames and the next good phase-0 frame, about 130 us
       after the side restarts when the partners train as fast as the image.
   * - Right link
     - The same for ports 4 to 7.
     - The same for the right link range.
     - As above.
   * - Core
     - An egress frame in progress is completed. Then no egress frame is sent until the
       image has reacquired. The acquisition step sends none.
     - Core range accesses return 0x02 while it lasts. A pending swap is cancelled and the
       sticky bit set. The active half is unchanged.
     - One step to reacquire, then each port at its next good phase-0 frame, at most P
       steps later.
   * - Host
     - No change.
     - The write that requests it gets its status, because the reset starts after a short
       delay. Any other command under way gets no reply or part of one. The FIFO pins are
       idle while the reset lasts.
     - At once, or once RXF# has been high for the idle timeout if the reset may have cut
       a command (Commands and status).
   * - Board
     - Every lane stops until the PLL has locked and the links have trained.
     - Every register returns to its reset value, and the active half to 0. The active
       half and swap pending are cleared as the reset is asserted, without waiting for a
       core clock edge, so from the first host access after the reset STATUS reads
       0x00000004 and program writes are carried out. ``led[1]`` is dark from the reset
       until a link is up again. The rest of a command that the reset cut is dropped as
       after a host reset.
     - After lock, edge clock start-up and training.
   * - Loss of the reference
     - As a reset of both links and the core, held until the PLL relocks.
     - The host range and the supervisor status keep working and show the loss. Swap
       pending is cleared as the core reset asserts, so STATUS shows no swap pending and
       program writes are carried out while the PLL relocks.
     - As after a board reset, except that the active half is kept. The Specification,
       Resets, gives each step with its time.
   * - Link clock fault, left
     - Ports 0 to 3 as in a left link reset, applied within 0.5 us of the stop and
       released about 21.5 us later if the link clock runs again. Ports 4 to 7 carry on
       and stay valid.
     - STICKY bit 3 is set and LINK_FAULTS counts each restart. The left link range
       returns 0x02 while the side is held. Everything else works, RELOCKS and the core
       are unchanged.
     - As after a left link reset. A side whose clock stays dead is retried every
       21.76 us and stays out of service.
   * - Link clock fault, right
     - The same for ports 4 to 7, and ports 0 to 3 carry on.
     - STICKY bit 4, and the right link range.
     - As above.

In every case an access made in the first cycle after the reset ends completes normally,
unless the host port drops it as part of a cut command (Commands and status).


Requests that meet
------------------

Wherever two requests can meet on one address or resource, the outcome is fixed as below,
or the order is free and both outcomes are correct.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Two or more expanders on one egress bank in one cycle
     - The lowest-numbered expander is written first. Every expander stalls until the
       others are written, one per cycle, so no copy is lost.
   * - Two copies of one step aimed at the same destination slot
     - Never produced by the compiler. The slot holds whichever is written last, and in
       one cycle that is the higher-numbered expander.
   * - Region clear and crossbar writes on one bank
     - The crossbar writes first. The clear uses the cycles it leaves free.
   * - Frame end and skew window expiry in the same core cycle
     - The frame end counts as in time.
   * - Matched record reaching the tracker in the core cycle of the hold limit's close
     - The record stops the count, or the port leaves the step as missing. The order is
       free.
   * - Step ready and deadline expiry in the same core cycle
     - The step is not late.
   * - Shadow write and a swap request
     - A program write is refused with 0x01 from the moment the swap request has been
       accepted until swap pending reads 0. A write accepted before the request is
       carried out.
   * - Swap request while a swap is pending
     - No further effect, the pending swap stands.
   * - Swap request and a core reset
     - The swap is cancelled, the sticky status bit is set and the active half is
       unchanged.
   * - Program write and a step in progress
     - Only the shadow half is written. The step is unaffected.
   * - Program write during a core reset
     - Carried out, because the shadow half is written from the host clock and the active
       half is kept.
   * - Register access and a reset of its domain
     - Status 0x02 and no effect, or 0x02 and a write that landed just before the reset.
       Which of the two is free.
   * - Two host commands back to back
     - Carried out in order, replies in order.
   * - Register read of a counter as it counts
     - The value before or after the increment. The order is free as seen from the host.
       At the core registers the read goes first when an event comes in the cycle of its
       bus request (Registers, Bus timing).
   * - Ready from the core and a framer leaving reset
     - The framer sends only steps whose send mask includes it, so a ready taken before
       the core saw it active is ignored.
   * - Link reset and a frame being sent on that side
     - The frame is cut and the partner sees a link drop.
   * - TRAIN received while a frame is being sent to that port
     - The frame is completed, and the next frame is replaced by IDLE.
   * - A port's own receiver loses lock while a frame is being sent
     - The frame is completed, and TRAIN follows it.
   * - Both ends of a link send TRAIN
     - Neither end has priority. Each receiver trains on TRAIN, and the end aligned first
       sends IDLE until the other is aligned too.
   * - The partner's TRAIN ends at a frame start
     - The frame is sent or replaced by IDLE. Both are correct, because the partner's
       receiver is aligned. The order is free.
   * - Link lost while a frame is being received
     - The frame is closed after L slots with a bad CRC and the drop is seen on the next
       word.
   * - Core reset and a frame being sent
     - The frame is completed from its region.
