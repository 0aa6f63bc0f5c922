faenza-nx specification
=======================

faenza-nx is the net-exchange image for the eight-port emulator interconnect board.
Eight emulator boards connect to it, each over two LVDS lanes in and two lanes out at
500 Mb/s. In every step each board sends one frame of source slots, and the image sends
each board one frame of destination slots. A destination slot carries the source slot
that the fanout program of the current phase names for it, so every net travels from the
board that drives it to every board that reads it. The image runs on an LFE5U-85F-8 in
the CABGA554 package, and a second build closes the same design on the -7 part with every
rate unchanged.

A step flows through the design as follows. Each receive port (``rx_port``) deserialises
its frame, writes the slots into its ingress buffer and checks the CRC. As the slots
arrive, the port's fanout expander walks its copy list for the step's phase and offers
one copy per core cycle to the copy crossbar, which writes each copy into one of 32
egress banks (eight ports, four banks each). When every port's frame has ended and every
copy is written, the step sequencer publishes the step, and the eight transmit framers
(``tx_port``) send their frames. The host loads programs and reads status over an 8-bit
synchronous FIFO.

The figures that the rest of this document keeps coming back to:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Value
     - Origin
   * - Bit time
     - 2 ns
     - 500 Mb/s per lane
   * - Port word
     - 32 bits, 32 ns
     - two lanes of 16 bits
   * - Frame
     - L + 3 words
     - H0, H1, L slots, CRC
   * - Frame time D(L)
     - (L + 3) x 32 ns
     - 4.192 us at L = 128
   * - Core cycles per word
     - 3
     - 32 ns at 93.75 MHz
   * - Copies per full step
     - 1,024
     - 8 ports x 128 slots
   * - Copy rate, full frames back to back
     - 244.3 M copies/s
     - 1,024 / 4.192 us
   * - Latency bound
     - 1 us
     - last ingress bit to first egress bit
   * - Egress skew bound
     - 64 ns
     - between the eight egress frames of a step


Link
----

Lanes and words
~~~~~~~~~~~~~~~

All lanes run from the 125 MHz reference that the backplane distributes, so the link is
mesochronous. No clock is forwarded and there is no line code. The I/O cells gear 1:4
(IDDRX2F and ODDRX2F on a 250 MHz edge clock), so a lane delivers 4 bits per 125 MHz link
cycle and a 16-bit lane word every 4 link cycles. A port word is 32 bits and takes 32 ns.
Lane 0 carries bits 31:16 and lane 1 carries bits 15:0, each most significant bit first.
In the I/O cells, Q0 of IDDRX2F and D0 of ODDRX2F hold the earliest bit in time.

For example, the ingress H0 word 0x3C503C7F goes out as 0x3C50 on lane 0 and 0x3C7F on
lane 1. The first link cycle of lane 0 carries the bits 0, 0, 1, 1 (D0 to D3).

Fill words and SYNC
~~~~~~~~~~~~~~~~~~~

Outside frames a transmitter sends one of two fill words, the same on both lanes. IDLE
(0xB5C6) says that the sender's own receiver is word aligned. TRAIN (0xE8AA) says that it
is not, and asks the other end to send no frame. A transmitter changes from one fill word
to the other only at a port word boundary, so after deskew a port word between frames is
IDLE on both lanes, TRAIN on both lanes or an H0.

Each word has 16 distinct rotations, so exactly one of the 16 bit offsets of a lane shows
it, and the word boundary found on it is unique. A pattern with a shorter period (0xAAAA,
for example) would match at several offsets and leave the boundary ambiguous. No rotation
of IDLE is a rotation of TRAIN, so a lane at a given bit offset shows a rotation of IDLE
or of TRAIN with the same offset, and training can go on when the partner changes from
one to the other. IDLE has 10 transitions per word and TRAIN 12, and neither has a run
longer than 3 bits, which gives the eye search plenty of edges. Every frame starts with an
H0 word whose bits 15:8 on both lanes hold the SYNC byte 0x3C, and no rotation of either
fill word has 0x3C in its upper byte, so an H0 can never be taken for a fill word. The
Interface, Lane words, lists the checks on these properties, which a pytest runs on the
values in the RTL package.

A transmitter sends TRAIN while its own receiver is not aligned, in place of IDLE and in
place of frames. A transmitter whose receiver is aligned and sees TRAIN sends IDLE in place
of frames. Otherwise it sends frames as they are due and IDLE between them. The Interface,
Training and recovery, gives the rules as a partner board must keep them.

Bring-up of a lane and a port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a reset or a loss of lock the port holds both lanes in restart for a quiet time.
Each lane then trains on its own on whichever fill word arrives, and the port deskews its
two lanes on the first frame. The port is aligned (``aligned`` of rx_port) from the end of
word alignment until the next loss, which is what the framer of the same port follows.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - State
     - Action
     - Leaves when
   * - Quiet
     - Hold the lanes in restart for 1,280 link cycles (10.24 us).
     - the time is up
   * - Sweep
     - Step the DELAYF through taps 0 to 127. At each tap, check whether the lane word
       stays at one bit offset from IDLE or TRAIN for 16 consecutive lane words.
     - every tap has been tried, or fill appears after a dead tap (sweep again)
   * - Centre
     - Set the tap to the centre of the longest run of stable taps. A run ends where the
       lane becomes unstable or shows a different offset.
     - tap loaded
   * - Word align
     - Bit slip with the IDDRX2F ALIGNWD input (offset 0 to 3) and select the nibble in
       the fabric (0 to 3) until the lane word is IDLE or TRAIN.
     - lane word unrotated, port aligned
   * - Deskew
     - Wait for the first H0 that follows a fill word on each lane. Delay one lane by up
       to one lane word so that both lanes show the SYNC byte in the same port word. This
       frame is checked and discarded. A bad CRC, or any lane word that is not a fill word
       or such an H0, goes back to quiet.
     - deskew frame ends with a good CRC, port is up
   * - Up
     - Receive frames. Between frames take IDLE, TRAIN and H0.
     - any other word between frames

The lane's rotor turns each lane word by one bit per link cycle, and a match of nibble
rotation n at rotor step k puts the word at offset 4n - k. Windows and runs compare that
offset, not the word, which is why a change from TRAIN to IDLE in the middle of the sweep
leaves the run intact. The one word that straddles the change never matches a rotation at
another offset, so at worst it restarts the window, as a frame word would.

The DELAYF has 128 taps of about 25 ps (an assumed figure, to be checked against the
ECP5 and ECP5-5G High-Speed I/O Interface technical note, section on input delay). The
sweep covers 3.2 ns against a 2 ns bit, so it always contains one whole eye with a
transition on each side. An eye of 1.2 ns, for example, is a run of about 48 taps, and
centring puts the sampling point within half a tap of its middle. A run shorter than 8
taps (200 ps) is not taken as an eye, and the sweep starts again.

A tap on a bit edge gives words that are no rotation of either fill word. The first such
word in a tap only restarts the window, because the one word across a change of fill
word looks the same, and the second ends the tap as unstable. So does a second offset.
The training time follows from the cost of each kind of tap.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Step
     - Lane words
     - Time
   * - Stable tap (3 settling, 16 checked, 1 to step)
     - 20
     - 640 ns
   * - Unstable or dead tap, usually
     - 5 to 7
     - 160 to 224 ns
   * - Tap that restarts its window and then holds, at most
     - 36
     - 1,152 ns
   * - Sweep, every tap stable
     - 2,560
     - 81.9 us
   * - Centring, 3 link cycles per tap up to tap 127
     -
     - up to 3.0 us
   * - Word alignment with six slips (160 link cycles)
     -
     - up to 1.3 us
   * - End of the quiet time to the lane aligned
     -
     - up to 86.2 us

The figure of 86.2 us counts every tap at 20 words. Each tap on an edge saves about 14
words, and only a tap at the very border of the eye can restart its window and cost up to
16 more, so the runs stay below it. A sweep in which every tap restarted would take up to
147 us, which no run has shown. Word alignment gives up after 512 lane words (16 us) and
the sweep then starts again.

With the quiet time, a lane is aligned at most 96.5 us after the loss. Both ends are up at
most 114.3 us after a loss or a reset, which adds 1 us of reset, one frame time (4.192
us) until a loss inside a frame is seen, and three frame times for the deskew frames of
the two ends. At commit 2cab591, ``tb_link_pair`` checks both figures and measured 77.4 to
82.1 us from the end of the quiet time to both lanes aligned (16 trainings) and 93.7 to
106.2 us from each loss or reset to both ends up, on Verilator and Icarus. ``tb_link``,
with 60 ps of jitter, checks the first figure too and had the lanes aligned 10,878 to
11,191 link cycles (87.0 to 89.5 us) after the loss, quiet time included. Before the
change a tap on an edge ran to a timeout of 64 words, and the same testbenches gave 95 to
106 us and 113 to 130 us.

A tap whose checked words show no bit change at all is dead. It means that the partner
sends nothing, for example while it is held in reset or configured. A sweep with a dead
tap is never used, and when fill appears after a dead tap the sweep starts again from tap
0 at once. Without this rule a partner that starts sending in the middle of the sweep
cuts the run at the tap where fill began, and the tap is centred on what is left of the
eye. ``tb_link_pair`` holds the partner end in reset for 100 us and releases it when the
image's lane 0 is 16 taps short of its centre at power-up. It checks that both image
lanes come back within 4 taps of their power-up taps. They came back at tap 93, as at
power-up, and at 102 before the change. Frame words of zero in the sweep can also make a
tap dead, which costs one sweep and nothing else.

Nothing re-centres the tap after training. Both ends run from the same reference, so
there is no frequency offset, and only slow phase wander moves the eye. The link eye
budget below allows for it.

Losses, TRAIN and recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~

While a port is up, any port word between frames other than IDLE or TRAIN on both lanes
or an H0 with the SYNC byte on both lanes is a loss of lock. The drop counter counts, link
up falls and the port goes back to quiet. A TRAIN between frames is no loss. It means that
the partner's receiver has lost lock, so the port shows link down to the core (link up
low, the port flushed) and its framer holds back its frames, until a port word of IDLE or
an H0 arrives. The drop counter does not count it.

Inside a frame there is nothing to check word by word, because a slot may hold any value.
A link lost in the middle of a frame is therefore seen only at the frame end. The frame
runs on for its L slots with whatever the lanes deliver (zero from a dead line), these
words are written to the ingress buffer like any others, and the frame closes with
``end_crc_ok`` low. The dead line is then a drop on the first word after the CRC word.
The port is flushed for the step by the CRC failure, so none of the cut frame's data goes
out as valid. The end toggle of a frame comes 6 link cycles after the last bit of its CRC
word on the later lane, 47.2 to 47.6 ns in the link unit testbench. One of the cycles is
the fabric register that takes each nibble from the IDDRX2F, because logic straight
behind the I/O cell missed the link clock out of context when it was placed far from the
pin.

The framer decides at the start of each frame whether it is held back, from its own
port's ``aligned`` and ``partner_training``, and keeps the decision to the end, so a frame
is never cut. A held frame walks its slots and counts as sent like any other, so the
core's region ring does not see the difference, and its words go out as fill words. The
fill word itself follows ``aligned`` word by word. From the first TRAIN port word at the
pins to ``partner_training`` takes the lane word, the port word register and the gap
check, 79 ns in the link unit testbench. The framer registers the hold with the start, a
cycle before the word boundary, so a frame can still leave at most 4 link cycles later.
That is about 110 ns, within the 256 ns that the Interface promises.

The quiet time covers the frames that are still on their way when a receiver loses lock.
The worst case has our own framer start a full frame just before the loss (4.192 us), the
partner start a full frame just before our TRAIN reaches it (256 ns and 4.192 us), and the
line delay both ways. That is 8.64 us plus the line delay, or, when the partner's
transmitter was reset, up to 4.192 us until we see the loss at the end of the frame we are
receiving and then our frame in flight, 8.4 us. The quiet time of 10.24 us leaves 1.6 us
for the line delay, an assumed figure of at most 100 ns each way. In the link unit
testbench the last of two full frames that follow a loss passes 210 link cycles (1.7 us)
before the quiet time ends.

Recovery model
~~~~~~~~~~~~~~

The rules above are checked in a Murphi model (``model/link.m``, run by ``make model``
with Rumur) before the RTL follows them. Both ends of one link run in lockstep, one port
word per tick, with two ticks of line delay each way and frames of three words (H0, one
body word, CRC). Each end's receiver is quiet, sweeping, word aligning, deskewing or up,
and its transmitter picks TRAIN, IDLE or a frame from the receiver's state alone. Up to
three events hit either end at any tick: a loss of lock of one receiver, of both in the
same tick, or a reset of one end, which cuts its frame in flight and puts a dead word on
its line. The partner end has a frame due at every step. The image end has one only once
its own link is up, and in deskew only as the model chooses, because it has none when no
other port is live.

A word that a receiver state does not expect is an error: a frame word at a sweeping or
word-aligning receiver, a body word outside a frame, a fill word or H0 inside a frame that
is not marked bad, and a frame that is lost or out of order while the receiver is up
(frames carry a one-bit tag). The quiet time is 2F + 2D - 1 ticks for frames of F words
and D ticks of line delay, the counterpart of the arithmetic above. Recovery is an
invariant: once no event has happened for 34 ticks, both ends are up and neither sees
TRAIN. An end with a frame due may let at most two word boundaries pass, which is the only
fairness the check needs, so the invariant rules out deadlock and livelock after the last
event.

The model as written has 45,818 states and is checked in about 1 s. ``make model`` also
runs it with each of its rules reversed, and every variant must end as the table says, so
the run fails if a rule turns out not to matter.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Rule reversed
     - What the model finds
     - Test that covers it
   * - recovery bound of 33 ticks
     - recovery takes 34 ticks after a partner reset while the image is up
     - ``tb_link_pair``, recovery times
   * - quiet time one tick shorter
     - the partner's frame, started just before our TRAIN reached it, arrives in the sweep
     - ``tb_link``, two full frames after a loss; ``tb_link_pair``, frame words at a
       training receiver
   * - receivers train on IDLE only
     - both ends send TRAIN after power-up and neither ever trains
     - ``tb_link_pair``, power-up and both receivers lost; ``tb_link``, training on TRAIN
   * - frames go on while TRAIN arrives
     - a frame reaches a sweeping receiver
     - ``tb_link_pair``, frame starts against TRAIN; ``tb_link``, held frames
   * - deskew starts as if the partner sent IDLE
     - a frame leaves in the first word after alignment toward a partner still training
     - ``tb_link``, partner training at the deskew state
   * - partner sends no frame before its own link up
     - both ends in deskew, the image with no frame, wait for ever
     - ``tb_link_pair``, the image end publishes only with its link up
   * - frame in flight cut when TRAIN arrives
     - no error, the other receiver is not aligned anyway
     - (order free)
   * - reset restarts the frame tag with the lanes running
     - a frame out of order at an up receiver
     - ``tb_link_pair``, consecutive frames

The model simplifies the following, and each simplification is covered elsewhere or
stays open.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - In the model
     - In the design
   * - An end answers TRAIN in the word after it arrives.
     - The Interface allows 256 ns. The RTL takes about 110 ns, and ``tb_link_pair``
       checks every frame start against 256 ns. The quiet time is derived from the
       256 ns, so the model's shorter answer does not weaken it.
   * - The sweep and centring are three fill words in a row, and a dead word starts them
       again.
     - The sweep is 128 taps of 20 lane words and needs no particular word at any tap.
       A sweep that meets a dead tap starts again at the first fill, as in the model.
       A dead word inside a stable tap only restarts its window. The eye search itself,
       and the change from TRAIN to IDLE in the sweep, are checked in ``tb_link``.
   * - Frames have three words (H0, one body word, CRC), and ticks stand for port words.
     - Frames have 4 to 131 words. The quiet time of 2F + 2D - 1 ticks is the counterpart
       of the arithmetic above, and the times are derived above, not from the model.
   * - At most three losses or resets in one run.
     - Any number. After each event the ends recover as from the last one, which the
       model shows only up to three.
   * - Both ends up within 34 ticks of the last event.
     - A figure in ticks with no counterpart among the stated times. It says only that
       recovery is bounded. The bound of 114.3 us above is derived from the RTL's own
       times and checked in ``tb_link_pair``.

The model also leaves out lane skew and the deskew mechanics (one symbol per port word),
the CRC (a dead word stands for any corruption and is seen at the end of its frame), the
core beyond whether a frame is due, and the other ports. It has two ends of one link and
no notion of the 1 us or 64 ns bounds.

We had to decide the following, and the model shows each to be needed except the last. A
receiver trains on TRAIN as well as on IDLE, because both ends may send TRAIN at once. The
deskew state starts as if the partner sent TRAIN and clears that on the first IDLE or H0,
because the framer would otherwise start a frame before the first fill word has been
classified. A partner sends frames while its own receiver deskews. A dead or unknown lane
word in deskew is a loss, because a partner that was reset comes back at a new word
boundary and its TRAIN would not be recognised. A frame in flight is finished when TRAIN
arrives. The model shows that cutting it would be safe as well, and we finish it because
the framer then needs no abort path.


Frames
------

Header layout
~~~~~~~~~~~~~

A frame is H0, H1, slot 0 to slot L-1 and a CRC word, L + 3 words in all, with L from 1
to 128. The ingress and egress headers share one layout.

.. list-table::
   :header-rows: 1
   :widths: 12 14 37 37

   * - Word
     - Bits
     - Ingress (from the emulator)
     - Egress (to the emulator)
   * - H0
     - 31:24
     - 0x3C (SYNC on lane 0)
     - 0x3C
   * - H0
     - 23:20
     - phase
     - phase of the step
   * - H0
     - 19
     - 0
     - late
   * - H0
     - 18
     - 0
     - program parity error
   * - H0
     - 17
     - 0
     - 0 (reserved)
   * - H0
     - 16
     - 0
     - 0
   * - H0
     - 15:8
     - 0x3C (SYNC on lane 1)
     - 0x3C
   * - H0
     - 7
     - 0
     - 0
   * - H0
     - 6:0
     - L - 1
     - L - 1
   * - H1
     - 31:24
     - 0
     - port valid mask, bit p for source port p
   * - H1
     - 23:0
     - cycle number
     - cycle number captured at the cycle boundary

Reserved bits are sent as zero and are covered by the CRC. As an example, the egress H0
and H1 of phase 5 of cycle 0x00012A at L = 128 with every port valid are 0x3C503C7F and
0xFF00012A.

CRC
~~~

The CRC word is CRC-32 over H0, H1 and the L slots, with the generator polynomial of
IEEE 802.3 (clause 3.2.9, Frame Check Sequence field), 0x04C11DB7. Unlike the Ethernet
FCS it is neither reflected nor complemented.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Parameter
     - Value
   * - Polynomial
     - 0x04C11DB7
   * - Initial value
     - 0xFFFFFFFF
   * - Bit order
     - each 32-bit word fed bit 31 first, no reflection
   * - Final XOR
     - none
   * - Sent value
     - the register after the last slot
   * - Check value of ASCII "123456789"
     - 0x0376E6E7
   * - Example frame 0x3C003C00, 0x00000001, 0x12345678
     - CRC 0x9487533A

These are the CRC-32/MPEG-2 parameters. We feed whole 32-bit words most significant bit
first because that is the order in which the word is built, so the 32-bit parallel update
needs no bit reversal. The receiver recomputes the CRC and compares it with the CRC word,
so no residue constant is needed. Note that the CRC runs over the word in bit order 31 to
0, not in the order the bits appear on the two lanes.

The receive port folds each port word into its CRC in three registered link cycles. The
first takes the XOR of the CRC with the word, the second the shift of each half of that
sum, and the third the XOR of the two halves. Port words arrive four link cycles apart, so
the CRC over H0 to the last slot is final in the cycle in which the CRC word arrives, and
it is compared with that word lane by lane.

Frame length and step rate
~~~~~~~~~~~~~~~~~~~~~~~~~~

The program sets one frame length L per phase, and every port uses it in both directions.
The compiler sets L to the largest source or destination slot index used in the phase,
plus one, and an emulator board pads its frame to L. Because ingress and egress frames of
a step have the same length, egress takes exactly as long as ingress and can never fall
behind.

A frame lasts D(L) = (L + 3) x 32 ns. A full frame is 131 words, 4.192 us. Frames may
follow each other with no gap, H0 directly after the previous CRC word, so the shortest
full step is 4.192 us and carries 1,024 copies, 244.3 M copies/s.

