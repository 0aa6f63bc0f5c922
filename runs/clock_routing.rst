Edge clock routing
==================

We had to know whether one PLL can feed the edge clocks of both sides, or whether each
side needs its own PLL from the one reference pin. The answer sets nx_clocks and the
supervisor, so we probed it with nextpnr-ecp5 0.11.1 (``--85k --package CABGA554
--speed 8``) before the RTL was written. The probe was a small throwaway design: the
EHXPLLL with the contract settings on the LLC_GPLL0 pair (reference on W2), one
ECLKSYNCB and one CLKDIVF per side, and two IDDRX2F and two ODDRX2F on each side on
sites of banks 6 and 3. It is not kept in the repository.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Clock arrangement
     - Result
     - Report
   * - One PLL, CLKOP straight into both ECLKSYNCB
     - fails
     - ``ERROR: Unable to route edge clock source 'clkop_l' to pin 'es_r.ECLKI' using
       dedicated routing.``
   * - Two PLLs (EHXPLL_LL and EHXPLL_LR), both CLKI from the one reference pin
     - routes
     - the right PLL's input reaches it through general routing, and the two sides get
       unrelated 250 MHz phases
   * - One PLL, right side through ECLKBRIDGECS with CLK1 tied low
     - fails
     - ``ERROR: Unable to route edge clock source '$PACKER_GND_NET' to pin
       'g1.bridge.CLK1' using dedicated routing.``
   * - One PLL, right side through ECLKBRIDGECS with CLK1 unconnected
     - routes
     - ``Promoted 'eclk_l' to bank 6 ECLK0.`` and ``Promoted 'eclk_r' to bank 3 ECLK1.``

We took the last arrangement. It keeps one PLL, one lock signal and one reference path,
and both sides run from the same VCO. The bridge's unused input must be left open,
because a tied input is itself an edge clock source that has no dedicated route.

Confirmation
------------

The same clocking with all 16 receive lanes (DELAYF and IDDRX2F) and all 16 transmit
lanes (ODDRX2F) on the sites of the pin plan, the host pins and the LEDs routed with no
warning, and ecppack packed it. The bitstream text has ``PIOC.DIFFRESISTOR 100`` on
all 17 LVDS inputs.

In the integrated nx_top (seed 1, placement with the static placer) nextpnr derives a
constraint for every clock behind the PLL, so the LPF needs no FREQUENCY NET line:

.. code-block:: text

   Info:     Input frequency of PLL 'clocks.pll' is constrained to 125.0 MHz
   Info:     Derived frequency constraint of 250.0 MHz for net clocks.clk_edge
   Info:     Derived frequency constraint of 250.0 MHz for net clocks.clk_edge_bridged
   Info:     Derived frequency constraint of 250.0 MHz for net clk_eclk_l
   Info:     Derived frequency constraint of 250.0 MHz for net clk_eclk_r
   Info:     Derived frequency constraint of 125.0 MHz for net clk_link_l
   Info:     Derived frequency constraint of 125.0 MHz for net clk_link_r
   Info:     Derived frequency constraint of 93.8 MHz for net clk_core

The packer also placed the host bridge's twelve output registers in the top-bank I/O
cells (``SIOLOGIC: 12/141``).

Gearing inside the I/O cells
----------------------------

Every lane crosses between the 250 MHz edge clock and its side's 125 MHz link clock
inside its IOLOGIC. The IDDRX2F of a receive lane takes the pin on both edges of ECLK and
hands four bits to the fabric on SCLK, and the ODDRX2F of a transmit lane does the
reverse. nextpnr-ecp5 has no timing arcs between the ECLK and SCLK pins of these cells,
so none of these transfers is timed. In the whole-device run of commit db4bf82 (seed 1)
it derives 250 MHz for ``clk_eclk_l`` and ``clk_eclk_r``, but no Fmax line, critical path
or cross-domain report names either edge clock. What is timed is the fabric side only:
the nibble registers in front of the ODDRX2F D inputs and the registers behind the
IDDRX2F Q outputs, against the link clock, like any other register.

We rely on the structure of the clocks instead, in three points.

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - Point
     - Why it holds
     - Basis
   * - One edge clock tree per side
     - ECLK reaches the IOLOGIC of a side only on the dedicated edge clock tree of its bank
       (``Promoted 'clk_eclk_l' to bank 6 ECLK0``), and SCLK is that same edge clock divided
       by the side's CLKDIVF. The phase between the two is then set by the silicon, not by
       placement or routing, and no fabric path runs between the two clocks.
     - ECP5 and ECP5-5G High-Speed I/O Interface (Lattice technical note), section High-Speed
       I/O Interface Building Blocks, Edge Clocks. That the x2 gearing is characterised for
       ECLK and a CLKDIVF output of the same ECLK is assumed.
   * - Divider phase
     - CLKDIVF divides by 2, so it can start on either of two ECLK edges. The clock
       supervisor starts each side with its edge clock stopped (ECLKSYNCB STOP high) and its
       divider in reset, releases the divider 8 oscillator cycles (320 ns) later and the
       edge clock another 320 ns later. The divider and every DDR cell of the side then see
       the same first edge. The side's link reset, which also resets every IDDRX2F and
       ODDRX2F, is released only after that.
     - ``nx_clocks`` and ``clock_supervisor``. That ECLKSYNCB stops and restarts without a
       runt pulse and that this stop, reset and restart order is the one the device needs is
       assumed from general knowledge of the part. The Lattice note was not read here.
   * - Word phase
     - A receive lane does not depend on the divider phase. Training finds the eye with the
       DELAYF and then aligns bits (IDDRX2F ALIGNWD) and nibbles until IDLE is seen in the
       right rotation. On transmit, both lanes of a port share one divider, so they stay
       aligned to each other whatever its phase.
     - ``rx_lane``, ``tx_port``, tb_link.

The receive data eye itself (pin to IDDRX2F) is handled by the training and is not a
static timing question. The primitive models used in simulation are written from general
knowledge of the parts, so simulation cannot confirm any of the assumed points above.

Not checked
-----------

nextpnr reports no separate delay for the bridge, so the phase between the two sides'
edge clocks is not known from these runs. Nothing crosses between the sides, so only
the egress skew budget depends on it (Specification, Skew).
