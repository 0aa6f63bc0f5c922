Clock and reset plan
====================

Every clock of the image except two comes from one PLL that locks to the backplane's
125 MHz reference. The PLL gives the 250 MHz edge clock and the 93.75 MHz core clock. Each
side takes the edge clock through its own ECLKSYNCB and divides it by two in its own
CLKDIVF to make its 125 MHz link clock. The host clock comes from the FIFO device and the
25 MHz oscillator from the board, and both enter on primary clock pins. The clock
supervisor on the oscillator clock owns every reset.

The -8 and -7 parts share this plan. The PLL settings, clock cells and reset sequence are
fixed in the RTL, which is the same for both grades, so every frequency, divider and reset
figure below holds on either part. Only the routed speeds differ.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 34 36

   * - Clock
     - Frequency
     - Source
     - Resource in the routed design
   * - ``clk_eclk_l``
     - 250 MHz
     - CLKOP through ``left_sync`` (ECLKSYNCB)
     - bank 6 ECLK0
   * - ``clk_eclk_r``
     - 250 MHz
     - CLKOP through the edge clock bridge and ``right_sync``
     - bank 3 ECLK1, ECLKBRIDGECS
   * - ``clk_link_l``, ``clk_link_r``
     - 125 MHz
     - CLKDIVF, divide by 2, of each side's edge clock
     - global nets 3 and 2
   * - ``clk_core``
     - 93.75 MHz
     - CLKOS
     - global net 4
   * - ``host_clk``
     - 60 MHz
     - pin A12 (PCLKT0_0)
     - global net 1
   * - ``osc_clk``
     - 25 MHz
     - pin D13 (PCLKT1_0)
     - global net 0

The routed designs of the release run of ae50b99 (``make release``) on -8 seed 1 and -7
seed 1 use the same clock resources: one EHXPLLL of four, at X2/Y94 next to the reference
pin, 5 DCCA of 56, 2 ECLKSYNCB of 10, 2 edge clock buffers of 8, 1 ECLKBRIDGECS of 2 and 2
CLKDIVF of 4. The nextpnr logs of both runs name the edge clock banks and the global nets
above. The clocks that nextpnr times reach these frequencies:

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Clock
     - Target (MHz)
     - -8, seed 1 (MHz)
     - -7, seed 1 (MHz)
   * - ``clk_core``
     - 93.75
     - 95.48
     - 93.79
   * - ``clk_link_l``
     - 125
     - 171.41
     - 143.93
   * - ``clk_link_r``
     - 125
     - 177.12
     - 133.24
   * - ``host_clk``
     - 60
     - 90.84
     - 84.28
   * - ``osc_clk``
     - 25
     - 113.56
     - 110.61

The core clock meets its target on -7 seed 1 with 0.005 ns of slack, and seeds 2, 3 and 4
of the same run miss it (specification, Timing). nextpnr gives no figure for the two 250 MHz edge
clocks, which drive only the lane I/O cells and the clock dividers.

PLL settings
~~~~~~~~~~~~

The reference enters on CLKI with CLKI_DIV = 1, so the phase detector runs at 125 MHz. We
take the feedback from CLKOP, and CLKFB_DIV = 2 sets CLKOP to 2 x 125 = 250 MHz. CLKOP_DIV
= 3 then puts the VCO at 3 x 250 = 750 MHz, inside the ECP5 range of 400 to 800 MHz, and
CLKOS_DIV = 8 gives 750 / 8 = 93.75 MHz for the core. Three core cycles are then exactly
one 32 ns port word. The settings are in ``rtl/nx_clocks.sv`` and ``make io-budget``
prints them as routed.

Both sides share CLKOP because the right edge clock can only reach bank 3 through the
edge clock bridge. A second PLL would give the sides independent jitter and a phase that
no reset fixes, which the egress skew budget would have to carry.

Edge clock start-up
~~~~~~~~~~~~~~~~~~~

A side's edge clock is started with STOP high on its ECLKSYNCB, a pulse on its CLKDIVF
reset and STOP low again, so the divider starts on a clean edge clock. The supervisor runs
this for both sides after the PLL locks, and again for one side after a link clock fault
of that side (specification, Start-up and Link clock fault). Because the divider reset is
released from the oscillator domain, the two link clocks can differ by one edge clock
cycle after each start, which the Skew budget counts.

Resets
------