Spacing before a shorter frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The end of ingress frame N+1 must be at least D(L_N) after the end of frame N. With equal
lengths this is just back-to-back frames. Before a frame shorter than its predecessor, the
sender inserts L_N - L_(N+1) IDLE words. The program file gives this gap for every phase
(phase 0 follows phase P-1).

The rule is needed because a framer can start egress N+1 only after it has sent egress N,
which takes D(L_N). Take L = 128 followed by L = 32 with no gap. Frame N+1 ends
D(32) = 1.12 us after frame N, but egress N ends D(128) = 4.192 us after egress N
started. Egress N+1 would begin 4.192 - 1.12 = 3.07 us later than the normal latency,
three times the 1 us bound. With the rule, ingress frames of a cycle are never closer
than their egress frames, so the latency of a step never exceeds that of its own
pipeline or of the step before it.


Program
-------

Copy word
~~~~~~~~~

A program holds, for each expander and phase, a list of 18-bit copy words.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 17
     - parity
     - even parity, the XOR of all 18 bits is 0
   * - 16:10
     - source slot
     - slot of this expander's ingress frame
   * - 9:7
     - destination port
     - egress port
   * - 6:0
     - destination slot
     - slot of that port's egress frame

The egress bank of a copy is destination port x 4 + destination slot mod 4, 32 banks in
all. For example, source slot 5 to port 2, slot 9 has five ones in bits 16:0, so its
parity bit is 1 and the word is 0x21509. It writes bank 9. A copy word with bad parity is
still carried out, and it sets the step's parity error flag and counts.

Program memory
~~~~~~~~~~~~~~

Each expander has 12 block RAMs of 1K x 18, written from the host clock and read in the
core. They hold two halves of 16 phases x 384 copy words (12,288 words, exactly 12 RAMs).
With the list index written as 128 g + j (g from 0 to 2, j from 0 to 127), the word is
placed as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - RAM number
     - half x 6 + (phase / 8) x 3 + g
   * - RAM address
     - (phase mod 8) x 128 + j

For example, half 1, phase 10, index 300 is RAM 11, address 300. Next to the copy words
the program holds a list length per expander, half and phase (0 to 384), a frame length L
per half and phase (1 to 128) and a phase count P per half (1 to 16).

The host writes only the shadow half. The core takes words only from the active half. The
swap handshake keeps the two apart, so the program memory and the length tables cross from
the host to the core domain as quasi-static data.

Per-port copy limit
~~~~~~~~~~~~~~~~~~~

One expander issues at most one copy per core cycle, and a port word lasts exactly 3 core
cycles at 93.75 MHz. With frames back to back a step therefore lasts 3(L + 3) core
cycles, 393 for a full frame. An expander that is a whole step behind also loses the
hand-over between steps: ``done`` comes two cycles after the last grant, the next
``start`` one cycle after ``done``, and the first grant of the next step 6 cycles after
``start``. That is 9 cycles from one grant to the next, or 8 cycles without a grant.
Collision stalls take the headroom H on top, which the compiler derives from its cycle
model. The limit per port and step is therefore

    min(384, 3(L + 3) - 8 - H) copies,

where 384 is the number of words that the program memory holds per phase (3 x 128).

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - L
     - 3(L + 3)
     - Limit with H = 0
   * - 128
     - 393
     - 384 (385 by the hand-over)
   * - 32
     - 105
     - 97
   * - 16
     - 57
     - 49
   * - 2
     - 15
     - 7
   * - 1
     - 12
     - 4

A full list of 384 words thus fits at L = 128 as long as the stall headroom is at most 1.
The copy engine unit testbench measures the hand-over in its hand-over test, with one
expander running six back-to-back steps of 1 to 100 copies, all source slots arrived and
each ``start`` one cycle after ``done``, as the step sequencer gives it. At commit 6b561de
it sees 8 cycles without a write between every pair of steps (``make unit``).
The top-level scenario ``backlog_handover`` runs expanders 0 and 5 at the limit for 112
steps at L = 32, where the limit is 97 copies, and the tail check compares every hand-over
with the model. At L = 128 a full list of 384 words leaves one cycle per step, so an
expander there never falls a whole step behind.

After an acquisition every expander can start its first step up to 30 core cycles later
than a running step (see Expectation and acquisition). A list at the limit has no spare
cycle to make that up, so it carries the delay into every later step until a gap in the
frames. The limit stays as it is, because the carried tail stays inside the 61-cycle tail
budget. For one port alone at the limit, its copies in source order, the cycle model of
commit b0f144c gives the tails below, those of running steps with ``acquire_start_cycles``
at 0. The compiler tests hold the last column. One copy more is refused at every L, with
and without the start-up delay.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - L
     - Limit
     - Tail, running steps
     - Tail after an acquisition
   * - 1
     - 4
     - 15
     - 45
   * - 2
     - 7
     - 15
     - 45
   * - 32
     - 97
     - 15
     - 45
   * - 128
     - 384
     - 14
     - 44

Stall headroom and the start-up delay share the remaining 16 cycles of the budget, and the
compiler's tail check over its sweep of port skews decides whether a program with both fits.

The compiler enforces this limit with the headroom it finds over its sweep of port skews.
A board that drives 128 nets each read by four other boards needs 512 copies, which is
beyond the limit, and the compiler refuses that program with a message naming the port
and phase.

Over the whole board a full step is 1,024 copies in 393 core cycles, 2.6 copies per core
cycle against a crossbar that can take eight.

Program swap
~~~~~~~~~~~~

The host writes a new program into the shadow half and requests a swap. The sequencer
names as the swap step the newest context already made, if it is a phase-0 step that no
expander has started, and otherwise the next phase-0 step whose context it makes. It puts
the new half in that step's context and in every later one, renaming the newest context
in the first case. Each expander
changes half when it starts the swap step, so all eight expanders change program on the
same step even when port skew makes them reach it at different times. The new half's P
and frame lengths apply from the swap step on. The boards cannot tell that step while steps
run, so a swap that changes P or a frame length is requested while every board pauses
after the last phase of a cycle, which fixes the swap step (Interface, Program loading and
swap).

The active half register changes once every expander has started the swap step or a
later one. Swap pending falls at least two core cycles after that, which acknowledges the
swap. The gap is longer than one host cycle, so the host never sees pending low with the
old active half. Shadow writes are refused from the moment the swap
is requested until it is acknowledged. The active half is cleared only by the board
reset, and it is kept over core and host resets. A core reset cancels a pending swap,
leaves the active half unchanged and sets a sticky status bit.


Steps
-----

An emulated cycle has P phases, and every port sends one frame per phase. A step is one
phase of one cycle. The sequencer numbers steps, and a step's region in the egress buffer
is its number mod 4.

Step context
~~~~~~~~~~~~

The sequencer publishes a context for each step at least one step ahead, in a four-entry
table indexed by step mod 4. An expander takes the context of the step it starts, never
its own port's header, so that a port with a wrong phase cannot write slots that belong
to other ports, and so that expanders on different steps under port skew each use the
right tree.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Meaning
   * - valid
     - the entry holds a published context
   * - phase
     - expected phase of the step
   * - half
     - program half for the step
   * - region
     - egress region, step mod 4
   * - L
     - frame length of the phase
   * - cycle
     - expected cycle number
   * - expand mask
     - ports eligible to expand, link up and either live or at phase 0
   * - send mask
     - framers active when the step is published

Frame association
~~~~~~~~~~~~~~~~~

Each port's frame tracker holds the header records of its frames in arrival order, and
the sequencer keeps a record pointer per port that names the step the port's next record
is for. The pointer moves on by one step when a record is attached to its step, when the
port leaves its step without a frame, or when the step closes with no frame from the
port. A record is compared with the step's expected cycle, phase and L and takes one of
four outcomes.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Record
     - Outcome
     - Port
   * - equal to the step's cycle, phase and L
     - attached, the expander walks its list if the port is eligible
     - unchanged
   * - an earlier step: the same cycle and a lower phase, or the previous cycle (stale)
     - discarded, the pointer stays and the next record is compared with the same step
     - flushed
   * - the next step's cycle and phase (ahead)
     - the port leaves the step without a frame and the record is compared with the next
       step
     - flushed, counted as a drop
   * - anything else
     - attached as a mismatch, the expander finishes the step at once
     - flushed

Only a step that is open takes a record, and records of frames that began before the
port became eligible are discarded. The core sees link up only after the deskew frame has
ended and crossed, so the frame right behind a deskew frame may be attached or discarded
(with a DROPS), and the outcome is free.

Discarding stale records is what lets a port realign by itself. A port whose records
have fallen behind the steps, for example after it sent extra frames, loses its stale
records one by one within a single step, until the record at the head of its tracker
belongs to the step or a later one. No retrain and no core reset are needed.

A port sends one frame in the time of each step, so once a stale frame of a port has
ended in a step whose window is open, the port's next record belongs to the step after.
That record waits in the tracker until the step closes and is then compared with the next
step. Without this rule the next record would be discarded at the same step as well, and
a port that falls behind by a few steps would stay one record out of line after the
image has followed it (see Expectation and acquisition).

A record that does not attach to a step still tells what the port sent in that step's
time. The sequencer keeps its header for the step's vote as an off-step header when the
record is stale and discarded at the step, or when it left the step as ahead and its
frame ended before the step closed. In both cases the frame must end with a good CRC
before the step closes. The first off-step header of a port in a step is kept, and a
port's own record attached to the step always replaces it. There is one exception. When
the port's own record was attached and then dropped because its frame ended early, and
the port's next record matched the next step and its frame also ended before this step
closed, the port gives that next step's header as its off-step header. This is what a
port whose count runs one step ahead sends in every step, and without the exception it
would give no header at all. Off-step headers only vote
(see Expectation and acquisition). They open no window, attach nothing and start no
expander.

An ahead record usually means that the port sent nothing for the step, and its next
frame then ends in the time of the next step. A frame that ends earlier was sent in the
time of the step it left, with a wrong header instead. The sequencer takes an end as
early when it comes before the step left has closed or, when the port's own step has
the longer frame (L' against L), within 3(L' - L) core cycles after that close. The
margin is the difference of the two frame times, so a frame that began with the others'
frames of the step left is early whatever its length. For example, with L = 9 in phase 0
and L' = 44 in phase 1, a frame of (c, 1) sent in the time of (c, 0) ends 35 words after
the others' frames of (c, 0), long after (c, 0) has closed, and the margin of 105 core
cycles still takes it as early.

An early end opens no skew window, and the port is dropped from the next step as well.
Without this rule the early end would open the next step's window up to a whole frame
early and close it before the other ports' frames ended. A port whose frame ended early
stays under this rule for its next frame too, until one of its frames ends after the
early period of the step before. A port whose count runs one step ahead of the others
therefore has every frame taken as early and dropped, and never closes a step on the
others.

