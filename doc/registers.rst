Registers
=========

Every register is 32 bits wide and has a 16-bit word address. The address map has one
range per clock domain, and the host reaches all of them through the byte commands of the
host FIFO (Specification, Host interface). The host range is served in the host clock
domain as soon as a command is complete. Every other range is reached through a
request and acknowledge handshake into its own domain, so a register there is always read
and written by its own clock.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Range
     - Domain
     - Contents
   * - 0x0000 to 0x00FF
     - host
     - identification, scratch, program loader, bridge status
   * - 0x1000 to 0x1FFF
     - core
     - swap control, sequencer state and counters, listed in Core registers
   * - 0x2000 to 0x20FF
     - oscillator
     - reset controls and clock supervisor status
   * - 0x3000 to 0x30FF
     - left link
     - status of ports 0 to 3
   * - 0x4000 to 0x40FF
     - right link
     - status of ports 4 to 7

An address outside these ranges, or a free address inside the host, oscillator or link
ranges, is answered with status 0x03. So is a write to a read-only register, and a read
then returns zero data. A read of the write-only PROG_DATA is answered 0x03 with zero data
too. Reserved bits read as 0 and should be written as 0.


Bus timing
----------

An access into the core, oscillator or link ranges first waits until the target domain
is out of reset and ready for a request, then raises the request and waits for the
acknowledge. Each wait is bounded by 256 host cycles (4.27 µs at 60 MHz). When either runs
out, the access ends with status 0x02 and has no effect. The target side only takes a
request that it has seen rise after its own reset ended, so a request made while the
domain was in reset is never carried out later. The longest answer to an access is
therefore 512 host cycles (8.53 µs) after its last command byte, plus the reply bytes.

The request and the acknowledge each pass a two-flop synchroniser, which changes its
output on the second receiving edge after its input changes, or on the third when the
first edge comes too close to the change. On the target side the crossing presents the
access to the register file for one cycle (the bus request) and registers the
acknowledge before it returns it. The core and link register files register the bus
request with its address and write data before they decode it, because the crossing is
placed with the host bridge at the top of the die and the route from it has a cycle to
itself. The core registers then register the decoded address as one-hot selects, and the
counter's port number in one register for each kind of counter. These cross to the counters
and status words on a cycle of their own, select the word in the next cycle and answer in
the cycle after that. The link registers select each port's word next to that port in the
cycle after the registered request, and answer with the addressed port's word in the cycle
after that.

.. list-table::
   :header-rows: 1
   :widths: 16 12 20 30 22

   * - Range
     - Clock
     - Bus request to acknowledge
     - Request raised to acknowledge at the crossing
     - Request raised to result
   * - core
     - 93.75 MHz
     - 4 core cycles
     - 7 to 8 core cycles (75 to 85 ns)
     - 7 or 8 host cycles
   * - left and right link
     - 125 MHz
     - 3 link cycles
     - 6 to 7 link cycles (48 to 56 ns)
     - 5 or 6 host cycles

The last two columns count from the host edge that raises the request. Take a core read.
The synchroniser output rises 1 to 2 core cycles after the request, the crossing raises the
bus request on the next edge, the core registers acknowledge four cycles later and the
crossing registers that one cycle after. The host side synchroniser then takes 1 to 2 host
cycles, and the crossing ends the access on the following host edge. Whether the
acknowledge comes just before or just after a host edge depends on the phase between the
clocks, which gives 7 or 8 host cycles on the core range and 5 or 6 on a link range. The
crossing raises the request two host cycles after the bridge starts the access, if the
target is ready and its last acknowledge has fallen. The unit testbench of the register
files checks the bus request to acknowledge count and the host cycles at 60 random phases
of the host clock for each range. It is a zero-delay simulation, so it never takes the
third synchroniser edge.

A read returns every counter event up to and including the core cycle of the bus request,
and a counter event in the cycle after the bus request is counted after the read. This
follows from the counters, which register their events before they count them, and from
the word select, which comes two cycles after the bus request. Status words hold their
inputs as they were in the cycle after the bus request. The host cannot tell in which core cycle its
request arrives, so from outside the order of a read and a count is free.

A command whose bytes stop arriving for 65,536 host cycles (1.09 ms) is abandoned with
status 0x03, and the next byte starts a new command. An image built with ``FAST_SIM``, as
the testbench builds it, waits 4,096 host cycles (68 µs) instead.


Host range
----------

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - R
     - 0x4E580001
     - identification of the image
   * - 0x0001
     - SCRATCH
     - RW
     - 0
     - free for the host, for example to test the link to the board
   * - 0x0002
     - PROG_ADDR
     - RW
     - 0
     - program address pointer, layout below
   * - 0x0003
     - PROG_DATA
     - W
     - none
     - program data port, writes one program word at the pointer
   * - 0x0004
     - STATUS
     - R
     - 0x00000004
     - bit 0 active half, bit 1 swap pending, bit 2 shadow half (the half that program
       writes go to)
   * - 0x0005
     - PROG_WRITES
     - R
     - 0
     - number of program words accepted since the last host reset
   * - 0x0006
     - TIMEOUTS
     - R
     - 0
     - number of accesses answered with 0x02 since the last host reset

The active half and swap pending come from the core through two-flop synchronisers, so
STATUS lags the core by up to three host cycles.

Program loader
~~~~~~~~~~~~~~

The pointer selects what a write to PROG_DATA sets in the shadow half. Its kind field
picks one of the four tables of the program, and the other fields pick the entry.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - index
     - copy word index in the list (kind 0 only, 0 to 383)
   * - 12:9
     - phase
     - phase (kinds 0, 1 and 2)
   * - 15:13
     - expander
     - expander, that is the ingress port (kinds 0 and 1)
   * - 17:16
     - kind
     - 0 copy word, 1 list length, 2 frame length L of a phase, 3 number of phases P