Each domain has its own active-high reset, made by a ``reset_sync`` of three flops on that
domain's clock. It asserts at once and releases on the third clock edge, so a domain
whose clock is stopped is still held in reset. Its synchronously reset registers keep
their values until the clock runs again, which the asynchronous clears below allow for.
The core reset's last flop is kept three times. The step sequencer and the frame trackers
take a copy each, whose value is the same in every cycle, so that their many synchronous
resets are not on the same long net as the rest of the core. Each receive port registers
its side's link reset once for the port, once for its CRC and once for each lane, so all of
them leave reset in the same link cycle, one cycle after the side's synchroniser.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Domain
     - Reset source
     - Synchroniser
     - Released
   * - Oscillator
     - board reset pin
     - ``osc_reset_sync``
     - first, 3 oscillator edges after the pin
   * - Edge clock, each side
     - supervisor (STOP and divider reset)
     - registers on the oscillator clock
     - 1 to 10 oscillator cycles after the PLL is running
   * - Link, each side
     - board reset, supervisor start-up or fault, host request
     - ``left_reset_sync``, ``right_reset_sync``
     - once the side runs, 17 to 25 oscillator cycles after the PLL is running
   * - Core
     - board reset, loss of the reference, host request
     - ``core_reset_sync`` (three copies of its last flop), ``board_core_reset_sync``
     - last, 26 oscillator cycles (1.04 us) after the PLL is running
   * - Host
     - board reset, host request by register
     - ``host_reset_sync``
     - as soon as the host clock runs

The release order is edge clocks, then links, then the core. The core comes last so that
no step can start before both sides' framers can be seen, and a side that fails to start
is not waited for. A host reset requested by register lasts 16 oscillator cycles (640 ns)
and starts 64 cycles after the write, so that the write still gets its status byte. What
each reset alone does, and what carries on, is given in the specification's Resets
section.

The reset and clock control paths leave the oscillator domain as registers and are checked
in the routed delays like every other crossing (specification, Clock crossings). In the
release run of ae50b99 the reset release reaches the domains' synchronisers in at most
2.41 ns on -8 seed 1 and 3.19 ns on -7 seed 1 against 8 ns, and STOP and the divider
resets reach the clock cells in 5.82 and 6.28 ns against 40 ns.

The PLL reset pulse (1 ms) and the lock wait (20 ms) are assumed figures, chosen well
above the ECP5 data sheet's PLL reset and lock times, and are to be checked.

Asynchronous clears
~~~~~~~~~~~~~~~~~~~

Registers take their domain's reset synchronously, with the few exceptions below. A board
reset puts the PLL into reset at the next oscillator edge, and a loss of the reference or
a relock request stops the PLL output before the core reset is asserted. Either way the
core and link clocks stop, so those domains may see no clock edge at all while the reset
is asserted. A register that the host or a pin can see while the clock is stopped would
then keep its old value until the PLL has locked again, 1 ms or more later. We therefore
clear these registers as their reset asserts, and the reset synchroniser releases them on
an edge of their own clock.

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 32

   * - Registers
     - Domain
     - Reset
     - Seen from outside as
   * - ``active_half`` in the step sequencer
     - core
     - ``rst_board_core``
     - STATUS bits 0 and 2, and the half that program writes go to
   * - ``swap_pending``, ``swap_acknowledged`` and ``swap_release_count`` in the step
       sequencer
     - core
     - ``rst_core``
     - STATUS bit 1, and the refusal of PROG_DATA while a swap is pending
   * - ``swap_open`` and ``swap_cancelled`` in the step sequencer
     - core
     - ``rst_board_core``
     - core STATUS bit 2
   * - ``ready`` and ``acknowledge`` on the target side of each register crossing
     - core, each link, oscillator
     - the target's own reset
     - whether the bridge raises a request or waits for the target
   * - ``link_lit`` in each receive port, a copy of link up
     - link
     - ``rst_link_l``, ``rst_link_r``
     - ``led[1]``

For example, when the reference is lost while a swap is pending, swap pending clears as
the core reset asserts, so a host read of STATUS during the relock returns no swap pending
and a program write is carried out. The swap that was cut is kept in ``swap_open``, which
only the board reset clears at once, and the first core edge of the core reset turns it
into swap cancelled, before the core is released. A board reset clears the active half as
well, so the first host read of STATUS after it returns 0x00000004, and it clears
``swap_open`` and ``swap_cancelled``, so no cancelled swap is left for the core STATUS.

The link up that the core sees keeps its synchronous reset, so that it falls on the edge
at which the receiver stops writing slots. Only its copy for ``led[1]`` is cleared as the
link reset asserts, so the LED stays dark after a board reset until a link is up again.

A RESET_CONTROL write that sets the hold core or relock bit takes the core reset in the
oscillator edge that answers the write, so a host that has its status byte finds the core
already in reset.

Every other register of the core and link domains is read by the host only through its
register crossing. The crossing takes no access while the domain is in reset, and the
reset is released only on the third edge of a running clock, so such a register has been
cleared by the time the host can read it. The host and oscillator clocks keep running in
a board reset.

An ECP5 slice has one LSR and one reset mode for both of its flip-flops, so the
asynchronously cleared flip-flops are packed apart from the synchronously reset ones.