The closed state reaches this check 15 core cycles (160 ns) after the first frame end of
the step left, and that end comes at most 85 + 43 ns after the port's own frame would
have ended. The early period therefore ends at most 288 ns plus the margin after that
time. A frame that follows a skipped one ends D(L') after it, which is later whenever
both steps have L of 7 or more (D of 320 ns). Such a frame therefore always counts, even
from a port 85 ns ahead of the others. An early frame that began within 85 ns of the
others' frames of the step left reaches the core at most 128 ns after the first of
them, so it ends inside the early period with 32 ns to spare.

Frame count per cycle
~~~~~~~~~~~~~~~~~~~~~

Every port must deliver exactly P frames per emulated cycle, one for each step. The
sequencer counts, for each port and cycle, the frames attached to the cycle's steps and
notes whether any frame was discarded or any step was left without a frame. A stale
record discarded at the phase-0 step of cycle c + 1 whose header names cycle c is
counted in cycle c, so a late frame counts in the cycle it belongs to.

The count of cycle c is checked when the port's record pointer leaves the phase-0 step
of cycle c + 1, because by then every record of cycle c has been taken. The cycle is
good when exactly P frames were attached, none was discarded and no step was left
without a frame. Otherwise COUNT_ERRORS of the port counts once for the cycle. P is the
phase count of the program half of the cycle's steps. A cycle is checked only if the
port's pointer entered its phase-0 step with the expectation in force and the port kept
its link up until the check, so no error is counted for the cycle of an acquisition, a
link drop or a core reset. A drop during (c + 1, 0) before the pointer leaves it means
that cycle c is not checked.

A wrong count always comes with a flush inside the cycle, at the step where the extra or
missing frame showed, because a discarded record, an ahead record and a step closing
without a frame each flush the port. The check therefore adds no flush of its own, and
the port rejoins at its next good phase-0 frame with the expected cycle, whatever the
count of the cycle before. The egress header of every step carries the expected cycle,
which the sequencer captures at the cycle boundary, never a port's own cycle number.

The cases below take P = 4, L of 7 or more, a port p that is live in cycle c, and
frames that all end inside the skew window. A step of the valid mask named "bit p clear" is
sent with bit p of the mask clear and the slots fed by p zero. Every other port is
unaffected in every case.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Port p sends
     - Steps of the egress
     - Counters of port p
   * - one frame too many: a repeat of (c, 1) between (c, 1) and (c, 2)
     - the repeat is discarded at step (c, 2), so bit p is set in (c, 0) and (c, 1) and
       clear in (c, 2) and (c, 3), two steps. Bit p is set again from (c + 1, 0).
     - COUNT_ERRORS + 1, FLUSHES + 1
   * - one frame too few: nothing in the time of (c, 1)
     - the port leaves (c, 1) without a frame. Bit p is clear in (c, 1), (c, 2) and
       (c, 3), three steps, and set again from (c + 1, 0).
     - COUNT_ERRORS + 1, DROPS + 1, FLUSHES + 1
   * - a repeat of (c, 1) in place of (c, 2)
     - the repeat is discarded at (c, 2) and the port leaves (c, 2) without a frame when
       its (c, 3) record arrives. Bit p is clear in (c, 2) and (c, 3), two steps.
     - COUNT_ERRORS + 1, DROPS + 1, FLUSHES + 1
   * - records slipped by two steps: two extra frames, both repeats of (c, 1), between
       (c, 1) and (c, 2)
     - both repeats are discarded at step (c, 2) and the record of (c, 2) is attached to
       it. Bit p is clear in (c, 2) and (c, 3), two steps, and set again from (c + 1, 0).
     - COUNT_ERRORS + 1, FLUSHES + 1
   * - the frame of (c, 3) so late that its header arrives after step (c, 3) has closed
     - the port has no frame in (c, 3), and the late record is discarded at (c + 1, 0) and
       counted in cycle c. Bit p is clear in (c, 3), one step, and set again from
       (c + 1, 0).
     - COUNT_ERRORS + 1 for cycle c only, DROPS + 1, FLUSHES + 1
   * - the header of (c, 2) in place of (c, 1), then (c, 2) and (c, 3) as usual
     - the port leaves (c, 1) as ahead, its early end drops it from (c, 2), and its real
       (c, 2) frame is discarded at (c, 3). Bit p is clear in (c, 1), (c, 2) and (c, 3),
       three steps.
     - COUNT_ERRORS + 1, DROPS + 2, FLUSHES + 1
   * - nothing from (c, 1) to (c + 2, 2) with link up, then (c + 2, 3) on as usual
     - each of the ten steps closes on the other ports' window, or on the hold limit
       (see Skew window and dropped frames), and the port leaves it without a frame. Its
       (c + 2, 3) frame is attached with the port still flushed. Bit p is clear from
       (c, 1) to (c + 2, 3), eleven steps, and set again from (c + 3, 0).
     - COUNT_ERRORS + 3 (cycles c to c + 2), DROPS + 10, FLUSHES + 1

In every case COUNT_ERRORS counts when the port's record pointer leaves step (c + 1, 0),
which is normally when the record of (c + 1, 0) is attached, a few core cycles after its
header arrives. If the port's frame of (c + 1, 0) is itself bad, the
port stays flushed until its next good phase-0 frame, and the cycle c + 1 is counted by
the same rules. A port whose own cycle and phase numbering stays behind or ahead of the
others never matches a step and stays flushed, with one count error per cycle, until it
sends the expected phase-0 frame in the time of the phase-0 step.

Expectation and acquisition
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once acquired, the sequencer expects the next phase for every step, and at a cycle
boundary (phase P-1 to phase 0) the last cycle number plus one, mod 2^24. The cycle
number that goes into the egress header is this expected cycle, captured at the boundary.

After start-up or a core reset there is no expectation, and every record attaches to the
oldest step whatever its header. The sequencer takes phase and cycle from that step when
more than half of the records attached to it and not dropped at its window carry the same
cycle and phase in frames that ended in the window with a good CRC. A record whose frame
failed its CRC still counts in the total. That step is used only to acquire. Every port
starts flushed and joins at its next good phase-0 frame with the expected cycle.

Dropped records are left out of the total because the links come up one by one. Take
ports 1 and 3 up one frame before the others, after a board reset. Their frames of
(c, 3) attach to the open step and their ends open its window. The others' first
headers are of (c + 1, 0) and arrive about when that window opens, so they attach to the
same step and their frames end a whole frame after the window has closed. Counted in the
total, the six dropped records would leave two of eight, and the next step would see the
same split one frame later, since ports 1 and 3 now have the record of (c + 1, 0) waiting.
The image would never acquire. With the dropped records left out, two of two agree on
(c, 3). The six later ports then leave (c + 1, 0) as ahead, because their record of it was
taken by the acquisition step, and join at the next phase-0 frame.

With an expectation in force, every step is voted on when it closes, and each port gives
at most one header to the vote. That is the header of its record attached to the step,
if the frame ended in the window with a good CRC and was not dropped. Otherwise it is the
port's off-step header, if it has one (see Frame association). If more than half of the
counted ports give the same cycle and phase, and these are not the expected ones, the
sequencer reacquires from them. That step is treated as an acquisition step, with every
port invalid and no egress frame, and every port is flushed again and rejoins at its
next good phase-0 frame with the new expected cycle. The count is taken against the
counted ports, never against the headers given, so a single port or a minority never
moves the expectation, even in a step that the other ports left without a frame.

The counted ports are the ports with link up that are not silent. A port is silent when
it sent nothing in the time of the last step that closed on a window (it had no record
attached, discarded or taken as ahead there, and none waiting when the step closed),
and no header has reached its frame tracker since. Its first header, or a link drop,
ends the silence. A board that keeps its link up and sends only IDLE is therefore left
out of the count one step after it stops, and a board that sends anything at all, even
stale or bad frames, is never left out. The hold limit counts against the same ports
(see Skew window and dropped frames).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports 4 to 7 keep link up and send nothing, then
     - Outcome
   * - ports 0 to 3 restart at another cycle
     - ports 4 to 7 are silent after the first step that closed on ports 0 to 3, so four
       of four counted ports agree and the image reacquires from ports 0 to 3. Without
       the rule four of eight is not a majority, and ports 0 to 3 would stay flushed
       until a core reset.
   * - ports 0 and 1 restart, ports 2 and 3 stay on
     - two of four counted ports is not more than half, so there is no reacquisition
       and ports 0 and 1 are flushed alone
   * - ports 0 to 3 send nothing in the time of one step
     - three of four counted ports leaving make the majority of the hold limit, and the
       step closes 20 cycles after the third leave
   * - every port sends nothing
     - no step closes on a window, so no port becomes silent and the open step waits

The acquisition step is never published. While there is no expectation the table holds
the oldest step only, and the records of the next step wait in the frame trackers. The
vote of a step without an expectation acquires as soon as it finds its majority, before
the step retires, so the next step's context is made with the new expectation while its
records are still arriving. That step is published, and a port whose frame of that step
is a good phase-0 frame joins there. When the sequencer reacquires with an expectation
in force, the acquisition is taken at the retire, and every step whose context was
already made is not published either.

The first step after an acquisition still starts later than a running step, because its
records wait in the frame trackers until the acquisition step's window has closed, the
vote has found its majority and the next context is made. While there is no expectation
the sequencer clears the region of the step after the acquisition step ahead of time, over
all 32 rows because that step's length is not known before the vote, so the first step
does not wait for its clear as well. The acquisition step's own region is not cleared,
because a step without an expectation is never expanded and never sent. Counted from the
core cycle t0 of the first frame end of the acquisition step (``frame_end`` of the
tracker), the start goes through the stages below. Candidate i is the position, in port order, of the first port whose header is in
the majority. It is at most 3 when all eight ports are attached and at most 7 otherwise.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Core cycle
   * - Skew window closed (12 cycles, close decided a cycle ahead)
     - t0 + 14
   * - Majority found, acquisition
     - t0 + 18 + i
   * - Running expectation moved past the acquisition step, next context made
     - t0 + 24 + i
   * - Context in the port's own copy (broadcast of one entry per cycle, 4 cycles more
       when the entry's turn meets the retire of the acquisition step)
     - at most t0 + 31 for i of 1 or less, t0 + 28 + i otherwise
   * - Record compared, popped and attached, ``start``
     - 6 cycles after the copy

The start therefore comes at most 37 cycles after t0 with every port attached, and at most
41 with i = 7. With frames back to back a port's next header edge comes 6 cycles after its
own frame end edge, which is t0 or later. So every port starts the first step after an
acquisition at most 35 core cycles after its own header edge, which is 30 cycles more than
the 5 of a running step. This is the start-up bound. The compiler's cycle model starts the
first modelled step of every port 30 cycles late (``acquire_start_cycles``, Fanout
compiler, section Cycle model).

The ports do not start that step on their own header edges. Every port whose record is
waiting starts on one common core cycle T, because the acquisition drops every port's copy
of the context, the broadcast then offers the new entry to all ports in the same cycle, and
the comparison, pop, attach and start take the same 6 cycles on each. The entry also
becomes ready for starts, with its clear done, for every port at once. A port whose header
edge comes after T - 5 starts 5 cycles after its own header edge, as in a running step. Port p with header
edge h(p) therefore starts max(0, T - 5 - h(p)) cycles later than a running step, and the
port whose frame arrives first waits longest. Two ports differ in that delay by at most the
distance between their header edges. The headers of a step reach the core within 12 core
cycles of each other (see Skew window and dropped frames), so the start delays of the
first step after an acquisition spread over at most S = 12 cycles, the skew window. With
the latest at the bound every delay lies between 18 and 30 cycles. A port that has to
discard a stale record first starts 4 cycles after T, and neither bound covers that case.
In ``collide_dense`` at commit 1a88514 the header edges were 0, 2, 1, 2, 1, 0, 1 and 1
cycles apart and the delays 23, 21, 22, 21, 22, 23, 22 and 22, so every port started on
the same cycle, as every expanding port did in the other six scenarios of that run.

The bound needs the clear ahead to have ended before the first start of the next step.
After start-up and after every link was down the table has been empty far longer than a
clear. After a core reset in running traffic the margin is small at short frames. In the
cycles after the release the acquisition step's context is made and its region passed
over, and the clear ahead follows at once. The stages below count core cycles from the
release, as the sequencer's unit testbench sees them with a clear of one cycle per row
and no crossbar write in the way (none comes during an acquisition).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage after a core reset
     - Core cycle
   * - ``clear_start`` of the clear ahead, 32 rows
     - 5
   * - ``clear_busy`` low again (the testbench samples its clear model a cycle later under
       Verilator)
     - 38 to 39
   * - First start of the step after the acquisition, L = 1
     - 41 or later

The clear ahead can hold the first start of the next step until cycle 41 at most. That
start is counted against its own header edge. The frame tracker discards a header that
arrives during the reset, so the acquisition step's first frame has its header edge at the
release or later, its end 3(L + 1) cycles after that, and the next header edge 6 cycles
after the end. At L = 1 that is cycle 12 or later, so a start held to cycle 41 comes at
most 29 cycles after its header edge, inside the bound, and at longer L the header comes
later still. The start-up bound of 35 cycles therefore holds after a core reset at every
L. In the testbench the earliest first start came at cycle 41.

The clear ahead also needs its region free, that is, sent by every framer that owed it,
and the framers are still sending the steps published before the reset. After a core
reset the steps therefore go on from the region after the one of the last step published,
which is the region published longest ago. The acquisition step takes that region, last
published three steps before the last step, and the clear ahead the next one, last
published two steps before it. A framer is at most one frame behind the last ready,
because the ready spacing holds each ready to the end of the frame before, so both regions
have been sent by the release. Numbered from 0, the clear ahead could fall on the region
of a long frame still going out.
With phase 0 at L = 128 and a core reset in the IDLE words before a frame of L = 1, that
frame goes on for the latency and more after the release, and the first start after the
acquisition waited for it.

Before the acquisition step's own region was passed over, its clear came first. With
phase 0 at L = 128 the clear of the acquisition step took 32 rows as well, and the first
start after a core reset at L = 1 came up to 30 cycles beyond the bound in the testbench.

The unit testbench checks this in two programs, every phase at L = 1, and phase 0 at
L = 128 with the other phases at L = 1. In each it resets the core between frames, before
a frame of phase 3 and before one of phase 1 in turn, so that the long frame of phase 0 is
still going out at the second release, from the region that steps numbered from 0 would
clear ahead. It releases the reset 0 to 8 core cycles after the first frame begins, so
that the first headers come just after the release or are lost in the reset. Over the 36
releases the first start of every port after the acquisition came 25 to 32 cycles after
its header toggle (the testbench counts from the toggle, 3 cycles before the header edge,
so the bound is 38 and a running step takes 8), at commit 56333ad under Verilator and
Icarus. The acquisitions at start-up give 24 to 32.

When the sequencer reacquires with an expectation in force, no clear ahead runs and none
is needed. The steps whose contexts were already made lose their expectation, are passed
over by the clear and go unpublished, so the first step with the new expectation is at
most four steps after the acquisition step. Its context is made once the running
expectation has moved past the table, two cycles per entry, before that step's header
arrives, and its region is cleared in order as in running traffic. Only a phase-0 step
expands, because every port is flushed, and its first expanding start comes as in a
running step. Over every reacquisition of the unit testbench (majorities that fall behind,
restart, move one step ahead or follow a port one step ahead, and seven ports that move to
a new cycle) the first expanding start of every port came at most 8 cycles after its
header toggle, in 53 starts (commit 56333ad). The compiler's model delays step 0 of every
program by ``acquire_start_cycles``, which therefore covers this case as well.

The top-level runs at commit 51d418a give the start delays beyond the 5 cycles of a
running step below, for every port of the first step after the acquisition at start-up.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Scenario
     - L
     - Delay, release 1.0
     - Delay, clear ahead
   * - ``full_rate``
     - 128
     - 48 to 50
     - 20 to 22
   * - ``backlog_start``
     - 32
     - 24 to 26
     - 20 to 22
   * - ``l2_full_rate``
     - 2
     - 20 to 22
     - 20 to 22
   * - ``l1_full_rate``
     - 1
     - 23 to 25
     - 23 to 25

A program with no slack in its lists (every list at the per-port limit) cannot make up a
late start, because each expander needs the whole step time for its list. Every later step
then starts and finishes as late, until a gap in the frames absorbs the delay. At L = 1
and 2 the delay is carried through the egress as well. The first step is published late,
the ready spacing holds every later step to the same latency while frames stay back to
back, each region is released as much later, and at these lengths the release sets when
the region of the step four later is cleared and started. Either way a later step starts
no later, against its header, than the first one. The tail check compares each step with
the model's worst step of the same phase, so the model's delayed first step bounds the
later steps of phase 0. The model carries the delay only through an expander's own
backlog, not through the egress, so at L = 1 and 2 a program of several phases can start a
step of another phase later than the model does. The committed scenarios at these lengths
have one phase. The per-port limit does not change (see Per-port copy limit). In the runs
above the model's last write is 8 cycles later than the measured one in every later step
of ``backlog_start`` (tail 34 cycles in every step), 8 to 13 cycles later in
``l1_full_rate`` (33 to 35 cycles) and 13 to 20 cycles later in ``l2_full_rate`` (21 to 31
cycles).

The sequencer drops the expectation when a step that has one closes while no port has
link up (see Skew window and dropped frames). Every step in the table loses its
expectation with it and is not published, every port is flushed, and the next step that
receives frames acquires as after a core reset. Without this rule the steps would run on
with no frame to pace them, and the expectation would no longer name the frames that
arrive when the links return.

Off-step headers are what let the vote follow a majority that moves by less than a
cycle. A majority that falls behind (a stale record in the time of the step) or moves
one step ahead (an ahead record whose frame ends in the time of the step) attaches
nothing to the step, and without its off-step headers the minority that stayed on the
expectation would keep it. A majority that moves further than that sends records that
attach as mismatches and vote as before.

The image follows the majority in the step in whose time the majority's first moved
frames end, which becomes the acquisition step. It is not published, and neither is any
step whose context was already made, at most three more because the table holds four.
Publication therefore resumes at most four steps after the change (three steps after
it for the five ports that fall behind, restart or move ahead in the sequencer's unit
testbench at commit 7474da7), with mask 00 until the
next phase-0 step, where the majority's ports rejoin. With P phases they are valid again
at most 3 + P steps after the acquisition step.

If every port falls behind the expectation by less than a cycle, no record attaches to
the expected step, the step's window never opens and it waits until the ports' headers
reach it. Every port then attaches a record and the off-step headers are replaced, so
there is no reacquisition and the slip costs egress frames only while the step waits.

The cases below take P = 4 and eight live ports with frames back to back. Ports a are
five of them and ports b the other three, or the other way round. "Restart" means that
the ports send (c - 1, 0) in the time of (c, 2) and carry on from there, one frame per
step, so that they are six steps behind.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Steps of the egress
   * - five ports a send (c, 1) again in the time of (c, 2) and carry on one step
       behind, three ports b stay on
     - the five stale records of (c, 1) are off-step headers of the step expected as
       (c, 2), which becomes the acquisition step with (c, 1). Ports a are valid again
       from the next phase-0 step published. Ports b now run one step ahead, so each of
       their frames ends early and is dropped, and they stay flushed.
   * - five ports a restart, three ports b stay on
     - the five stale records of (c - 1, 0) are off-step headers of the step expected as
       (c, 2), which becomes the acquisition step with (c - 1, 0). Publication resumes
       with mask 00 at most four steps later, and ports a are valid from (c, 0) of the
       new count. Ports b send headers that are several steps ahead of the new count, so
       they attach as mismatches and stay flushed.
   * - three ports a restart, five ports b stay on
     - no reacquisition. Ports a are flushed from (c, 2) on and stay flushed, because
       their records are stale and then more than a cycle behind. Ports b are unaffected.
   * - five ports a send (c, 3) in the time of (c, 2) and carry on one step ahead, three
       ports b stay on
     - the five early ends give off-step headers (c, 3) to the step expected as (c, 2),
       which becomes the acquisition step with (c, 3). Ports a are valid again from the
       next phase-0 step published. Ports b now send records one step behind, which are
       stale, and stay flushed.
   * - three ports a move one step ahead, five ports b stay on
     - no reacquisition. Ports a leave (c, 2) as ahead, every later frame of theirs ends
       early and is dropped, and they stay flushed. Ports b are unaffected.
   * - port 7 moves one step ahead, and two steps later ports 0 to 3 move one step ahead
       as well
     - port 7 alone is flushed, and in every step it gives the next step's header from
       its early ends, one header of eight. When ports 0 to 3 follow it, the step in
       whose time they move gets five headers of the next step and becomes the
       acquisition step. Ports 4 to 6 now run one step behind and stay flushed.

When only three ports move, the counters of the other five do not change. The moved
ports count as follows in the sequencer's unit testbench at commit 7474da7, with L = 8,
from the step before the change until every port has rejoined.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Counters
   * - five ports a fall one step behind
     - ports a: COUNT_ERRORS + 0, DROPS + 2, FLUSHES + 1, as in the next row. Ports b:
       FLUSHES + 1 in every cycle, as for a minority one step ahead.
   * - five ports a restart
     - ports a: COUNT_ERRORS + 0, DROPS + 2, FLUSHES + 1. The drops are the acquisition
       step and the step after it, whose record was compared before the vote. Ports b:
       FLUSHES + 1 at the acquisition.
   * - five ports a move one step ahead
     - ports a: COUNT_ERRORS + 1, DROPS + 3, FLUSHES + 1 or + 2. The drops are the
       ahead leave, the early end and one more early end in the step made before the
       acquisition. The records of ports a run a step ahead, so the count of cycle c is
       checked, and found wrong, before the vote. Their phase-0 frame makes them live
       again if its expander starts before the acquisition, which then flushes them a
       second time. That order is a race of a few core cycles, and either count is
       correct. Ports b: FLUSHES + 1. The drops
       count one per step until publication resumes, which the bound above allows to take
       up to 4 steps. ``majority_one_ahead`` at the top level resumed after 4 steps and
       counted DROPS + 4 (commit 5f380d4).
   * - three ports a restart
     - ports a: FLUSHES + 1, and DROPS and COUNT_ERRORS for as long as they stay off
   * - three ports a move one step ahead
     - ports a: DROPS + 1 in every step, and FLUSHES + 1 in every cycle, because the
       expander of a phase-0 frame starts before its early end is seen and makes the port
       live until then

Skew window and dropped frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The skew window is 12 core cycles, 128 ns. It opens in the core cycle c in which the core
sees the first end of a frame whose record matched the step and whose CRC is good. In a
step without an expectation every attached record takes part, and any frame end opens
the window. A frame end seen
in cycle c + 12 or earlier is in time, including one seen in the very cycle the window
closes. A port whose frame has not ended by then is dropped for the step. Its expander
abandons its list at once and the port is flushed until its next good cycle boundary.

Abandoning at once matters. If the step waited for a missing frame, it would run into the
deadline and go out late, with every slot zero, and one missing frame would wipe out the
seven healthy ports.

At the pins, a frame end takes between d and d + 43 ns to reach the core, where the spread
is up to one port word of word-alignment phase (32 ns) and one core cycle of
synchroniser uncertainty. Frame ends that leave the partners within 85 ns of each other
(128 - 43) are therefore always in time. A frame end more than about 180 ns after the
first (128 + 43 + one core cycle) is always dropped, and between the two either outcome
is possible.

The end of a mismatched frame, or of a frame that failed its CRC, opens no skew window.
When only such ends have come, the step closes 12 cycles after the first of them at the
earliest, and only once no matched frame of the step is still arriving and more than
half of the counted ports (see Expectation and acquisition) have ended a frame in the
step or left it. With no counted port left, as when every link is lost inside a frame,
it closes on the 12 cycles alone. For example, while every board pauses after step s, port 3 sends one
extra frame with the header of s + 1 and a bad CRC, or a good frame whose cycle names no
step. One port of eight has ended a frame in s + 1, so the step waits, and the other
ports' frames open its window as usual when they come. Port 3 alone is flushed, and its
own frame of s + 1 is discarded as stale at s + 2. The hold limit below does not act on
a step with such an end. It closes by this rule instead, a few cycles after the majority
is reached, also when that majority is made of ports that left. As with the hold limit,
a minority that sends such frames while the others pause keeps the step open.

A step whose window has not opened closes as soon as no port can still end a frame in
it. That is the case when every port with link up has left the step, either without a
frame (its record was ahead, or it had none when the step before closed) or with its
frame dropped because its link fell, and also when no port has link up at all. The
step closes a few core cycles after the last port leaves. A step that closes this
way has no deadline and is never late. If it has an expectation, it is published with
every bit of the valid mask clear, unless no port has link up, in which case the
expectation is dropped (see Expectation and acquisition). A step without an expectation
does not close while no port has link up, so after start-up the sequencer waits for
traffic with one open step and starts no expander.

Without this rule a step that every port leaves without a frame end would never close.
The next step's context is made only after an expander has started the step before, so
every later record would wait and egress would stop until a core reset.

A port can also hold a step open while it is outside any frame of it, for example when
it keeps its link up and sends only IDLE. If the other ports have left the step without a
frame end, nothing would open the window. We therefore bound the wait. Once more than
half of the counted ports (link up and not silent, see Expectation and acquisition) have
left an expected step whose window has not opened,
and no port is inside a frame whose record matched the step, the step closes 20 core
cycles (213 ns) after the leave that made the majority. That is the hold limit. A port
that still has no record for the step leaves it as missing, and a port whose mismatched
frame has not ended is dropped, as at a window close. A record that arrives in the
meantime stops the count only if it matches the step, and the step then waits for that
frame to end as usual. A frame end opens a window, which then decides as usual.

The limit is set by a port that starts late but within the skew rules. Every frame of a
step has the same length, so headers leave the partners with the same spread as frame
ends and reach the core within 85 + 43 = 128 ns, 12 core cycles, of each other. A
record is attached, or leaves as ahead, through the same pipeline, so the late port's
record is attached at most 12 cycles after the leave that made the majority, or 16 if it
first has to discard one stale record. Both are inside the 20 cycles.

The bound needs a majority, so it never acts while boards pause together (nobody has left
the step) or when a single port or a minority sends a stray header of the next step
during such a pause. Both keep the step open with no deadline, as before. The vote and
publication of a held step follow as for any step, and the ready spacing then holds the
next step's ready until D(L) after the held step's ready. In the sequencer's unit
testbench at commit 7474da7 (P = 4, L = 8, the second case below) the next step's ready
came 475 ns after its last frame end toggle, against 296 ns for the step before the held
one. With the
crossing and the first egress word that stays well inside the 1 us bound.

A held step, or any step that every port leaves without a frame, has no in-time frame end
and is empty. Followed by a shorter phase it would make the next steps miss the 1 us
bound if it were sent. It closes about when the next step's frames begin, and its egress
frame still takes D(L) of its own phase, D(L) = 32(L + 3) ns. The next step's frames end
D(L') later, but its egress cannot start before the empty step's egress has ended, so its
latency would grow by D(L) - D(L'), about 1.64 us with L = 40 followed by L' = 8 and about
3.7 us with L = 128 followed by L' = 32. Each egress frame chains on the one before, so
the added latency would stay on every following step while the frames come back to back.
The egress wait therefore withholds the empty step (see Egress wait).

The cases below take P = 4 and L = 8, with every port live before the event and
frames back to back. Steps are counted from (c, 1).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Steps of the egress
   * - every port sends nothing in the time of (c, 1), then carries on with (c, 2)
     - (c, 1) closes when the last port's record of (c, 2) is taken as ahead, and is
       published with mask 00. So are (c, 2) and (c, 3). Every bit is set again from
       (c + 1, 0). No step goes unpublished.
   * - only port 0 has link up, and it sends nothing in the time of (c, 1)
     - (c, 1) is published with mask 00, and so are (c, 2) and (c, 3). Bit 0 is set again
       from (c + 1, 0). No step goes unpublished.
   * - every link drops in the middle of the frame of (c, 1) and is up again in the
       middle of (c, 3)
     - (c, 1) closes a few core cycles after the last link is seen down, and the
       expectation is dropped. Nothing is published for (c, 1), (c, 2) and (c, 3).
       (c + 1, 0) is the acquisition step, and (c + 1, 1), the fourth step after (c, 1),
       is published with mask 00. Every bit is set again from (c + 2, 0).
   * - every link drops between frames and stays down for two steps
     - the open step closes with no port link up and the expectation is dropped. The
       first step whose frames end after the links return acquires, and publication
       resumes with the step after it.

Each port in the first two cases counts one drop, one flush and one count error for
cycle c, as for a single port that sends one frame too few (see Frame count per cycle).

The next two cases also take P = 4 and L = 8. Port 3 keeps its link up and sends no
frame from (c, 1) to (c + 2, 2), and frames again from (c + 2, 3). The other seven are
live.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Steps of the egress
   * - the other seven send every frame on time
     - each step closes on the window opened by the other seven and port 3 leaves it as
       missing. Bit 3 is clear from (c, 1) to (c + 2, 3) and set again from (c + 3, 0).
       The other seven are valid in every step.
   * - the other seven send nothing in the time of (c + 1, 2), then (c + 1, 3) on time
     - the seven leave (c + 1, 2) as ahead. Port 3 is silent by then, so four of the
       seven counted ports make the majority, and the step closes on the hold limit
       20 core cycles after the fourth of them has left, and is published with mask 00. (c + 1, 3) is
       published with mask 00 too, and the seven are valid again from (c + 2, 0). Port 3
       is as in the case above.

Deadline
~~~~~~~~

The deadline timer runs for 64 core cycles (683 ns) from the latest in-time frame end of
the step. If the step is not ready when it expires, every expander still on the step is
aborted, the crossbar cancels the step's pending requests, and once the write pipeline
has drained the step is published with late set. A step that becomes ready in the cycle
the timer expires is not late. The framers send every slot of a late step as zero. Its
header still carries a valid mask. Bit p is set when it would be set in a timely step and
expander p's last copy was granted in the deadline cycle or before, so that the copy is
still written. Such an expander reports ``done`` within two cycles of the deadline,
because ``done`` follows the last grant by two cycles and the abort reaches the expander
only a cycle after the deadline, after which its ``done`` comes at the third cycle or
later. The sequencer therefore decides the late mask two cycles after the deadline, from
the ``done`` seen by then. A port whose last copy is granted in the abort cycle is
written too, but is cleared, because its ``done`` cannot be told from an aborted one.
The decision rests on these two fixed delays, the abort reaching the expander a cycle
after the deadline and ``done`` two cycles after the last grant, so a register added in
either path must move it.

The mask of a late step changes no slot. Every slot of a late frame is zero whatever the
mask, so a set bit only tells the partner that port p's copies were complete when the
step went late. It never marks a zero slot as a value.

The sequencer's unit testbench checks this on a late step in which expanders 3, 4 and 5
report ``done`` 1, 2 and 3 cycles after the deadline. Bits 3 and 4 are set and bit 5 is
clear. With the earlier rule, which kept only the ports whose ``done`` came before the
deadline cycle, the same step had bits 3 and 4 clear as well.

The compiler holds the tail of a step to 61 core cycles from the availability of the
last slot, which is about 3 core cycles before the frame end reaches the core. An
accepted program therefore never reaches the deadline at zero skew, and the deadline
catches whatever the compiler's model did not.

Ready and ready spacing
~~~~~~~~~~~~~~~~~~~~~~~

A step is ready when every port taking part has ended its frame or been dropped, every
expander has finished or abandoned the step and the crossbar has written every copy of
it. To publish the step, the sequencer writes its header fields into the step header of
its region, sets the ready region and flips the ready toggle, which both link sides
synchronise.

Ready for step N+1 is published no sooner than 3(L_N + 3) core cycles after ready for step
N, which is exactly D(L_N). A framer that is still sending frame N chains frame N+1 on the
link cycle after its CRC word, while an idle framer (one that skipped step N, or one that
has just become active) starts on the ready itself. The spacing makes the ready of step
N+1 arrive no earlier than the chained framers finish frame N, so both kinds start
together. Without it, a framer rejoining running traffic would start hundreds of
nanoseconds ahead of the others.

The spacing costs no throughput. By the ingress spacing rule, the frames of step N+1 end
at least D(L_N) after those of step N, so a step at steady latency is never held.

The sequencer itself retires at most one step every 12 core cycles, which is D(1). The
vote over eight ports takes 11 cycles (one candidate per cycle and a three-stage
compare) and the retire one more. Any further cycle in this loop makes the latency grow
by a cycle per step at L = 1 with frames back to back.

Egress wait
~~~~~~~~~~~

An egress frame that takes longer than the ingress frames behind it delays every later
egress frame while the frames come back to back. Two rules keep the latency within 1 us
then, and both retire the oldest step without publication. Such a step is withheld. No
egress frame is sent for it, its region is free for the next clear at once, LATE_STEPS
counts it, and the ready spacing of the next step still counts from the last step
published. Every framer follows the one ready toggle, so the egress skew is unchanged.

The first rule withholds an empty step in front of a shorter one. A step is empty when it
closed without any in-time frame end, because every port left it or on the hold limit
(see Skew window and dropped frames). Its mask is 00 and every slot of its frame would be
zero. It is withheld when the next step's L is shorter than its own. Sent, its frame would
take D(L), while the frames of the next step end about D(L') after the empty step closed,
so the next ready would wait D(L) - D(L') for the spacing and every later step as long.
Withheld, it gives back the whole D(L), which is always more than the excess. At an equal
or longer next L the empty step is sent with mask 00, as in the Skew window tables. The
sequencer compares the two lengths in the cycles before the empty step retires. The next
step's context is made a few cycles after the close, once an expander has passed the empty
step, and the vote takes 11 cycles more, so the next L is known by then. If the next
context has not been made, the empty step is sent and the second rule applies.

The second rule covers every other cause of a late ready, such as ingress frames closer
together than the spacing rule allows. The sequencer counts, per step, the core cycles
since the latest in-time frame end of the step reached the core, or since the step closed
if no frame ended in it. When the oldest step is ready to retire apart from the ready
spacing, it adds the cycles that the spacing still holds it. If the ready toggle would
then change more than 74 core cycles after the tracker's ``frame_end`` of that latest
frame end (more than 73 cycles after the close, for a step without one), the step is
withheld.

The 74 cycles come from the latency budget. The last ingress bit takes 48 + 53 = 101 ns
to reach the core as ``frame_end``, and the ready toggle 40 + 24 + 40 = 104 ns to become
the first egress bit (see Latency). That leaves 795 ns, or 74 whole core cycles, for a
latency of at most 994 ns. A late step is ready about 70 cycles after its latest frame end
(see Late steps), so the second rule withholds a late step only when the ready spacing
holds it as well. Marking a step late instead would not help, because its frame would
still take D(L) and every later frame would stay as late. Each withheld frame moves every
later one D(L') earlier, so the latency falls by a frame time per withheld step until a
step meets the 74 cycles again.

The cases below take P = 4, phase 1 at the longer length L and phases 0, 2 and 3 at L',
with every port live before the event, frames back to back and the IDLE words of the
spacing rule before a shorter frame. In the first two rows the time of (c, 1) passes with
no frame and the frames of (c, 2) follow as usual. In the next two, port 3 has also sent
nothing in the time of (c, 0), so it is silent, and (c, 1) closes on the hold limit. In
the last two, every port sends (c, 2) in the time of (c, 1), right after (c, 0), and
carries on one step ahead, so (c, 1) closes as soon as every port has left it. In every
case (c, 1) is empty and longer than (c, 2), so exactly (c, 1) is withheld, and the steps
after it are sent at the latency of running traffic. (c, 2) and (c, 3) carry mask 00,
because every port was flushed by the missed or ahead step, and every bit is set again
from (c + 1, 0). In the held cases bit 3 is clear in (c, 0) as well.

.. list-table::
   :header-rows: 1
   :widths: 34 10 16 40

   * - Event
     - L, L'
     - Withheld
     - Steps sent from (c, 2) on, egress after the last end toggle
   * - every port misses (c, 1)
     - 40, 8
     - (c, 1)
     - at most 341 ns, (c, 2) at 335 ns
   * - every port misses (c, 1)
     - 128, 32
     - (c, 1)
     - at most 340 ns
   * - port 3 silent, the other seven miss (c, 1)
     - 40, 8
     - (c, 1)
     - at most 341 ns
   * - port 3 silent, the other seven miss (c, 1)
     - 128, 32
     - (c, 1)
     - at most 340 ns
   * - every port one step ahead from (c, 1)
     - 40, 8
     - (c, 1)
     - at most 343 ns
   * - every port one step ahead from (c, 1)
     - 128, 32
     - (c, 1)
     - at most 343 ns

The counters of the ports are those of the same events without the egress wait (see Skew
window and dropped frames and Frame count per cycle), and LATE_STEPS goes up by one. The
sequencer's unit testbench runs the six cases at commit b952735 under Verilator and
Icarus. It checks that exactly (c, 1) is withheld, that LATE_STEPS goes up by one, that
(c + 1, 0) is sent with every bit set and that every step sent from (c, 2) on starts its
egress within 888 ns of its last end toggle (1 us less the 48 ns before the toggle and the
64 ns after the start of its stand-in framer). The egress figures above are from the
Verilator run. With the rule of the empty step left out, the second rule alone withheld
(c, 2) and (c, 3) at L = 40 and 8, and (c, 2), (c, 3) and the fully valid (c + 1, 0) at
L = 128 and 32 and one step ahead at L = 40 and 8. In the first case the first step sent
after them started its egress 631 ns after its last end toggle.

The testbench also runs the second rule at its limit. For the frame-end count, (c, 2) at
L' = 8 follows (c, 1) at L = 40 with 14 to 16 IDLE words instead of 32, so the ready
spacing of (c, 1) holds (c, 2), and the expanders of (c, 1) are slowed a cycle at a time
past the vote. For the count after a close, every phase is at L = 8, every port sends
(c, 2) right after (c, 0), so (c, 1) is empty but not longer than the next step, and the
expanders of (c, 0) are slowed so that the spacing holds (c, 1). The testbench counts from
the clock edge on which it sees the tracker's ``frame_end``, or the sequencer's close, to
the one on which it sees the ready toggle change, and for a withheld step it takes the
ready that the spacing would have given. Both limits are reached exactly, at commit
b952735 and again at 56333ad, under Verilator and Icarus.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Count
     - Latest ready sent
     - Earliest ready withheld
   * - from the latest frame end, limit 74
     - 74
     - 75
   * - from the close of a step without a frame end, limit 73
     - 73
     - 74

Validity and flush
~~~~~~~~~~~~~~~~~~

Bit p of the valid mask is set when port p is live for the step and its frame ended in
the window with a good CRC, a header that matches and the right frame count. The CRC of a
port is known only at its frame end, after its copies were written, so the framer applies
the mask when it sends.

A port is flushed when its link drops, its CRC fails, its header's cycle, phase or L is
not the expected one, its frame is missing or late, it holds a step up to the hold limit,
or it delivers a stale or ahead record (see Frame count per cycle). It stays flushed until its next good phase-0 frame
with the expected cycle number.
A flushed port's expander skips its list, its bit in the mask is clear, and the slots
that it feeds go out as zero. The other ports carry on unaffected.

Egress frames
~~~~~~~~~~~~~

Once the sequencer has an expectation, an egress frame is sent to every active framer for
every step, even when no port is valid (every slot zero, mask 0). No egress frame is sent
for an acquisition step, for a step that closed while no port had link up, or for a step
withheld by the egress wait. When the sequencer reacquires with an expectation in force,
none is sent either for the steps whose contexts were already made.


Copy engine and egress buffer
-----------------------------

Expanders and crossbar
~~~~~~~~~~~~~~~~~~~~~~

Expander p serves ingress port p. It starts a step with the step's phase, half and
region and its frame's base, then walks the list in order. A copy issues only once its
source slot s has arrived, that is once (arrived - base) mod 512 > s, where arrived is
the port's slot write pointer as seen in the core.

Each cycle the crossbar takes up to eight requests, each with a one-hot vector over the
32 banks. For each bank the lowest-numbered expander wins. If any bank has two or more
requests, the crossbar stalls. The winners leave, the losers keep their requests, and no
expander loads a new one. Eight requests on one bank thus drain in eight cycles. A winner
is written four cycles after its grant as the egress word {1, source port, value}.

Only the collision decision is a single-cycle loop. The grants and the request data leave
it and reach the egress banks through their own pipeline.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Stage
     - Registers
     - Cycle
   * - Collision loop
     - one-hot bank and loser rows per expander, the stall, and the check's own copies of
       the offers and losers. The request data sits in each expander and loads on its own
       take.
     - request, g
   * - Grant
     - one-hot winner per bank, bank use, request data held
     - g + 1
   * - Side
     - each bank's grant and use, and one copy of every expander's request data per side
     - g + 2
   * - Local
     - four copies of each bank's grant, one per quarter of the word, bank use, and one
       copy of every expander's request data per destination port
     - g + 3
   * - Write
     - egress write enable, address and data per bank
     - g + 4

The region clear writes only in bank cycles that the write stage leaves free, as the
local stage's bank use shows.

The stall is a register. Each expander registers the one-hot bank of its next offer and
the crossbar registers the losers next to the requests, so the next request set is
either the losers or the offers. Both sets are checked for a collision in parallel, and
the current stall only selects which result is loaded. The cycle behaviour is that of a
combinational stall. The check reads its own copies of the registered offers and losers
(256 bits each) and is kept as a tree of five LUT levels into the stall.

An abort does not enter the check. It clears the expander's request and loser rows as they
are loaded. A request of the aborted expander that wins its bank in the abort cycle is
still written, and every later one is dropped. The check of the abort cycle may still
count the aborted request, and a stall it causes holds the other requests for one more
cycle and drops nothing. A bank whose only requester lost to the aborted one is not
written in that cycle and is free for the clear. A grant made in the abort cycle is the
expander's last, so ``done`` follows two cycles after the abort, as after any last grant.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Copy engine timing
     - Core cycles
     - Symbol
   * - Source slot visible in ``arrived`` to crossbar request, expander not stalled
     - 4
     - E
   * - Crossbar grant to the write of the copy
     - 4
     - W
   * - Source slot visible in ``arrived`` to the write of its copy
     - 8
     -
   * - ``start`` to the first write, every source slot already there
     - 10
     -
   * - Last grant of a step to ``done``
     - 2
     -
   * - ``done`` to the last write of the step
     - 2
     -
   * - ``start`` to ``done``, empty list
     - 2
     -
   * - ``abort`` to ``done``, step still running
     - 2
     -
   * - ``abort`` to ``done``, step already drained
     - 1
     -

The expander registers its arrival progress (``arrived`` less the frame base) before the
arrival check, which accounts for one cycle of E. ``done`` means that every copy of the
step has been granted, because the expander's request row in the crossbar is empty. The
last copy is then still two cycles from its bank, so nothing may hand the region on at
``done`` itself, and nothing does. The sequencer registers the finished flags and then
the retire, so the step is published two cycles after ``done`` at the earliest, and its
ready toggle changes on the clock edge at which the bank takes the last copy at the
earliest. A framer sees the toggle only after it has crossed into the link domain. The next clear of the region waits for that step to be sent.
A framer reads the region only after the ready toggle has crossed into its link domain.
In every scenario the top-level testbench counts the copy writes of each region between
grant and bank, and fails if a framer inside a frame reads the region, a ready toggle
names it or a clear writes it while that count is not zero. It also fails a copy granted
into a region after the region's ready and before its next clear.

The compiler's cycle model uses E as its request pipeline and W as its write pipeline.
The copy engine unit testbench checks the slot, start, abort and ``done`` rows exactly.
The tail check of the top-level testbench compares the writes and ``done`` with the cycle
model.

The compiler orders each list so that at zero skew the eight expanders address different
banks, and the last source slot of a step, if it fans out to all eight ports, goes to
eight different banks.

Egress words and the region ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port has four banks (destination slot mod 4), each a 512 x 36 DP16KD in
pseudo-dual-port mode, written from the core and read from the link side. A bank word is
{written, source port, value}, 36 bits. Slot s of region r lives in bank s mod 4 at
address {00, r, s / 4}, so a region uses 32 rows of each bank and the framer reads four
slots with one address.

The framer sends a slot as its value only if written is set, the source port is valid in
the step's mask and the step is not late, and as zero otherwise. So a destination slot
that no copy wrote in this step goes out as zero, whatever the region held before.

The buffer holds four regions, one per step mod 4. Three are needed. With full frames back
to back, step N is still being sent when the first copies of step N+2 are written, while
step N+1 waits in between. Worked through for L = 128, step N's region is cleared again
about 6.3 us after its frame ended (1 us latency, 4.192 us of egress, 0.05 us for the
release to reach the core and at most 1.02 us of clear), while step N+3, the next user of
that region with three regions, needs it 8.5 us after. With two regions, step N+2 would
need it after 4.3 us, which is too early. We take four, which gives a whole frame more of
slack, keeps the region number to two bits and costs nothing, because a 36-bit DP16KD has
512 rows and the regions use 128.

Region clear
~~~~~~~~~~~~

Before step N's first write into region r, the core zeroes rows 0 to ceil(L_N / 4) - 1
of region r in every bank of every port. An expander starts step N only after that clear
is complete. A step without an expectation is never expanded or sent, so its region is
passed over without a clear. While the sequencer has no expectation, the region of the
step after the acquisition step is cleared before that step's context is made, over all
32 rows (see Expectation and acquisition). The clear uses bank write cycles that the
crossbar leaves free, and the crossbar always has priority. A bank takes at most 32 crossbar writes per step and at
most two steps can be writing while a clear runs, so a clear of 32 rows ends within
96 core cycles, 1.02 us.

The framer does not clear words as it reads them. That would need a write port on the
link side as well as on the core side, which is true dual-port mode, where a DP16KD is at
most 18 bits wide per port. The 36-bit word would then take two blocks per bank, eight
per port, and the egress buffers 64 RAMs instead of 32.

Region release
~~~~~~~~~~~~~~

Each framer reports a 3-bit Gray count of the frames it has sent. The core keeps, per
port, a flag for each region that was given to the port in a published step (its bit set
in the send mask) and that the framer has not sent yet. A framer sends in step order, so
every change of its sent count clears its oldest flag. The clear of region r starts only
when every active framer has sent every published step of region r, that is when no
active port has the flag of region r set. A withheld step sets no flag, so its region is
free at once. At most four steps are ever outstanding, so a count mod 8 is unambiguous.

A framer in reset is counted as released, so a link reset on one side never stops the
other side. When it leaves reset, its sent count is 0 and the core clears its flags. It takes part again only in steps published after the core has seen it
active, and it ignores any ready whose step header does not have its bit in the send
mask.

With four regions, the clear for step N+4 can start once step N is sent, λ + D after
frame N ended, where λ is the latency, and it then takes the 53 ns release crossing and
up to 32 ns per four slots of clear. Step N+4's first slot is available 3D + 0.15 us
after frame N ended. For L of 14 or more the clear is therefore always in time while λ is
within 1 us. For shorter frames an expander can wait for its region after slow steps.
The wait cannot build up as long as one turn of a region, from its release through the
clear, the walk, the publication and the egress frame back to the next release, is shorter
than the 4D in which the next four frames arrive. Counted with a walk of a whole frame
(at most D plus 85 ns of copy pipeline, 8 cycles from a slot to its write) the turn takes
about 2D + 225 ns + 32 ns per four slots, 513 ns at L = 1 against 512 ns, so this coarse
count does not close there. At L = 1, however, the per-port limit allows at most 4 copies, so the
walk is far shorter than D. Counted in core cycles with that limit, the turn at L = 1 is
as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the turn
     - Core cycles
   * - Release to the clear request
     - 1
   * - Clear of one row and its end
     - 3
   * - End of the clear to the expander's start
     - 2
   * - ``start`` to the grant of the fourth copy
     - 9
   * - Last grant to ``done``
     - 2
   * - ``done`` to publication
     - 2
   * - Publication to release (egress frame of 12 cycles, crossings and the framer's
       word-boundary wait)
     - 19
   * - Total
     - 38

That is 38 cycles against 4D = 48 cycles (512 ns). At L = 1 every copy writes slot 0 of
its port, so a bank takes at most one crossbar write per step and a clear loses at most
2 cycles to the two steps that can write while it runs. The release figure is the one
measured at L = 128 in ``full_rate``, 6 cycles after publication plus the frame, with one
more cycle for the word-boundary wait. Allowing the whole 24 ns of that wait adds up to
2 cycles. With both, the turn is 42 cycles, 6 cycles inside the 48. The clear, start and
publication figures are those of the compiler's cycle model (Fanout compiler, section
Region clear). That model counts the wait for a region as an upper bound. The committed
scenario ``l1_full_rate`` runs L = 1 with frames back to back and two copies on each of
ports 0 to 3, and passes with every other scenario at 0ad3e4a.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 30 28

   * - Clock
     - Frequency
     - Period
     - Source
     - Drives
   * - Core
     - 93.75 MHz
     - 10.667 ns
     - EHXPLLL CLKOS, VCO / 8
     - expanders, crossbar, region clear, sequencer, core registers
   * - Edge, left and right
     - 250 MHz
     - 4 ns
     - EHXPLLL CLKOP through ECLKSYNCB of each side
     - IDDRX2F, ODDRX2F
   * - Link, left and right
     - 125 MHz
     - 8 ns
     - CLKDIVF (divide by 2) of each side's edge clock
     - rx_port, tx_port, ingress buffer write, egress buffer read
   * - Host
     - 60 MHz
     - 16.667 ns
     - clock output of the host FIFO device
     - host bridge, program memory write
   * - Oscillator
     - 25 MHz
     - 40 ns
     - local oscillator
     - clock supervisor

The PLL takes the 125 MHz backplane reference on CLKI with CLKI_DIV = 1, so the phase
detector runs at 125 MHz. Feedback comes from CLKOP with CLKFB_DIV = 2, which sets CLKOP
to 250 MHz. With CLKOP_DIV = 3 the VCO runs at 750 MHz, inside the ECP5 range, and
CLKOS_DIV = 8 gives the core 93.75 MHz. One PLL feeds both edge clocks. The right side's
edge clock reaches bank 3 through the edge clock bridge (ECLKBRIDGECS), because the
dedicated edge clock routing does not otherwise cross the device.

Core and link clocks come from one VCO, so 3 core cycles are exactly 32 ns, one port
word. We still treat every crossing between them as asynchronous. The left and right
link clocks have the same frequency and a phase set by the bridge and the divider resets,
so each is its own domain, and nothing crosses between them. The rx_port and tx_port
modules get both their side's edge clock and its divided link clock as ports. The edge
clock start-up below fixes the phase between the two.

Clock supervision
~~~~~~~~~~~~~~~~~

The clock supervisor runs on the 25 MHz oscillator, the one clock that does not come from
the backplane reference. It watches PLL lock, the core clock and the link clock of each
side. Every watched clock drives its own free-running counter, which is never reset, and
the top bit of that counter enters the oscillator domain through a two-flop synchroniser.
The supervisor counts both edges of each synchronised bit over a window of 512
oscillator cycles (20.48 us). Windows follow each other without a gap and are common to
all three clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 14 14 16

   * - Clock
     - Counter bit
     - Bit half period
     - Edges per window
     - Good range
     - Outside the range
   * - Core
     - bit 5, core clock / 64
     - 341.3 ns (8.5 cycles)
     - 60
     - 52 to 68
     - loss of the reference
   * - Link, each side
     - bit 4, link clock / 32
     - 128 ns (3.2 cycles)
     - 160
     - 140 to 181
     - link clock fault of that side

The link clock of a side is also timed for gaps. While a side is running, its
synchronised bit changes at least every 4 oscillator cycles. If it has not changed for 8
oscillator cycles (320 ns), the link clock has stopped and the side has a link clock
fault at once, without waiting for the window to end. A link window counts only if the
side was running for all of it, so the start and stop of a side never look like a fault.
Link clock faults are taken only while the synchronised PLL lock is high.

A link clock fault means that the PLL and the core clock are good but one side's
ECLKSYNCB, edge clock bridge or CLKDIVF is not, so the supervisor restarts that side alone
(Resets, Link clock fault). A dead PLL output CLKOP, which feeds both edge clocks, is not a
link clock fault, because CLKOP is also the PLL's feedback and its loss drops lock.

Loss of the oscillator itself is not detected. Every domain reset and the PLL reset are
driven from the oscillator domain, so a stopped oscillator freezes them at their last
values and nothing is left that could act on the loss. A watchdog in the core domain could
see the oscillator stop, but to do anything it would need a second copy of the reset
sequencing on a clock that is itself lost with the reference. With the oscillator
stopped, traffic carries on as it was, every access to the oscillator range ends with
status 0x02 while the host range keeps answering, and a later loss of the reference or of
a link clock is not handled until the oscillator runs again.


Resets
------

Each domain has its own active-high reset, asserted at once and released synchronously
to its own clock on the third edge of that clock. The clock supervisor, on the oscillator
clock, releases them in order after the PLL locks: first the edge clock start-up of each
side, then the link of each side, and the core last. The edge clock start-up of a side
raises ECLKSYNCB STOP, pulses the CLKDIVF reset and lowers STOP again, following the clock
synchronisation procedure of the ECP5 and ECP5-5G High-Speed I/O Interface technical note
for the x2 gearing. A link side's reset is asserted at least one oscillator cycle (40 ns,
five link cycles) before the supervisor stops its edge clock, so its synchronously reset
registers, link up and active among them, settle to their reset values first. A board
reset stops the PLL at the next oscillator edge, so the core and link domains may see no
clock edge while it is asserted. The registers that the host can see in that time are
cleared as the reset asserts (Clock and reset plan, Asynchronous clears). The host domain
comes out of reset as soon as its clock runs.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - What it does
     - What carries on
   * - Left link
     - Resets rx_port and tx_port of ports 0 to 3, then stops the left edge clock for as
       long as the reset is held and restarts it with the start-up sequence. The lanes
       retrain, link up and the framers' active fall, and their slot pointers and
       sent counts return to 0. The core flushes ports 0 to 3 and counts their framers as
       released.
     - Core and ports 4 to 7 keep running. Ports 0 to 3 rejoin at a good phase-0 frame
       after training, and their framers rejoin at the first step published after the
       core sees them active. The core sees them 32 oscillator cycles (1.28 us) after the
       side is running again. The framers send TRAIN and hold their frames back until
       their own receivers are aligned and the partners send no TRAIN (Losses, TRAIN and
       recovery).
   * - Right link
     - The same for ports 4 to 7.
     - The same, the other way round.
   * - Link clock fault
     - A reset of the faulty side, applied by the supervisor and retried until the side's
       link clock runs again (Link clock fault, below).
     - As for a reset of that side.
   * - Core
     - Aborts every step, clears the expectation, flushes every port and cancels a pending
       swap with a sticky status bit. The active half is kept. The publication registers
       (ready toggle, ready region, step headers and the per-port published counts) keep
       their values, so no framer sees a ready edge and no region is cleared under a
       framer that still has to send it.
     - The links stay trained and an egress frame in progress is completed from its
       region. Traffic resumes once the sequencer has reacquired, and each port rejoins
       at its next good phase-0 frame.
   * - Host
     - Clears the host bridge, any command in progress (no reply) and the program
       address pointer. A half-written program stays half written in the shadow half.
     - All traffic, and a pending swap.
   * - Loss of the reference
     - Resets of both links and the core until the PLL has relocked (Loss of the
       reference, below).
     - The host domain and the supervisor. The active half is kept.
   * - Board (pin)
     - Resets every domain, the supervisor and the active half (back to 0), and restarts
       the PLL.
     - Nothing.

The oscillator domain holds the supervisor, and it is reset only with the board. A host
reset requested by register starts 64 oscillator cycles (2.56 us) after the write and
lasts 16 cycles (640 ns), so that the write requesting it still gets its status byte.

Supervisor timing
~~~~~~~~~~~~~~~~~

The supervisor counts oscillator cycles of 40 ns. The PLL reset pulse and the lock
timeout are assumed figures, taken well above the ECP5 data sheet's PLL reset pulse width
and lock time, and are to be checked. The testbench builds the image with ``FAST_SIM``
set, which shortens four of the intervals below as the last column shows, and the host
bridge's idle timeout from 65,536 to 4,096 host cycles (Registers, Bus timing).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Interval
     - Cycles
     - Time
     - ``FAST_SIM``
   * - PLL reset pulse (assumed)
     - 25,000
     - 1 ms
     - 8 cycles
   * - Lock wait before a retry (assumed)
     - 500,000
     - 20 ms
     - 4,000 cycles
   * - Frequency window
     - 512
     - 20.48 us
     - 128 cycles, 15 core edges (13 to 17 good), 40 link edges (35 to 46 good)
   * - Hold of a side after a link clock fault
     - 512
     - 20.48 us
     - 128 cycles
   * - Lock low before it is taken as lost
     - 4
     - 160 ns
     - same
   * - Link clock gap taken as a stop
     - 8
     - 320 ns
     - same
   * - Each start-up step of a side (stopping, held, divider released) and the core
       release delay
     - 8
     - 320 ns
     - same
   * - Edge clock started, until a link clock edge has been seen
     - 8 to 16
     - 320 to 640 ns
     - same
   * - Side running, until the core sees its ports (join delay)
     - 32
     - 1.28 us
     - same

Start-up
~~~~~~~~

The supervisor resets the PLL, waits for lock and then checks the core clock. The PLL
state becomes running at the end of the second window in a row that ends in range with
lock high, 20.5 to 61.5 us after lock. Counting oscillator cycles from the cycle in
which the PLL state becomes running (cycle 0), each side that is not held by the host
goes through these steps, both sides together:

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Cycle
     - Side state
     - Action
   * - 1
     - divider released
     - the CLKDIVF reset falls in cycle 2, STOP stays high
   * - 9
     - edge clock started
     - STOP falls in cycle 10
   * - 17 to 25
     - running
     - entered at cycle 17 once a link clock edge has been seen since STOP fell, or
       as soon as one is seen up to cycle 25. The side's link reset is released on the
       third link clock edge after.
   * - 32 after running
     - joined
     - the core sees link up and framer active of the side's ports from here on, and
       sees both low whenever the side is not joined

The core reset is released 9 oscillator cycles after the later of the two sides becomes
running, on the third core clock edge after that, so 26 cycles (1.04 us) after the PLL
state becomes running when both sides take 8 cycles to start. A side held by the host is
not waited for. A side that has a link clock fault during its start is not waited for
either, so one faulty side never keeps the core and the other side in reset. Once
released, the core is not reset again by anything that happens to a side.

Loss of the reference
~~~~~~~~~~~~~~~~~~~~~

The supervisor takes the reference as lost when PLL lock reads low in four oscillator
cycles in a row, or when a core clock window ends outside 52 to 68 edges. A loss of the
reference goes as follows, with cycles of the oscillator:

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Step
     - When
     - What happens
   * - Detection
     - 5 to 6 cycles (200 to 240 ns) after LOCK falls, or 1 cycle after a core window
       ends out of range. A core clock that stops without LOCK falling is
       therefore caught within 1.14 windows (23.3 us).
     - The PLL state leaves running. STICKY bit 2 is set for the lock, bit 0 for the
       window, RELOCKS counts one and SUPERVISOR bit 1 falls.
   * - Resets
     - 1 cycle after detection for both links and the PLL reset, 2 cycles for the core
       and for STOP of both edge clocks
     - Both link resets and the core reset are asserted. The core aborts and flushes as in
       a core reset and cancels a pending swap. The link and core register ranges answer
       status 0x02. The host range and the oscillator range keep answering.
   * - PLL reset
     - 25,000 cycles (1 ms)
     - Both sides are stopped with their dividers in reset.
   * - Relock
     - until lock, at most 500,000 cycles (20 ms)
     - Without lock by then, STICKY bit 1 is set, RELOCKS counts one more and the PLL
       reset is repeated, so an absent reference is retried every 21 ms.
   * - Frequency check
     - 20.5 to 61.5 us after lock
     - Two windows in a row end in range with lock high and the PLL state becomes running.
   * - Release
     - as in Start-up, link resets 17 to 25 cycles and the core reset from 26 cycles
       after the PLL state becomes running
     - Both edge clocks are restarted and the links are released, then the core.
   * - Retrain
     - 10.24 us of quiet time and up to 86.2 us until the lanes are aligned (Bring-up of
       a lane and a port)
     - Every receive lane trains as at start-up on IDLE or TRAIN, followed by the deskew
       frame.
   * - First good step
     - 1 to P steps after the acquisition step
     - The sequencer acquires phase and cycle from the first step with a strict majority
       of CRC-good headers and sends no egress frame for it. Egress frames are sent from
       the next step on, and each port is valid from its next good phase-0 frame.

The active program half is kept, because only the board reset clears it. The STICKY bits
and RELOCKS are cleared by the board reset only.

Link clock fault
~~~~~~~~~~~~~~~~

A side has a link clock fault when its link clock stops or runs outside 140 to 181 edges
per window while the side is running and PLL lock is high (Clock supervision). The
supervisor then holds that side in reset and restarts its edge clock, and it retries until
the link clock runs. The PLL, the core and the other side are not touched. A fault of the
left side, whose link clock has stopped, goes as follows:

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Step
     - When
     - What happens
   * - Detection
     - once the synchronised bit has not changed for 8 cycles, so the left link reset is
       asserted 320 to 480 ns after the last edge of the left link clock. A clock that
       runs but off its range is caught 1 cycle after its first full window ends out of
       range.
     - The side leaves running. STICKY bit 3 is set (bit 4 for the right side) and
       LINK_FAULTS counts one for the side.
   * - Side reset
     - in the same cycle
     - The left link reset is asserted at once, which needs no link clock. Towards the
       core, link up and framer active of ports 0 to 3 are forced low in the same cycle, so
       the core flushes these ports and counts their framers as released even though
       their registers are frozen. The left link range answers status 0x02.
   * - Stop and hold
     - STOP 1 cycle after detection, CLKDIVF reset 9 cycles after, both held for 512
       cycles (20.48 us)
     - The left edge clock is stopped and its divider reset.
   * - Restart
     - divider released 521 cycles after detection, STOP lowered at 529
     - The side waits 8 to 16 cycles for an edge of its link clock.
   * - Retry
     - no edge within 16 cycles of STOP falling
     - Another fault, LINK_FAULTS counts one more, and the side goes back to the stop and
       hold. A divider that stays dead is retried every 544 cycles (21.76 us) and counted
       once per try.
   * - Release
     - 536 to 544 cycles (21.44 to 21.76 us) after detection, when the clock runs again
       on the first retry
     - The side is running again and its link reset is released on the third link clock
       edge. The link counters of ports 0 to 3 read 0. The core sees the side's ports
       again 32 cycles (1.28 us) later.
   * - Retrain and rejoin
     - as after a left link reset, the quiet time and the training, then the deskew
       frame
     - Ports 0 to 3 rejoin at their next good phase-0 frame, and their framers at the
       first step published after the core sees them active.

Between the stop and the side reset, up to 480 ns, the core still sees ports 0 to 3 link
up and their framers active, with counts that no longer move. A frame of those ports that
should end in that time misses its skew window and the port is flushed for the step as
for a missing frame. The frozen framers can hold back the clear of a later region for at
most that time plus the core synchroniser, about 0.51 us, and a region is needed again only
four frames after it was sent, so no step of the other side is delayed for L of 2 or more.

Setting the side's hold bit in RESET_CONTROL stops the retries. Clearing it restarts the
side at once if the side has been held for at least 512 cycles, or when the 512 cycles
are up.

Throughout, the core and ports 4 to 7 carry on. The core is not reset, a pending swap
stands, the expectation is kept, and ports 4 to 7 stay valid in every step. RELOCKS and
STICKY bits 0 to 2 do not change. The host sees the fault in STICKY, LINK_FAULTS and the
side state in SUPERVISOR, as status 0x02 from the side's link range while the side is
held, and as invalid ports in the egress masks.

Ports in reset
~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Port
     - Refused while in reset
     - How
   * - Receive lanes of a side
     - incoming frames
     - link up is low, no slot is written and no header record is made. The core also
       sees link up low while the side is not joined, which covers a side whose stopped
       clock leaves its registers unreset.
   * - Transmit lanes of a side
     - egress frames
     - the framer is inactive, sends no frame and is left out of the send mask, which
       the core builds from active as gated by the side's joined level
   * - Ingress buffer read (core)
     - reads of a port that is not link up
     - its expander is not eligible and skips the step
   * - Egress buffer write (core)
     - writes during a core reset
     - every write enable is low in reset
   * - Step publication into a side
     - ready toggles
     - a framer re-arms from the synchronised toggle level before it raises active
   * - Frame records into the core
     - toggles from a side in reset
     - the core re-arms each port's toggles when link up rises
   * - Register bus into a domain
     - register accesses
     - the bridge waits for the target to be armed and returns status 0x02 after its
       timeout, with no effect
   * - Host FIFO pins
     - bytes from or to the FIFO device
     - RD#, WR# and OE# are held high and D[7:0] is not driven
   * - Program write port
     - program writes during a host reset
     - the write strobe is low in reset


Clock crossings
---------------

Every signal that passes between two clock domains is listed below, with the way it is
synchronised and the routed bounds that keep it safe. The left and right link domains
never exchange a signal. Core and link clocks come from one VCO, but we treat every
crossing between them as asynchronous.

A crossing takes one of a few forms. A level, a toggle or a Gray count enters the
receiving domain through two flops marked ``async_reg`` (``cdc_sync``), and the first
flop feeds nothing but the second. A reset enters through a chain of three flops with an
asynchronous set (``reset_sync``), so it is asserted at once and released on the third
edge of the receiving clock. Fields that travel with a toggle or a request are taken
straight into registers or LUT RAM of the receiving domain, because they are held
stable from before the toggle until well after the receiver has taken them. Block RAMs
and LUT RAMs are written on one clock and read on the other, and a crossing of their own
keeps every read behind the write it needs.

Two routed bounds apply. The delay runs from the launch flop's clock edge, through its
clock-to-out, the route and any logic, to the first flop of the receiving side. For a
synchronised bit it is held to one period of the receiving clock: 10.7 ns into the core,
8 ns into a link, 16.7 ns into the host and 40 ns into the oscillator domain, the
shortest of these where a crossing reaches several domains. The latency and skew budgets
count each crossing in receiving cycles and leave the route out, so the bound costs at
most one receiving cycle per crossing. The latency path crosses twice, which adds at most
18.7 ns against its 134 ns margin, and the ready toggle's routes to the eight framers
differ by less than its 8 ns bound, inside the 23 ns margin of the egress skew.

The skew bound applies where several bits must be seen together. For a Gray count it is
the spread of the arrival times of its bits. For fields it is how much later the latest
field arrives than the earliest arrival of the toggle or request that guards them,
because the receiver takes the fields a fixed number of its own cycles after it first
samples the guard. Header fields, for example, are written into the record FIFO on the
third core edge after the header toggle's first flop could have caught the toggle, so
they may arrive up to 32 ns after it, less setup. We hold them to 30 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 7 7 18 7 7 40

   * - Crossing
     - From
     - To
     - Kind
     - Delay (ns)
     - Skew (ns)
     - Why it holds
   * - ``ingress_ram``
     - link
     - core
     - DP16KD, dual clock
     - none
     - none
     - A slot is read only after its pointer value has crossed, at least two core
       cycles after the write.
   * - ``arrived_gray``
     - link
     - core
     - Gray count (9 bits), two flops
     - 10.7
     - 8
     - The count changes at most once per port word (32 ns). A skew under one link cycle
       keeps a sample at most one step behind.
   * - ``header_toggle``
     - link
     - core
     - toggle, two flops
     - 10.7
     - none
     - The edge detect follows a third flop, so a link reset shows link up low first.
   * - ``header_fields``
     - link
     - core
     - base, phase, L and cycle, held under ``header_toggle``
     - none
     - 30
     - Taken on the third core edge after the toggle is first sampled. Stable until the
       next header toggle, at least 4 words (128 ns) later, against a sample within 5
       core cycles (53 ns).
   * - ``end_toggle``
     - link
     - core
     - toggle, two flops
     - 10.7
     - none
     - As for the header toggle.
   * - ``end_crc_ok``
     - link
     - core
     - CRC result, held under ``end_toggle``
     - none
     - 30
     - As for the header fields.
   * - ``link_up``
     - link
     - core
     - level, two flops behind the side gate
     - 10.7
     - none
     - A drop holds link up low for the whole retraining, and TRAIN from the partner
       holds it low until IDLE or a frame follows.
   * - ``tx_active``
     - link
     - core
     - level, two flops behind the side gate
     - 10.7
     - none
     - Held for the whole reset and re-arm.
   * - ``side_joined``
     - oscillator
     - core
     - level, ANDed with link up and framer active of the side's ports ahead of their
       two flops
     - 10.7
     - none
     - Rises 32 oscillator cycles after the side's reset is released, when active is
       already high and stable and link up is still low for training, so the gate
       output makes one clean edge. It falls in the cycle the side's reset is asserted
       and forces both low.
   * - ``sent_gray``
     - link
     - core
     - Gray count (3 bits), two flops
     - 10.7
     - 8
     - Changes at most once per frame (128 ns).
   * - ``ready_toggle``
     - core
     - link
     - toggle, two flops in each framer
     - 8
     - none
     - Re-armed from the synchronised level after a link reset, so a toggle that
       flipped during the reset never starts a frame.
   * - ``ready_fields``
     - core
     - link
     - ``ready_region`` and the four step headers, held under ``ready_toggle``
     - none
     - 7
     - The framer takes the send mask and the next header on the link edge after the
       toggle is first sampled, so they must arrive within one link cycle (8 ns) of it,
       less setup. The region stays for at least D(L), 128 ns, and a step header is
       not written again until its region's next step, against a last sample within 5
       link cycles (40 ns).
   * - ``egress_ram``
     - core
     - link
     - DP16KD, dual clock
     - none
     - none
     - A region is read only after its ready, which follows the last write of the step
       and the drained write pipeline.
   * - ``program_ram``
     - host
     - core
     - DP16KD, dual clock
     - none
     - none
     - Written only in the shadow half. Every RAM is read in every core cycle, but only
       the word of the expander's step half passes its landing register. The swap
       handshake keeps the two halves apart.
   * - ``program_tables``
     - host
     - core
     - list lengths and frame lengths in LUT RAM, phase counts in registers
     - 32
     - none
     - As above. The sequencer also samples the shadow half every cycle, but uses it
       only once a swap has made it active. After the last shadow write, the swap
       request takes at least three core cycles (32 ns) to cross.
   * - ``core_levels``
     - core
     - host
     - ``active_half`` and ``swap_pending``, two flops
     - 16.7
     - 20
     - The active half changes at least two core cycles (21.3 ns) before swap pending
       falls, and both pass one synchroniser, so the host never sees the new pending
       value with the old half while the pair arrives less than 21.3 ns apart.
   * - ``register_request``
     - host
     - core, oscillator, left and right link
     - request level, two flops
     - 8
     - none
     - Four-phase handshake. A request already high when the target leaves reset is
       not performed.
   * - ``register_fields``
     - host
     - core, oscillator, left and right link
     - address, data and write flag, held under the request
     - none
     - 16
     - Set one host cycle before the request rises and taken two target cycles after it
       is first sampled. Held for the whole handshake, every wait bounded by the bridge
       timeout.
   * - ``register_ready``
     - core, oscillator, left and right link
     - host
     - level from one target flop, two flops
     - 16.7
     - none
     - The target sets its own ready register in the cycle that it becomes armed and idle,
       and clears it in the cycle that it takes a request or is reset, so the host sees a
       single clean edge. A ready that falls as the target is reset can only let the host
       raise a request that the target never takes, and that access times out.
   * - ``register_acknowledge``
     - core, oscillator, left and right link
     - host
     - acknowledge level, two flops
     - 16.7
     - none
     - Four-phase handshake.
   * - ``register_result``
     - core, oscillator, left and right link
     - host
     - read data and error flag, held under the acknowledge
     - none
     - 16
     - Written with the acknowledge and taken two host cycles after it is first
       sampled. Kept until the next access.
   * - ``domain_reset``
     - oscillator
     - core, host, left and right link
     - reset synchroniser
     - 8
     - none
     - Asserted at once, released on the third edge of the target clock.
   * - ``board_reset``
     - pin
     - every domain
     - reset synchroniser
     - none
     - none
     - The pin has no timing relation to any clock. Only its release through the
       synchroniser matters.
   * - ``pll_lock``
     - PLL
     - oscillator
     - level, two flops
     - 40
     - none
     - The supervisor waits several oscillator cycles before acting on it.
   * - ``core_monitor``
     - core
     - oscillator
     - toggle of the core clock divided by 64, edges counted over a window
     - 40
     - none
     - 1.46 MHz against 25 MHz, about 8.5 oscillator cycles per half period.
   * - ``link_monitor``
     - link
     - oscillator
     - toggle of each link clock divided by 32, edges counted and gaps timed
     - 40
     - none
     - 3.9 MHz against 25 MHz. Each level lasts 3.2 oscillator cycles and is sampled
       three or four times, so no edge is lost and a gap of 8 cycles is never seen from
       a running clock.
   * - ``link_led``
     - link
     - oscillator
     - link up of every port, two flops
     - 40
     - none
     - Drives the link LED only.
   * - ``clock_controls``
     - oscillator
     - edge
     - ECLKSYNCB STOP and CLKDIVF reset, quasi-static, sequenced by the supervisor
     - 40
     - none
     - Each step of the start-up is held for 8 oscillator cycles (320 ns), as the
       start-up procedure asks.
   * - ``lane_data``
     - pins
     - edge
     - IDDRX2F gearing behind the DELAYF
     - none
     - none
     - The DELAYF centres the sample point (Budgets, Link eye).
   * - ``host_pins``
     - pins
     - host
     - FIFO device flags and data into the input registers of their I/O cells, synchronous
       to the host clock
     - none
     - none
     - Timed as an interface (Budgets, Host FIFO timing).

Checks
~~~~~~

The netlist names of each crossing's launch and capture registers are kept in
``flow/crossings.csv``, one row per group of paths, with the synchroniser the paths must
end in. ``make crossings`` (part of CI) reads the synthesized netlist, traces the clock
of every flip-flop, RAM port and I/O register back to the PLL outputs, clock dividers and
clock pins, and follows the data, enable and reset inputs of each one back through the
logic to registers, RAM outputs and pins of other domains. It fails on a path that no row
lists, on a row that matches no path, on a row whose crossing is missing from the table
above, and on a synchroniser that is not the one stated: logic ahead of two flops that
are not gated by design, a first flop that feeds anything but the second, a missing
``async_reg``, or a reset chain shorter than three flops. A synchronised bit must also
come from exactly one flop or pin of each source domain, because logic of two flops can
glitch when both change in one cycle. Only the held fields (rows of kind ``direct``) and
the RAMs may combine several. It takes about 3 s. Structure
is all it checks. Whether a count is Gray coded, or a field held while it is sampled, is
not checked here.

nextpnr-ecp5 does not time paths between unrelated clocks, so ``make crossing-report``
takes the routed delays from the SDF that nextpnr writes for the routed design of the
part's committed seed (or of ``SEED``) and checks the Delay and Skew columns above against
them. The reasons in the last column are not routed figures and are not checked by it.
Delays use the SDF's maximum values. A skew takes the maximum values for the late arrival and the minimum
values for the early one. The SDF gives the global clock network no delay, so the clock
arrives at every flop at the same time. Crossings through a RAM and crossings from pins
have no routed bound and are listed without a figure. The report goes to
``build/crossings/s8-1/crossings.md`` for seed 1 on -8 and
``build/crossings/s7-1/crossings.md`` for seed 1 on -7 (``SPEED=7``).

In the release run of ae50b99 (``make release``), routed on -8 seed 1 and on -7 seed 1,
every crossing is within its bounds on both parts. The closest are the ready fields, whose
latest field arrives 5.23 ns (-8) and 6.80 ns (-7) after the ready toggle against 7 ns, so
-7 keeps 0.20 ns. Their worst delay is 8.05 and 9.82 ns, from ``ready_region`` through the
framer's header mux. The table gives the seven crossings whose figure on -7 comes nearest
its bound, nearest first, and ``make crossing-report`` gives every row.

.. list-table::
   :header-rows: 1
   :widths: 26 16 14 22 22

   * - Crossing
     - Figure
     - Bound (ns)
     - -8, seed 1 (ns)
     - -7, seed 1 (ns)
   * - ``ready_fields``
     - skew
     - 7
     - 5.23
     - 6.80
   * - ``side_joined``
     - delay
     - 10.7
     - 3.94
     - 5.47
   * - ``ready_toggle``
     - delay
     - 8
     - 3.39
     - 3.61
   * - ``domain_reset``
     - delay
     - 8
     - 2.41
     - 3.19
   * - ``link_up``
     - delay
     - 10.7
     - 3.08
     - 4.15
   * - ``tx_active``
     - delay
     - 10.7
     - 2.73
     - 3.07
   * - ``arrived_gray``
     - delay
     - 10.7
     - 1.85
     - 2.53


Pins and banks
--------------

The pin and bank plan is generated from the device database and is given in the Pin plan
document. The rules it follows:

* Ports 0 to 3 use bank 6 on the left edge and ports 4 to 7 bank 3 on the right edge,
  LVDS25 at VCCIO 2.5 V, so one edge clock and one clock divider per side serve every
  lane of the side.
* Every transmit lane is on an A/B pair, because only A/B pairs have the true LVDS driver
  (ECP5 and ECP5-5G sysIO Usage Guide, sysIO buffer overview). Receive lanes use C/D pairs
  with the on-chip 100 ohm differential termination.
* Lane i of port p is ``rx_lane[2p+i]`` and ``tx_lane[2p+i]``. Only the true pin is named
  in the design.
* The backplane reference enters as LVDS25 on the PLL input pair of bank 6.
* The host FIFO (eight data pins, RXF#, TXE#, RD#, WR#, OE#, SIWU# and the 60 MHz clock
  on a PCLK input), the 25 MHz oscillator on a PCLK input, the board reset and two LEDs
  are in the top banks 0 and 1 at LVCMOS33.


Budgets
-------

Latency
~~~~~~~

The bound runs from the last ingress bit of the step, on the port that finishes last
among those in time, to the first egress bit. We add the stages in series.

.. list-table::
   :header-rows: 1
   :widths: 62 20 18

   * - Stage
     - Cycles
     - Time
   * - Deserialise (IDDRX2F, nibble register, lane word, port word) and CRC check of the
       last word, up to the end toggle
     - 6 link
     - 48 ns
   * - Frame end and arrived count into the core (toggle and Gray code through two flops,
       with a cycle for the sampling phase, one for a late resolution and one for the
       edge detect)
     - 5 core
     - 53 ns
   * - Expansion tail (the last slot's copies, at least 8 cycles from ``arrived`` to the
       write, then backlog and collision stalls, up to the write of the last copy)
     - 61 core
     - 650.7 ns
   * - Step ready and ready toggle after the last write (``done`` comes two cycles before
       that write)
     - 1 core
     - 10.7 ns
   * - Ready into the link domains (two flops, sampling phase, late resolution, edge
       detect)
     - 5 link
     - 40 ns
   * - Wait for the framer's word boundary
     - up to 3 link
     - 24 ns
   * - Header word, ODDRX2F and output buffer
     - 5 link
     - 40 ns
   * - Total
     -
     - 866 ns
   * - Margin
     -
     - 134 ns

The table is conservative. The tail starts when the last slot becomes available in the
core, and the last slot word ends one word before the last ingress bit, so the first two
rows overlap the tail by about 32 ns. The first slot reads from the egress buffer happen
while H0 and H1 go out, so they are not on the path.

The skew window adds nothing when a port is missing. It opens at the first frame end seen
in the core and closes 128 ns later, well inside the 651 ns tail that follows the last
slot of the frames that did arrive. The dropped port's expander abandons its list at
once, so the step does not wait for it.

The ingress spacing rule and the ready spacing keep one step's latency from adding to
the next, so these figures hold for every step of a back-to-back run. The full-length
runs measure each stage. On ``full_rate`` the worst latency measured was 383 ns at commit
8540c05, the RTL of the -7 build, the same as at release 1.0.

Late steps
~~~~~~~~~~

A step that misses the deadline still meets the bound. The deadline expires 64 core
cycles (683 ns) after the latest frame end reaches the core. The abort then takes 2 core
cycles to ``done`` and publication at most 4 more, 6 core cycles (64 ns) in place of the
ready row. With the deadline in place of the tail row that gives
48 + 53 + 683 + 64 + 40 + 24 + 40 = 952 ns, 48 ns inside the bound, with late set and
every slot zero. Its ready comes inside the 74 cycles of the egress wait, so it is sent
unless the ready spacing holds it beyond them.

Skew
~~~~

The eight egress frames of a step must leave within 64 ns of each other. One ready toggle
is synchronised separately into each link domain, and each framer then waits for its own
word boundary. Both sides' edge clocks come from CLKOP of the one PLL, through ECLKSYNCB on
the left and through the edge clock bridge and ECLKSYNCB on the right, and each side divides
its own edge clock with a CLKDIVF. We add the contributions as bounds.

.. list-table::
   :header-rows: 1
   :widths: 58 14 28

   * - Contribution
     - Bound
     - Origin
   * - Ready synchroniser, one link cycle of uncertainty between the sides
     - 8 ns
     - design
   * - Phase between the two sides' link clocks (the dividers are released by the
       oscillator domain, so either edge clock phase can start them)
     - 8 ns
     - design, one link period
   * - Word-boundary wait, up to 3 link cycles per framer
     - 24 ns
     - design
   * - Edge clock arrival between the sides (0.15 ns in the routed model)
     - 1 ns
     - assumed
   * - ODDRX2F to pad (0.10 ns on every lane in the routed model)
     - 0 ns
     - routed
   * - LVDS25 output buffer spread
     - 0.2 ns
     - assumed
   * - Total
     - 41.2 ns
     -
   * - Margin against 64 ns
     - 22.8 ns
     -

The routed figures come from the release run of ae50b99 on -8 seed 1 and -7 seed 1, read by
``make io-budget`` (``flow/io_budget.py``), and are the same on both parts. nextpnr's delay
model gives fixed delays to the edge clock cells (0.25 ns from CLKOP to every left lane and
0.40 ns to every right lane) and no delay inside ECLKSYNCB, the bridge or the output
buffers, so the edge clock and buffer rows are assumed figures. They are small next to the three design rows, which alone give 40 ns.
On -7 the two assumed rows become 1.17 and 0.24 ns, the -8 figures times 1141/977 (1.17),
the largest ratio of -7 to -8 delay among the lane I/O cells in the Trellis timing database
(the ODDRX2F from its edge clock), rounded up. The -7 total is then 41.41 ns, 22.59 ns inside
the bound.

Every frame of a phase has the same length and the sides are mesochronous, so chained
frames keep the skew of the first start, and the ready spacing makes idle and chained
framers start together. The top-level testbench measures 0 ns on ``full_rate`` only
because one PLL model feeds both sides in phase. After a side restarts it has its own
divider phase, and the scenario record at 9660083 gives 24 ns worst.

Link eye
~~~~~~~~

Each receive lane samples a 2 ns bit through its DELAYF and IDDRX2F on the 250 MHz edge
clock. Training puts the sample point within half a tap of the centre of the eye seen
through the delay line, and the deskew moves one lane by up to one lane word.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Value
     - Origin
   * - Bit time
     - 2 ns
     - 500 Mb/s
   * - DELAYF tap step
     - 25 ps
     - assumed
   * - Taps, sweep range
     - 128, 3.2 ns
     - design
   * - Centring error, half a tap
     - 13 ps
     - design
   * - IDDRX2F setup and hold window, each side of the sample point
     - 100 ps
     - assumed
   * - Eye at the pin (backplane and partner)
     - 1.2 ns
     - assumed
   * - Shortest run of stable taps taken as an eye
     - 8 taps, 200 ps
     - design
   * - Lane-to-lane deskew range
     - one lane word, 32 ns
     - design
   * - Margin for wander after training, each way
     - 490 ps
     - 600 - 100 - 13

The margin is what slow phase wander may use before CRC errors start, since nothing
re-centres the tap after training. The tap step and the IDDRX2F window are to be checked
against the ECP5 and ECP5-5G High-Speed I/O Interface technical note (input delay and
generic DDR sections), and the eye against the backplane before the board goes into
service. In the routed design every receive lane's IDDRX2F and DELAYF sit in the I/O cell
of its pin, clocked by its side's edge clock (``make io-budget`` lists them).

Reference and oscillator inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 16 18 48

   * - Input
     - Pin
     - Standard
     - Use
   * - ``refclk``, 125 MHz
     - W2 (W3)
     - LVDS25, 100 ohm
     - LLC_GPLL0T_IN, straight into CLKI of the PLL (0.25 ns in the routed model)
   * - ``osc_clk``, 25 MHz
     - D13
     - LVCMOS33
     - PCLKT1_0, primary clock of the clock supervisor
   * - ``host_clk``, 60 MHz
     - A12
     - LVCMOS33
     - PCLKT0_0, primary clock of the host bridge

The routed PLL has CLKI_DIV 1, CLKFB_DIV 2 with feedback from CLKOP, CLKOP_DIV 3 and
CLKOS_DIV 8. The phase detector therefore runs at 125 MHz and the VCO at 750 MHz. We
assume the ECP5 PLL limits of 8 to 400 MHz at CLKI and at the phase detector and 400 to
800 MHz for the VCO (ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide, PLL
specifications), so the VCO sits 50 MHz inside its upper limit. The reference jitter is
an assumed 100 ps peak to peak. It passes through the PLL into every lane, but both ends
of a link see the same reference, so only its fast part, above the receivers' tracking,
eats into the 490 ps eye margin. The oscillator only clocks the supervisor, which counts
edges over 20.48 us windows with ranges of about 13 %, so its accuracy and jitter do not
matter beyond a 1 % crystal.

Host FIFO timing
~~~~~~~~~~~~~~~~

The FIFO device drives the 60 MHz clock, and every FIFO signal is launched and captured
on its rising edge. The image launches RD#, WR#, OE#, SIWU# and the data from output
registers in the I/O cells. D[7:0], RXF# and TXE# pass the input delay of their I/O cells
into the input registers of the same cells. So every FIFO path at the pins is a path of
an I/O cell register, and its timing is given by the pin-to-pin figures of such a
register (ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics), which
include the primary clock tree. The device figures are taken from the FT232H datasheet,
section FT245 Synchronous FIFO Interface Mode Signal Timing. None of these figures could
be read from a data sheet for this document, so every one of them is assumed until checked
against the parts fitted. The bridge protocol that goes with the registered inputs is in
the Interface document (Host port, FIFO signalling).

The input delay is a DELAYG in the mode SCLK_ZEROHOLD, which nextpnr sets to 59 taps. An
input register with this delay has no hold requirement at the pins, where one without it
has 2.7 ns. Note that nextpnr takes an explicit DEL_VALUE over the mode and that synthesis
always passes one (0 by default), so the RTL gives the 59 taps as well. With the mode alone
the cells would be built with no delay at all. ``make io-budget`` reads the taps from the
routed netlist and fails on any other value.

What the routed designs show (the release run of ae50b99 with the floorplan, on -8 seed 1
and on -7 seed 1, the committed seed of each part, read by ``make io-budget``). Every host
FIFO check below passes on both parts.

* All twelve outputs sit in SIOLOGIC output registers on the host clock, 0.10 ns from the
  pad, at the same sites on both parts. RD#, WR#, OE# and SIWU# start high and have
  PULLMODE UP.
* All ten inputs sit in SIOLOGIC input registers on the host clock with a delay of 59
  taps, and the pads feed nothing else (0.05 ns from pad to I/O cell in the model). The
  pin path into the host clock that nextpnr reports is the board reset into its
  synchroniser (5.99 ns on -8, 7.32 ns on -7).
* From the input registers into the fabric the paths belong to the host clock, which
  meets 90.84 MHz on -8 and 84.28 MHz on -7 against 60. Its worst path is a program
  write into an expander's list length RAM on both parts (11.01 ns on -8, 11.86 ns on -7,
  into a write data input), not a FIFO path.
* The host clock goes from its pad through a DCCA onto a global net. The model gives
  0.25 ns from the pad to the DCCA on both parts and nothing for the global tree, and it
  has no clock-to-out for an I/O cell register and no input or output buffer delays, which
  is why the checks use the data sheet figures.
* The data enable is a fabric register (``bridge.drive``) on the host clock. It reaches
  the enable input of each data pad through one LUT in 1.47 to 2.37 ns from its clock on
  -8 and 1.49 to 2.73 ns on -7, clock-to-out included. ``make io-budget`` reads these from
  the SDF that it writes for the run.

The FPGA figures depend on the speed grade. The -8 figures are the data sheet's for an I/O
cell register on a primary clock. Its -7 column could not be read either, so each -7 figure
is the -8 one times 378/317 (1.19), rounded up to 10 ps. That is the largest ratio of -7 to
-8 delay among the cells on the host pins' paths in the Trellis timing database (LVCMOS33
buffers and the I/O cell input and output registers), found at the setup of the input
register. The primary clock tree is timed neither there nor in the routed model, so we take
it to scale by the same ratio. ``make io-budget`` reads the grade from the routed netlist
and refuses a ``SPEED`` or an SDF of any other grade.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - -8
     - -7
     - Origin
   * - Clock period
     - 16.67 ns
     - 16.67 ns
     - 60 MHz
   * - Device clock to RXF#, TXE# and read data
     - 1.0 to 7.15 ns
     - 1.0 to 7.15 ns
     - assumed
   * - Device setup of RD#, WR#, OE# and write data
     - 8.0 ns
     - 8.0 ns
     - assumed
   * - Device hold
     - 0 ns
     - 0 ns
     - assumed
   * - Board trace, each signal
     - 0.5 ns
     - 0.5 ns
     - assumed
   * - FPGA clock pin to output pin through an I/O cell register
     - 5.4 ns
     - 6.44 ns
     - assumed
   * - FPGA setup at the pins of an I/O cell input register with the zero-hold delay,
       taken as at least the hold that the delay removes, because the delay
       moves the sampling window and cannot narrow it
     - 2.7 ns
     - 3.22 ns
     - assumed
   * - FPGA hold at the pins of the same register
     - 0 ns
     - 0 ns
     - assumed
   * - Device OE# low to read data valid, taken as its longest clock to data
     - 7.15 ns
     - 7.15 ns
     - assumed
   * - Device OE# high to data pins released, taken the same way
     - 7.15 ns
     - 7.15 ns
     - assumed
   * - Device OE# low to data pins driven, shortest
     - 0 ns
     - 0 ns
     - assumed
   * - FPGA clock pin to a fabric register through the primary clock tree, longest
     - 2.7 ns
     - 3.22 ns
     - assumed
   * - FPGA output buffer from its enable input to the pin, on or off, taken as the I/O
       register clock to out less the clock insertion
     - 2.7 ns
     - 3.22 ns
     - assumed

The clock reaches the FPGA over a board trace, as do the device's outputs, so the two
traces cancel in the input checks. For the outputs the clock trace and the output trace
add. The table gives the sum and the slack of each check on the committed seed of each part
in the release run of ae50b99, where the routed terms are those of that run.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - -8, seed 1 (ns)
     - -7, seed 1 (ns)
   * - Inputs, setup
     - 16.67 - 7.15 - 2.70 = 6.82
     - 16.67 - 7.15 - 3.22 = 6.30
   * - Inputs, hold
     - 1.00 - 0.00 = 1.00
     - 1.00 - 0.00 = 1.00
   * - Inputs, I/O register to fabric
     - 1000 / 60 - 1000 / 90.84 (routed host clock) = 5.66
     - 1000 / 60 - 1000 / 84.28 (routed host clock) = 4.80
   * - Outputs, setup
     - 16.67 - 5.40 - 2 x 0.50 - 8.00 = 2.27
     - 16.67 - 6.44 - 2 x 0.50 - 8.00 = 1.23
   * - Outputs, hold
     - 0 + 0.50 - 0 = 0.50
     - 0 + 0.50 - 0 = 0.50
   * - OE# low to first read byte
     - 2 x 16.67 - 5.40 - 2 x 0.50 - 7.15 - 2.70 = 17.08
     - 2 x 16.67 - 6.44 - 2 x 0.50 - 7.15 - 3.22 = 15.52
   * - Turnaround, read to write
     - 16.67 + 1.47 (routed) - 5.40 - 2 x 0.50 - 7.15 = 4.59
     - 16.67 + 1.49 (routed) - 6.44 - 2 x 0.50 - 7.15 = 3.57
   * - Turnaround, write to read
     - 16.67 + 0 + 2 x 0.50 + 0 - 2.70 - 2.37 (routed) - 2.70 = 9.90
     - 16.67 + 0 + 2 x 0.50 + 0 - 3.22 - 2.73 (routed) - 3.22 = 8.50

The first byte of a burst is sampled two edges after OE# is launched low, because OE#
leads RD# by one edge (Interface, FIFO signalling). OE# must reach the device and the
first byte come back within those two periods, which allows the device up to 24.2 ns from
OE# to data on -8 and 22.7 ns on -7, against the 7.15 ns assumed. A device that registers
OE# on the clock instead sends the byte with its clock to data after the edge where it sees
OE# low, and that path is the input setup check above. The unit testbench puts a junk byte on D at the first edge of OE# low, so a
bridge that sampled the first byte an edge early would fail it.

The data bus changes hands twice in every read burst. The bridge turns its drivers on one
edge after it launches OE# high and off one edge before it launches OE# low, so a whole
cycle separates the two drivers at the registers. Both turnarounds are judged at the FPGA
pins. For read to write, the device must have released D (OE# through the FPGA and the
trace, the release time, and the trace back) before the earliest FPGA turn-on one period
later, which we take as the shortest routed enable path with no clock insertion and an
instant buffer. For write to read, the latest FPGA turn-off (clock insertion, the longest
routed enable path and the buffer) must come before the earliest device drive one period
later, with OE# taken to leave at once and the device to drive at once. The read-to-write
margin is the smaller, 4.59 ns on -8 and 3.57 ns on -7, and it rests on the assumed release
time.

Before the inputs were registered in the I/O cells, D[7:0] went from the pads straight
into the receive queue's LUT RAM and RXF# and TXE# through fabric logic, and the input
hold missed under a 2.7 ns clock insertion. The release run of 72df03d on -8 gives the
figures on the left.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - 72df03d, -8 seed 1
     - ae50b99, -8 seed 1
     - ae50b99, -7 seed 1
   * - Inputs, setup
     - 3.84 ns (TXE# to the D[7] output register, 5.93 ns routed)
     - 6.82 ns
     - 6.30 ns
   * - Inputs, hold
     - -1.19 ns (data pin to LUT RAM, 0.51 ns routed)
     - 1.00 ns
     - 1.00 ns
   * - Host clock
     - 93.8 MHz
     - 90.84 MHz
     - 84.28 MHz

The setup margin is wide enough for any plausible setup figure of the delayed register,
so the figure assumed for it matters little. The hold rests on the zero-hold figure of the
register and on the device's 1.0 ns shortest clock-to-out, and both must be confirmed
before the board goes into service. The routed netlist of ae50b99 contains every change to
the bridge up to then, including the zero on the data pins after the last reply byte
(cbdfe2e), the return from Write hold to Write after a refused byte (ecf0ac5) and the bytes
dropped after a reset that may have cut a command (f00533a).

Besides these figures the bridge relies on one rule of the device. RD# or WR# low at an
edge with RXF# or TXE# high must move nothing, as in the FT245 synchronous mode a byte
moves at an edge where the strobe and its flag are both low. The bridge drives a strobe
low against a high flag in the cases below.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Strobe low, flag high
     - When
     - How often
   * - RD#, RXF#
     - The edges after RXF# rises, which ends the burst, because RXF# is seen one edge
       late and RD# for the next edge is already launched
     - at most 2 per burst. A read of ID gives 2, and 3 or 4 when RXF# rises for one to
       five edges inside it
   * - WR#, TXE#
     - Every refused offer of a reply byte
     - once per refusal, so at every second edge while TXE# stays high with a reply byte
       waiting (300 times in a 600-edge spell)

The counts are those of the unit testbench at ecf0ac5. The rule has to be confirmed
against the FT232H datasheet and on the first board.

A launch on the falling edge would not help the outputs. They would leave half a period
later and still have to meet the same rising edge, which leaves 16.67 / 2 - 8 = 0.33 ns
for the whole path.

Host FIFO pins from power-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RD#, WR# and OE# must stay high until the bridge drives them, because a low RD# with OE#
low makes the device hand out a byte. SIWU# low would flush the device's buffer.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Interval
     - RD#, WR#, OE#, SIWU#
   * - Power-up and configuration
     - Not driven. The ECP5 holds user I/O in high impedance with a weak pull-up until
       the device wakes up (assumed, ECP5 and ECP5-5G sysCONFIG Usage Guide). A weak pull-up
       is not a defined level against the device's own inputs, so the board must fit a pull-up
       of about 10 kohm on each of these pins.
   * - Wake-up to the first host clock edge
     - Driven from the output registers in the I/O cells. The routed design sets each of
       these registers to start high (OUTREG.REGSET SET, read from the routed netlist). We
       assume that configuration loads that value, since the registers do not use the
       global set and reset. The LPF gives all four pins PULLMODE UP in place of the
       default pull-down (``make io-budget`` reads it from the routed netlist), so a pin
       whose driver is still off when the I/O settings take effect is pulled high, not
       low. The data pins are not driven.
   * - Running
     - Driven by the pin state machine, high except while a byte moves.
   * - Host reset
     - The host reset is asserted at once, but the pin registers reset synchronously, so
       the pins go high on the first host clock edge of the reset and stay high until it
       ends. The data drivers turn off on the same edge. Without a host clock the pins keep
       their last value, so a device that stops its clock in mid-transfer leaves RD# or WR#
       low until the clock returns. The input registers of RXF# and TXE# reset high, so
       after the reset the bridge starts from an empty and full device and acts only on
       real samples.

RXF# and TXE# have a pull-up (PULLMODE UP in the LPF), so a board without the device fitted
reads an empty and full FIFO and the bridge stays idle. The power-up state of the pins has
not been measured, and the configuration default is taken from the documents named above.


Resources
---------

The whole design was synthesized with ``synth_ecp5 -nowidelut`` in the release run of
ae50b99 (``make synth``), the netlist that both parts are placed and routed from. The
device has 83,640 LUT4s and 208 block RAMs (DP16KD).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell
     - Used
     - Device
     - Customer's estimate
   * - LUT4
     - 35,797
     - 83,640
     -
   * - CCU2C (two LUT4 each)
     - 2,318
     -
     -
   * - LUT4 equivalents
     - 40,433
     - 83,640
     - 44,900
   * - Flip-flops
     - 30,834
     - 83,640
     -
   * - LUT RAM (TRELLIS_DPR16X4)
     - 240
     -
     -
   * - DP16KD
     - 136
     - 208
     - 140
   * - Multipliers
     - 0
     - 156
     - 0

At commit 9660083 the copy crossbar held 5,784 of the 23,305 flip-flops, because its data
pipeline keeps a copy of every expander's request data per egress port and two grant
copies per bank.

The block RAMs are 8 ingress + 96 program + 32 egress = 136. The plan had 4 more for the
host bridge, but its queues are small enough to sit in LUT RAM. Each ingress buffer is
one DP16KD at 512 x 36, of which 32 bits are used, and holds four full frames.

Per unit, against the customer's estimates, the out-of-context synthesis figures of the
release run of ae50b99 (``make ooc``) are as follows. LUT counts are LUT4s without the
CCU2C carry cells unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 7 13 9 21 20

   * - Unit
     - Count
     - Estimate each (LUTs, RAMs)
     - Estimate total
     - Measured
     - Source
   * - Receive lanes, alignment, CRC, cycle check (rx_port)
     - 8
     - 1,400, 1
     - 11,200
     - 949 LUT4 + 97 CCU2C each
     - ``build/ooc-link/ooc_rx_port.stat``
   * - Transmit framing (tx_port)
     - 8
     - 700, 0
     - 5,600
     - 555 LUT4 + 13 CCU2C each, with the port's egress buffer
     - ``build/ooc-link/ooc_tx_port.stat``
   * - Fanout expanders, copy crossbar and region clear (copy engine)
     - 8 + 1
     - 1,500, 12 and 6,000, 0
     - 18,000
     - 14,759 LUT4 + 393 CCU2C, 96 DP16KD, 48 LUT RAMs
     - ``build/ooc-engine/copy_engine.stat``
   * - Banked egress slot buffers
     - 8
     - 600, 4
     - 4,800
     - 4 DP16KD each
     - ``build/ooc-link/ooc_tx_port.stat``
   * - Step sequencer, flush and latency control
     - 1
     - 1,800, 0
     - 1,800
     - 6,166 LUT4
     - ``build/ooc-core/step_sequencer.stat``
   * - Host FIFO bridge, register bus, program loader, counters
     - 1
     - 3,500, 4
     - 3,500
     - not measured alone
     -

The step sequencer is 3.4 times its estimate. The link ports and the copy engine are well
inside theirs, so the whole design is still 4,467 LUT4 equivalents below the
44,900 of the estimate. From 9660083 to 0ad3e4a, which added the stages of the -7 build,
the host FIFO input registers and the egress wait, the design grew by 2,543 LUT4
equivalents, 7 %. The step window rules, the expander abort, the flush count, the board
reset clears and the bridge's drop after a cut reset added 442 more up to eab4e89. Up to
6dc443c the register splits for the -7 clocks, in the expanders, the crossbar, the step
sequencer, the receive ports and the core registers, together with the link up and link LED
reset changes, added 1,383 more and 5,047 flip-flops. The term splits of ae50b99 in the
crossbar's row flag, the sequencer, the expanders' fetch and the region clear add 100 LUT4
equivalents and no flip-flop.


Host interface
--------------

The host talks to the image through the synchronous FIFO with the byte commands below.
Bytes go most significant first. Addresses are 16-bit word addresses of 32-bit registers.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Command bytes (host to image)
     - Meaning
     - Reply
   * - 0x01 A1 A0 D3 D2 D1 D0
     - register write
     - status
   * - 0x02 A1 A0
     - register read
     - status, D3 D2 D1 D0
   * - 0x03 A1 A0 N1 N0, then N times D3 D2 D1 D0
     - N writes to one address (the program data port)
     - status, after the last word

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Status
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - refused, for example a shadow write while a swap is pending
   * - 0x02
     - target domain in reset or without a clock, the access timed out
   * - 0x03
     - bad command or address

The address map has one range per clock domain.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Range
     - Domain
     - Contents
   * - 0x0000 to 0x00FF
     - host
     - ID (0x4E580001), scratch, program address pointer, program data port, active half
       and swap pending
   * - 0x1000 to 0x1FFF
     - core
     - swap request, status, sequencer state, counters
   * - 0x2000 to 0x20FF
     - oscillator
     - reset controls for core, left link, right link and host, supervisor status
   * - 0x3000 to 0x30FF
     - left link
     - per-port link up, taps, CRC errors, drops
   * - 0x4000 to 0x40FF
     - right link
     - the same for ports 4 to 7

The registers are listed in the Registers document, and the core range in Core
registers. The counters cover, per port, frames, CRC errors, flushes and link drops, and
for the core, steps, late steps, parity errors and collision stall cycles. The supervisor
counts relocks. The outcome of every access, including those that meet a reset or a
swap, is given in the Interface document.


Timing
------

Both parts are placed and routed from one netlist by ``make pnr SPEED=8`` or ``SPEED=7``:
nextpnr's static placer with the committed floorplan, router2 with timing-driven rip-up,
the real LPF, and no allow-fail or allow-unconstrained option. nextpnr reports a hold
violation as an error in its log, and ``flow/timing_report.py`` fails on any. ``make
seeds`` reports four seeds of a part and passes when the committed seed (1 on each part)
and at least one other meet every clock. When a few endpoints stay over, nextpnr's
timing-driven rip-up runs on to the router's limit of 1,500 iterations (about 40 minutes on
-7), so a run is stopped after 50 minutes and then counts as missed. Release 1.0 met every clock on -8 on all four seeds. The runs below decided the -7
build, and their run records give the worst paths and the fixes that followed.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Run
     - Part
     - ``clk_core`` (93.75 MHz)
     - ``clk_link_l`` (125 MHz)
     - ``clk_link_r`` (125 MHz)
   * - Release 1.0 (RTL of 2ed533c), seeds 1 to 4
     - -8
     - 98.3, 97.5, 101.1, 101.8
     - 139.7, 165.9, 155.3, 153.9
     - 143.3, 131.4, 134.7, 136.4
   * - Release 1.0 netlist, seeds 1 to 4
     - -7
     - 88.2, 86.8, 92.7, 85.9
     - 133.1, 125.9, 133.3, 139.7
     - 124.3, 120.5, 127.2, 131.1
   * - 26b59ca, seeds 1 and 2
     - -7
     - 93.7, 93.6
     - 136.3, 146.8
     - 110.2, 138.5
   * - 0d60bce, seeds 1 and 2, first with rip-up
     - -7
     - 95.1, 94.4
     - 136.2, 133.6
     - 123.8, 125.6
   * - 4bd9434, seeds 1 and 2
     - -7
     - 93.1, 93.4
     - 146.5, 138.5
     - 124.9, 130.1
   * - 9ca374c, seeds 1 and 2
     - -7
     - 92.9, 93.1
     - 129.3, 137.7
     - 134.7, 136.8
   * - 8540c05 (RTL of 9ca374c, program RAMs in two rows again), seeds 1 and 2
     - -7
     - 96.1, 95.1
     - 132.1, 137.8
     - 129.5, 127.6
   * - 8540c05, seeds 1 and 2
     - -8
     - 101.7, 100.8
     - 150.7, 154.4
     - 161.2, 150.2
   * - b0f144c (merge with the egress wait and start-up rules), seeds 1, 3 and 4
     - -7
     - 92.5, 93.3, 92.8
     - 126.7, 135.2, 133.7
     - 136.4, 130.1, 137.7
   * - 0ad3e4a, seeds 1 to 4
     - -8
     - 101.3, 103.1, 95.3, 95.7
     - 158.7, 152.6, 150.0, 145.1
     - 156.7, 161.7, 147.3, 141.9
   * - 0ad3e4a, seeds 1 to 4 (release run of 524c511)
     - -7
     - 93.6, 95.8, 90.8, 93.8
     - 138.5, 134.6, 142.1, 138.2
     - 125.9, 128.5, 130.3, 127.4
   * - eab4e89, seed 1
     - -8
     - 101.2
     - 151.4
     - 161.4
   * - eab4e89, seeds 1 to 4
     - -7
     - 94.4, 93.9, 95.0, 93.5
     - 129.2, 134.4, 139.3, 134.3
     - 140.4, 137.6, 138.8, 131.1
   * - 6dc443c, seeds 1 to 4 (release run)
     - -8
     - 99.3, 100.5, 101.8, 99.4
     - 163.2, 155.3, 164.1, 174.8
     - 147.7, 153.8, 163.1, 163.3
   * - 6dc443c, seeds 1 to 4 (release run)
     - -7
     - 93.5, 96.1, 94.1, 96.9
     - 151.3, 147.7, 149.2, 134.9
     - 145.9, 146.4, 144.7, 140.2
   * - ae50b99, seeds 1 to 4 (release run)
     - -8
     - 95.5, 96.9, 94.7, 99.4
     - 171.4, 167.8, 144.4, 174.6
     - 177.1, 156.6, 157.9, 172.0
   * - ae50b99, seeds 1 to 4 (release run)
     - -7
     - 93.8, 92.6, 93.7, 92.5
     - 143.9, 144.1, 139.7, 132.4
     - 133.2, 142.1, 146.7, 140.4

Figures are routed Fmax in MHz. The oscillator clock passes with a wide margin on every
run (100.2 to 165.5 MHz against 25). The host clock passes on every run too (60.7 to
110.3 MHz against 60), but -7 seeds 2 and 3 at eab4e89 reach only 63.0 and 63.3 MHz
on it, and -7 seed 2 of the release run of ae50b99 only 60.68 MHz. Its worst path there is
a program write from the bridge into the clamp of a list length, which synthesis shares
between the eight expanders, so one copy feeds all eight list length RAMs across the die
(Host FIFO timing). At b0f144c every
finished -7 seed missed on the egress wait's sum of the wait and the spacing in front of
its compare (11.1 to 11.3 ns, 23 to 26 levels), which 0ad3e4a replaces by two counters
(``runs/pnr_0ad3e4a.md``). At 0ad3e4a -7 seed 1 misses the core clock by 0.02 ns, and seed
3 reaches only 90.8 MHz after its rip-up has run to the router's iteration limit. At eab4e89
-7 seed 4 misses the core clock at 93.48 MHz, and seeds 1 to 3 meet every clock.

In the release run of ae50b99, -8 meets every clock on all four seeds, with 1.1 to 6.0 %
over the core clock. On -7 the committed seed 1 meets every clock, the core at 93.79 MHz
with 0.005 ns of slack, but seeds 2, 3 and 4 miss the core clock (92.57, 93.74 and
92.46 MHz), so ``make seeds SPEED=7`` fails; the -7 bitstream of seed 1 packs. The core paths
of -7 seed 1 are routing over 1 to 7 LUTs: all 15 path groups of its path report lie
between 10.36 and 10.66 ns, each with 8.25 to 9.58 ns of routing, in the crossbar (a grant
copy into the egress write address over one route of 7.53 ns), the sequencer (the close
into its per-step flags, 7 LUTs), the expanders (the abort and the shared reset flop into
the program RAM addresses and the offer registers) and the region clear alike. Over the
four -7 seeds of one netlist the core figure spreads by 1.4 to 3.6 % in the release runs
of 6dc443c and ae50b99, as far as the netlists differ, so placement alone decides whether
-7 meets the core clock on a given seed.

The -7 build
------------

The -7 build is the same design on the LFE5U-85F-7 in CABGA554, with the same pins, banks
and I/O standards, the same PLL plan (core 93.75 MHz, links 125 MHz) and every rate, bound
and rule of this document. One RTL serves both parts. No setting differs between them, so
there is no build parameter, and ``SPEED=7`` only selects nextpnr's timing model. Every
change below applies to the -8 build too, and both are placed and routed from one netlist.

Core clock arithmetic
~~~~~~~~~~~~~~~~~~~~~

We keep the core at 93.75 MHz (10.67 ns), so a port word is still exactly 3 core cycles
and every cycle figure of the design stays as it is. At 75 MHz a full frame would be 314
core cycles, too few for one expander to issue a 384-word list, so -7 would refuse programs
that -8 accepts.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - L
     - Core cycles per frame
     - Per-port limit
     - Frame time
   * - 128
     - 393
     - 384 for H of 1 or less
     - 4.192 us
   * - 64
     - 201
     - 193 - H
     - 2.144 us
   * - 32
     - 105
     - 97 - H
     - 1.120 us
   * - 8
     - 33
     - 25 - H
     - 352 ns
   * - 1
     - 12
     - 4 - H
     - 128 ns

The per-port limit is that of Per-port copy limit, min(384, 3(L + 3) - 8 - H), because
the hand-over of 8 cycles does not change. The crossbar gains one register stage on its
way to the banks, so W goes from 3 to 4 (see Expanders and crossbar). A copy is written a
cycle later, while ``done``, the publication and the ready toggle stay where they were.
Every tail in the compiler's model therefore grows by exactly one cycle at every lag
vector, and the grant times, stalls and hand-overs do not move. The tail budget grows by
the same cycle, to 61 cycles (651 ns given to the model, which it rounds down to whole
cycles, and a compiler test holds it at 61), so the compiler accepts exactly the programs
that it accepted before. The region clear bound uses the budget less W, which does not
change. In the latency table the tail row gains the cycle that the ready row loses, and the
total stays at 866 ns, 134 ns inside the 1 us bound (see Latency). The late-step figure of
952 ns does not change either, because an abort still gives ``done`` two cycles later and
publication within four more.

The write of a copy is the clock edge at which the bank takes it. With W at 4 the ready
toggle changes on the same edge as the bank takes the last copy of the step, the earliest
that the region checks allow. A framer reads the region only after the toggle has crossed
into its link domain. W may therefore not exceed the 2 cycles from the last grant to
``done`` plus the 2 from ``done`` to publication, and the compiler's model refuses a
timing that breaks this.

Where release 1.0 misses
~~~~~~~~~~~~~~~~~~~~~~~~

The release netlist, placed and routed on -7 on seeds 1 to 4, reaches 88.2, 86.8, 92.7 and
85.9 MHz on the core clock and 124.3, 120.5, 127.2 and 131.1 MHz on the right link clock.
The left link, host and oscillator clocks pass. Every failing core path is 80 to 95 %
routing. The worst path of the committed seed is the core reset into an expander's offer
register:

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 8 60

   * - Path (ns)
     - Logic
     - Routing
     - LUTs
     - From, to (seed 1)
   * - 11.33
     - 1.08
     - 10.25
     - 3
     - core reset flop at the top of the die (one route of 7.22 ns), to an expander's
       ``offer_check``
   * - 11.11
     - 1.71
     - 9.40
     - 6
     - an expander's ``fetch_index`` to its own fetch enable
   * - 11.08
     - 1.92
     - 9.16
     - 7
     - the sequencer's head pointer through the record store to ``vote_candidate_a``
   * - 10.85
     - 1.71
     - 9.14
     - 6
     - the sequencer's ``lose_now`` through the new-context decision to the per-step
       ``off_step`` flags
   * - 10.82
     - 1.71
     - 9.11
     - 6
     - an expander's fetch pipeline flags to ``running`` and ``done``
   * - 10.53
     - 0.46
     - 10.07
     - 0
     - the crossbar's held request data to a destination port's copy, one route

Over the four seeds the same groups recur. The table below gives each group's worst path
on any seed and the change that takes it.

.. list-table::
   :header-rows: 1
   :widths: 30 10 42 18

   * - Path group
     - Worst (ns)
     - Change
     - Cycles added
   * - Core reset into the expanders (seeds 1, 2)
     - 11.33
     - Each expander registers the core reset next to itself and uses only that copy.
     - none, the expander enters and leaves reset one cycle after the sequencer, with the
       crossbar's request rows
   * - Crossbar request data and grants to the egress write registers (all seeds)
     - 11.53
     - A side stage between the centre and each port's copies, for the request data, the
       grants and the bank use, and four grant copies per bank in place of two, each
       driving about ten write mux inputs. The write stage builds each bank's winner as
       an OR of four kept terms, one per pair of expanders. The region clear reads the
       bank use of the stage in front of the write register, as before.
     - W + 1 (see above)
   * - Head pointer and early votes into the vote (all seeds)
     - 11.46
     - The vote reads a register of each port's vote header, loaded from the record store
       with the head of the next cycle. The vote total takes two register stages, so it
       counts the flags of the same cycle as the candidate flags it is compared with.
     - none, the vote still takes 11 cycles and a retire 12
   * - Core register read (seeds 2, 3, 4)
     - 11.64
     - A second access stage decodes the address into one-hot selects before the word is
       chosen.
     - one core cycle per core register access, none in the step
   * - Expander fetch and done logic (all seeds)
     - 11.11
     - The end of the list and a full fetch credit are flags registered from their next
       state, and the crossbar registers each expander's pending flag from the next
       request rows.
     - none
   * - Expander issue loop and offer registers (seeds 2, 3, 4)
     - 10.84
     - These are local loops of 4 to 6 LUTs spread over 8 to 9 ns of routing. Issue
       readiness is kept in registers set from the next queue, arrival and skid state,
       so issue is one gate with the abort. The second queue entry is mirrored in a
       register, every entry keeps its bank decoded, and the next offer is built from
       the current offer, the copy behind it and the head's bank, so take and the abort
       meet the offer registers in the last LUT. The changes above also take the reset
       and the fetch logic off the same area.
     - none
   * - Program RAM to the fetched word (seeds 2, 3, 4)
     - 10.64
     - Each program RAM is read a cycle early, at the next state of the fetch index, and
       its word lands in a register of its own, so the 12-way OR into the fetched word
       starts from registers. The fetched word's source slot has a second register next
       to the arrival check. Program RAM blocks in one row shortened the OR, but drew the
       issue and offer logic of the expanders in row 22 away from the collision check,
       and that loop missed instead, so the blocks stay in two rows.
     - none, a word still reaches the queue two cycles after its fetch
   * - Region clear last row into the bank flags (seed 4)
     - 10.95
     - One copy of the last row per group of four banks, loaded with the one register.
     - none
   * - ``lose_now`` through the new-context decision into the per-step flags (seed 1)
     - 10.85
     - The decision to make a context in entry r is registered per entry from the
       pending creation and the next tail. The per-step flags read that register, and
       the cancel by an acquisition or a loss is applied behind it, from copies of the
       acquisition and loss flags kept for the per-step logic.
     - none
   * - Crossbar stall copy into the row flag (-7 seed 1, release run of 6dc443c)
     - 10.70
     - Each candidate row, the losers and the offers, is ORed as a kept wire of its own,
       and the row's stall copy picks one of the two in the last LUT, so the stall meets
       one LUT per flag instead of the 32 bank terms of the row. The stall keeps its 16
       loads.
     - none
   * - Sequencer record flags into the loss registers (same run)
     - 10.53
     - The loss reads the close without its window term: a stranded entry that may close
       closes whatever its window says, so close_ready & stranded equals
       close_next & stranded (asserted).
     - none
   * - Expander state into the program RAM read address (same run)
     - 10.52
     - The list end is set in every state but the run, so a fetch reads no state
       (asserted), and the read index is one LUT behind the kept restart and fetch wires.
     - none
   * - Loss and close into the pointer tail flags (trial layouts of this change)
     - 10.59
     - The tail flags of the attach and expander pointers compare the registers alone,
       equal, one ahead and one behind, as kept wires, and the late move and create only
       select among them.
     - none
   * - Region clear length into the pending flags (trial layouts of this change)
     - 10.65
     - The flag of any row and the last row come from the length directly, without the
       adder of the row count (asserted against it).
     - none
   * - Clear decision into entry ready and skip (out of context)
     - not read
     - Ready and skip are formed without the clear decision as kept wires, and the clear
       ahead takes the flag away in the last LUT (asserted).
     - none
   * - Right link register read (all seeds)
     - 8.30 (link)
     - A second stage in the link registers, which selects each port's word next to the
       port from the port's own copy of the offset. The floorplan holds the link registers
       in their side's link region, so the bus address crosses the die as a route of its
       own.
     - one link cycle per link register access
   * - Receive lane window check (seed 2)
     - 8.07 (link)
     - The match of the seen offset with the window offset is registered with the seen
       offset. The window offset changes only on a lane word, which clears the seen flags,
       or on a restart, after which the sweep waits for three words.
     - none

No change adds a cycle to E, the hand-over, the header-to-start delay, the vote, the
window, the deadline, the hold limit or the ready spacing, and no step rule changes. The
register access latencies and the cycle whose counter events a read includes are given in
Registers, Bus timing.

A change that adds no cycle must leave every output of its module equal in every cycle.
The early program RAM read is the one exception. While an expander's queue is empty, its
``ingress_rd_addr`` follows the program word under the read address, and because the RAM
is read a cycle ahead of the fetch, a host write to that word shows there one core cycle
later than in the release version. Nothing uses the address then, and the quasi-static
rule keeps host writes off the words that a running step reads. The copy writes and
``done`` are compared with the cycle model by the tail check. The sequencer, the crossbar,
the expanders and the region clear are run in lockstep with their earlier versions
(``flow/lockstep.py``), which fails on the first cycle in which any output differs, under
top-level scenarios (``runs/release_ae50b99.md`` lists them for the term splits of that
release). The receive lane cannot be run that way, because the I/O cell model
draws random bits inside its setup window, so assertions in the lane compare each
registered match and early flag (the window match, the run lengths, the centre tap and the
alignment give-up) with its comparison whenever the state machine reads it.

The aim was every core path below 10.2 ns on -7 (0.45 ns, about 4 %, of margin) and every
link path below 7.6 ns, on the committed seed and at least one other, with -8 still met on
the same netlist. The release run of ae50b99 does not reach it on -7. The committed seed
meets every clock, but with 0.005 ns on the core clock, seeds 2, 3 and 4 miss the core
clock, and no seed has its core paths below 10.2 ns. Every -7 seed has its link paths below
7.6 ns (7.55 ns at worst, on the left link of seed 4). On the committed seed the right link
keeps 0.50 ns of slack (see Timing). The worst paths of the committed seed, seed 1
(``make path-report SPEED=7 SEED=1``), are these:

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 8 60

   * - Path (ns)
     - Logic
     - Routing
     - LUTs
     - From, to (-7 seed 1, release run of ae50b99)
   * - 10.66
     - 1.08
     - 9.58
     - 3
     - a crossbar grant copy to the egress write address, one route of 7.53 ns between
       registers a few tiles apart
   * - 10.66
     - 1.92
     - 8.75
     - 7
     - the sequencer's ``closing_ports`` to its per-step ``beyond`` flags
   * - 10.64
     - 1.06
     - 9.57
     - 2
     - the shared reset flop of the crossbar rows and the expanders (``rst_rows``) to the
       read address of a program RAM, one route of 5.05 ns
   * - 10.62
     - 1.29
     - 9.33
     - 4
     - an expander's ``abort`` to its second-entry bank register
   * - 10.57
     - 1.86
     - 8.72
     - 5
     - the sequencer's ``swap_step`` to the reset of its ``acknowledge`` flag
   * - 10.57
     - 1.08
     - 9.48
     - 3
     - the sequencer's ``clear_length`` to the region clear's pending flags, one route of
       5.90 ns
   * - 8.82
     - 5.05
     - 3.77
     - 0
     - a program RAM read to its landing register (``landed``)
   * - 6.58
     - 0.88
     - 5.70
     - 2
     - the landing registers through the 12-way OR to the fetched word
   * - 7.51 (link)
     - 1.08
     - 6.42
     - 3
     - a receive lane's ``word`` register to its ``word_rotations``, right link

Every core path but the program RAM read into its landing register is mostly routing, so
the margin moves with placement. That read is mostly the RAM's own clock-to-out and keeps
1.85 ns of the period. Each unit out of context is run on -7 and -8 against its clock plus
a third (125 MHz for the core units, 166 MHz for the link ports). In the release run of
ae50b99 (``make ooc``, ``build/ooc-report.md``) the link ports reach it in every case, and
the core and the copy engine miss it on the core clock in every case (117.03 and
123.99 MHz on -8 seed 1, 96.08 and 95.77 MHz on -7 seed 1). On -8 seed 1 nx_core is limited
by the crossbar's collision loop (loser copies through the check tree into the stall and an
expander's stall copy, 8.55 ns, 6 LUTs) and the copy engine by an expander's issue
readiness (the fetched source slot through the arrival compare into ``ready``, 8.06 ns).

Verification
------------

The top-level testbench runs the whole design against a reference model that checks
every slot of every egress frame, the valid masks, the headers and CRCs, the 1 us
latency and the 64 ns skew of every step. A bench check per row of the table of ports in
reset runs in every scenario. The table gives the results on Verilator at commit
9660083, where every scenario of that time passed, and the rows added since give their
own. The results on the release RTL are in the run records that the README names.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Scenario
     - Traffic
     - Worst latency, skew
   * - ``smoke_short``
     - P = 2, L = 16, a CRC error, a wrong phase, a missing frame and a core reset (also
       under Icarus)
     - 382 ns, 0 ns
   * - ``full_rate``, ``last_slot``
     - full frames back to back, 244.3 M copies/s; slot 127 of port 0 to every port
     - 383 ns, 0 ns
   * - ``stale_p1``, ``stale_p4``
     - program swap that drops one destination slot, P = 1 and P = 4
     - 383 ns, 0 ns
   * - ``skew_collide``, ``collisions``
     - port 1 17 ns behind port 0; 2 to 8 requests on one bank
     - 398 ns, 0 ns
   * - ``faults``
     - CRC, phase, cycle, missing-frame and drop faults on single ports
     - 382 ns, 0 ns
   * - ``frames_extra``, ``frames_short``, ``frames_slip2``
     - one frame too many or too few in a cycle, header records slipped by two steps
     - 383 ns, 0 ns
   * - ``parity``
     - a copy word with bad parity swapped in, then a clean program
     - 383 ns, 0 ns
   * - ``late_step``
     - forced collisions make one step late, its region checked four steps later
     - 895 ns for the late step, 0 ns
   * - ``mixed_lengths``
     - phases of 8 to 128 slots with their gaps, swapped to other lengths
     - 383 ns, 0 ns
   * - ``swap_skew``, ``swap_skew_80``
     - port 7 200 ns and 80 ns behind across a P = 1 swap
     - 398 ns, 0 ns
   * - ``paused_swap_p1`` to ``paused_swap_p4``
     - every board pauses after a cycle for a swap from P = 1, 2, 3 and 4 to P = 2, 3, 1
       and 2 with other frame lengths, and changes program at the swap step that
       Interface, Program loading and swap gives
     - 383 ns (639 ns from P = 4), 0 ns
   * - ``resets``, ``reset_first``, ``relink``
     - each domain reset alone under traffic with an access right after, the right link
       released at eight points of a step
     - 403 ns, 16 ns
   * - ``host_load``
     - host reset in a program load, reload and swap
     - 383 ns, 0 ns
   * - ``host_flags``
     - RXF# and TXE# high for 1 to 8 host cycles (seeded) after every byte through three
       quarters of a program load and most of 80 register accesses queued back to back.
       Every copy word, status and read value is checked, then the new program in traffic
       (commit 5e63ddd).
     - 383 ns, 0 ns
   * - ``ref_loss``
     - reference stopped for 250 us, a link divider stopped briefly and for 27 us
     - 391 ns, 24 ns
   * - ``both_sides_reset``
     - both link sides reset together in the middle of a frame
     - 402 ns, 0 ns

In ``full_rate``, ``collisions`` and ``skew_collide`` the copy tail of every step is also
compared with the compiler's cycle model. The run record of commit 9660083 gives the
steps, rates and tail figures.

The collision, backlog and short-frame scenarios below were added at commit a4b5c91 and
run with all the others, which gave the figures of the table above again. Each of them
also runs the copy tail check. Four of them fail on the RTL of that commit, and the run
record of commit a4b5c91 gives the causes.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Scenario
     - Traffic
     - Result, worst latency, skew
   * - ``collide_program``
     - hand-ordered program, P = 3: all eight expanders on one bank together all through
       the frame, one phase late by design
     - pass, 910 ns (the late steps), 0 ns
   * - ``collide_dense``
     - the densest order that the compiler accepts, 1,024 copies at full rate
     - fails, the first step after the acquisition is late, 831 ns, 0 ns
   * - ``backlog_handover``
     - two expanders at the per-port limit (97 copies at L = 32) for 112 steps after a swap
     - pass, 383 ns, 0 ns
   * - ``backlog_start``
     - the same program from start-up
     - fails, every step is late
   * - ``l1_full_rate``, ``l2_full_rate``
     - frames of one and two slots back to back
     - L = 1 fails (1,183 ns, masks wrong). L = 2 passes in the reference model (639 ns,
       0 ns, 100.0 M copies/s) and fails the tail check

All five pass at commit e9f5422, with worst latencies of 447 ns in ``collide_dense``,
479 ns in ``backlog_start`` and 607 and 543 ns at L = 1 and 2. The run record of that
commit gives the figures.

Each unit also has its own testbench (``tb_copy_engine``, ``tb_step_sequencer``,
``tb_link``, ``tb_host_bridge`` and ``tb_clock_supervisor``), and a four-state run under
Icarus (``tb_xcheck``) checks the outputs of the whole design after reset. The Design
review document maps each finding to the tests that cover it.

Link partners and link recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each link partner of the top-level testbench keeps the rules of the Interface, Training
and recovery, as an emulator board would. Its receiver waits out a quiet time of 10.24 us
after power-up and after every loss of lock, and each lane then needs 87 us of unbroken
fill words at one word boundary before the port is aligned. IDLE and TRAIN both count,
and either may follow the other. The port deskews on the first frame after a fill word
and is up once that frame ends with a good CRC, and any other word between frames loses
the lock. The transmitter sends TRAIN while its receiver is not aligned, IDLE in place of
frames while it receives TRAIN, and frames otherwise. An H0 that reaches a partner lane
once its run of fill words has begun fails the run, because the image must not start a
frame toward a receiver in training. The reference model also checks the deskew frame,
which the partner itself discards.

The partners start from power-up with their receivers down, so every scenario starts
through the handshake. Traffic then starts on every port together once every link allows
frames both ways, about 137 us after power-up. The scenarios below break a link in
mid-traffic without a core reset. The time runs from the event to the first egress bit of
the first step in which the port is valid and its partner takes the frame. Every other
port stays checked on every slot throughout, and its CRC_ERRORS, DROPS and FLUSHES must
not change. Results on Verilator at commit 19cce46:

.. list-table::
   :header-rows: 1
   :widths: 20 44 18 18

   * - Scenario
     - Event
     - Back after
     - Worst latency, skew
   * - ``side_restart``
     - the left side held in reset for 2 us, then the right CLKDIVF stopped for 1 us
     - 114 to 129 us, 127 to 134 us
     - 387 ns, 4 ns
   * - ``partner_lock_loss``
     - the egress lanes of port 2 dead for 2 us, so that only the partner loses lock
     - 99.8 us
     - 383 ns, 0 ns
   * - ``port_drop_both``
     - both directions of port 5 dead for 5 us, full frames, with partner 5 training in
       150 us so that the image is aligned first
     - 174.0 us
     - 383 ns, 0 ns
   * - ``staggered_start``
     - each partner sends full frames as soon as its own link allows them
     - fails, no step is published
     -

In ``staggered_start`` the ports come up one frame apart. Without an expectation the
headers of the later ports' next frames are attached to the step that the first port's
frame end has opened, their frames are dropped, and the vote never finds a majority of
the attached records, so the sequencer never acquired at that commit. The run record of
commit 19cce46 gives the per-port times, the failures and the checks seen to fail. Since
57ffd4a the acquisition vote leaves out the records dropped at the window (Expectation and
acquisition), and ``staggered_start`` passes at 2ed533c, in the release run of 72df03d and
with every other scenario at 0ad3e4a.

Four more scenarios break the link in the deskew state and in training: ``deskew_lost``,
``deskew_crc``, ``dead_tap`` and ``align_timeout``. Their events, checks and times at
commit a900497 are in the run record of that commit. ``deskew_crc`` failed there, and
passes since the quiet time restarts the CRC register at 512cd97 (Design review, DR-52).
All four pass at 0ad3e4a.