A write to PROG_DATA takes bits 17:0 of the data as the value. It is checked before it is
carried out.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Kind
     - Accepted
     - After the write
   * - 0
     - index 0 to 383, any 18-bit copy word
     - index steps by one
   * - 1
     - count 0 to 384
     - pointer unchanged
   * - 2
     - L 1 to 128
     - pointer unchanged
   * - 3
     - P 1 to 16
     - pointer unchanged

A value outside these limits is answered with 0x03. While swap pending is set, every
write to PROG_DATA is answered with 0x01. In both cases nothing is written and the
pointer does not move. The copy word carries its own parity bit, which the host computes
(Specification, Copy word).

For example, to load the 300-word list of expander 5 in phase 2, the host writes
PROG_ADDR = 0x0000_A400 (kind 0, expander 5, phase 2, index 0) and then sends one block
write of 300 words to PROG_DATA. The pointer then reads 0x0000_A52C. The list length goes
in with PROG_ADDR = 0x0001_A400 and a write of 300 to PROG_DATA.

A host reset returns every host-range register to its reset value, the pointer, the
counters and SCRATCH included. Words already written to the shadow
half stay there, so after a host reset during a load the host starts the load again
before it requests a swap.


Oscillator range
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x2000
     - RESET_CONTROL
     - RW
     - 0
     - reset holds and requests, bits below
   * - 0x2001
     - SUPERVISOR
     - R
     - 0
     - clock supervisor status, bits below
   * - 0x2002
     - STICKY
     - RW1C
     - 0
     - bit 0 reference lost, bit 1 lock timed out, bit 2 lock dropped, bit 3 left link
       clock fault, bit 4 right link clock fault
   * - 0x2003
     - RELOCKS
     - R
     - 0
     - number of PLL restarts after the first, saturating at 65,535
   * - 0x2004
     - CORE_EDGES
     - R
     - 0
     - core clock edges counted in the last window
   * - 0x2005
     - LINK_EDGES
     - R
     - 0
     - link clock edges counted in the last window, bits 15:0 left, bits 31:16 right
   * - 0x2006
     - LINK_FAULTS
     - R
     - 0
     - link clock faults, bits 15:0 left, bits 31:16 right, each saturating at 65,535

These registers are reset by the board reset only.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bit
     - RESET_CONTROL
     - Effect
   * - 0
     - hold core
     - the core stays in reset while the bit is 1
   * - 1
     - hold left link
     - ports 0 to 3 stay in reset and the left edge clock is stopped while the bit is 1
   * - 2
     - hold right link
     - the same for ports 4 to 7 and the right edge clock
   * - 3
     - reset host
     - writing 1 resets the host domain once, after a delay of 64 oscillator cycles
       (2.56 µs) for 16 cycles (640 ns), reads 0
   * - 4
     - relock
     - writing 1 restarts the PLL as after a loss of the reference, reads 0

The delay before a host reset lets the status byte of the write that requested it leave
first. A domain reset is applied by writing its hold bit to 1 and then to 0, and the
domain restarts as described in the Specification, Resets. A write that sets bit 0 or
bit 4 puts the core into reset by the time it is answered, so a STATUS read that follows
its status byte already shows no swap pending.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - SUPERVISOR
   * - 0
     - PLL lock, synchronised
   * - 1
     - clocks running: lock and core clock frequency have been good and nothing has
       been lost since
   * - 2
     - core out of reset
   * - 3
     - left link out of reset
   * - 4
     - right link out of reset
   * - 5
     - last core clock window in range
   * - 6
     - last left link clock window in range
   * - 7
     - last right link clock window in range
   * - 9:8
     - PLL state: 0 PLL reset, 1 waiting for lock, 2 running
   * - 14:12
     - left side state: 0 held, 1 divider released, 2 edge clock started, 3 running,
       4 stopping
   * - 18:16
     - right side state, as bits 14:12

The edge counts, their good ranges and every interval of the supervisor are given in the
Specification, sections Clock supervision and Resets. A link clock fault counts once each
time the side is restarted for it, including every failed retry.


Link ranges
-----------

Each link range holds four read-only registers for each of its ports. The register of
port p is at 0x3000 + 16 × p + offset for ports 0 to 3, and 0x4000 + 16 × (p − 4) +
offset for ports 4 to 7. While a side is held in reset its range answers 0x02.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Offset
     - Name
     - Contents
   * - 0x0
     - PORT_STATUS
     - bit 0 link up (low while the port trains and while its partner sends TRAIN), bit 1
       framer active, bit 2 own receiver aligned, bit 3 partner training
   * - 0x1
     - TAPS
     - bits 6:0 delay tap of lane 0, bits 14:8 delay tap of lane 1
   * - 0x2
     - CRC_ERRORS
     - frames with a bad CRC, saturating 16-bit count
   * - 0x3
     - DROPS
     - link drops, saturating 16-bit count

Bits 2 and 3 of PORT_STATUS tell the two reasons for link up low apart. Bit 2 is low
while the port's own receiver is in its quiet time, sweep or word alignment. Bit 3 is
high from a loss or reset until the partner's first IDLE or frame, and again whenever
the partner sends TRAIN, which means that the partner's receiver is training. A port with
bit 2 high and bit 3 high waits for its partner, and one with bit 2 low trains itself.
Bit 3 is also high while bit 2 is low, because the partner counts as training until the
port has seen its fill word.

For example, the CRC error count of port 6 is at 0x4022. The counters are cleared by a
link reset of their side. A deskew frame with a bad CRC and an unknown word during deskew
count in neither CRC_ERRORS nor DROPS.
