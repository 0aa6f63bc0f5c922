Floorplan
=========

The floorplan keeps each side's link logic next to its lane pins and its egress RAMs, and
the copy crossbar between the two sides. It is made by ``flow/floorplan.py``, which
nextpnr runs before placement (``--pre-place``). The script reads the device grid and the
lane pin sites from nextpnr, so the regions follow the pins, and it prints every region
with its fill and its reason, and a map of the die. ``make pnr`` uses it, and
``FLOORPLAN=`` places the design without it.

The -8 and -7 parts use the same floorplan. The script reads nothing that depends on the
speed grade, and the region listings of -8 seed 1 and -7 seed 1 in the release run of
ae50b99 are identical, with every region, fill and RAM site below. The link registers joined
the link regions for the -7 build and stay there on -8 as well. The -7 build also tried the
program RAMs in one row and went back to two (RAM sites, below).

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 48

   * - Region
     - Tiles (x, y)
     - Own LUTs at ae50b99
     - Reason
   * - ``link_left``
     - 2 to 37, 27 to 93
     - 6,963 of 17,856 (39 %)
     - receivers, transmitters and link registers of ports 0 to 3, between their lane pins
       and their egress RAMs
   * - ``link_right``
     - 87 to 124, 27 to 93
     - 6,982 of 18,848 (37 %)
     - the same for ports 4 to 7
   * - ``xbar_left``
     - 2 to 62, 40 to 93
     - 3,771 of 24,400 (15 %)
     - crossbar data stages of the left banks, next to their egress RAMs
   * - ``xbar_right``
     - 64 to 124, 40 to 93
     - 3,765 of 24,400 (15 %)
     - the same for the right banks
   * - ``xbar_centre``
     - 31 to 93, 34 to 66
     - 1,599 of 15,120 (11 %)
     - collision logic and registers that feed both sides, midway between them
   * - ``sequencer``
     - 35 to 91, 14 to 58
     - 7,153 of 18,696 (38 %)
     - the step sequencer above the crossbar, so that its table and the step headers it
       publishes stay with it and out of the write stages by the egress RAM row

The regions are wide because nextpnr's static placer ignores regions in its global pass,
and narrow regions made legalisation stall. A region's own cells may take at most 65 % of
its logic sites, because regions overlap and unconstrained logic lands in them too. The
host bridge, the supervisor and the expanders are left free. The sequencer has a region of
its own. Left free, it had 73 cells at x 50 to 70 below row 60 in the -7 seed 1
layout of the release run of 6dc443c, but about 1,400 there (its step header, context and
catch-up registers among them) in trial layouts of the later register splits, pulled toward
the transmitters into the band by the egress RAM row where the crossbar's write stages
already congest the routing, and those layouts were slower than the release run on every
seed that finished. Its region keeps it above that band. The link
registers select each port's word next to that port, so they are held in their side's link
region. Left free, the placer put their copies of the bus address next to the host bridge at
the top of the die, which left the route across the die in front of the word select (8.08 ns
against 8 ns on -7, seed 1 at 0d60bce). Held in the region, the right side's word select
meets the link clock on both parts (Placement on the committed seeds, below).

RAM sites
---------

The DP16KD sites are fixed. The device has 208 of them in rows 22, 46, 70 and 82.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - RAMs
     - Row
     - Placement
   * - Egress buffers, 4 per port
     - 70
     - ports 0 to 3 from the middle out to the left edge (port 0 at x 31 to 37, port 3
       at x 4 to 10), ports 4 to 7 from the middle out to the right edge, so each port's
       banks sit inside its side's link region
   * - Ingress buffers, 1 per port
     - 46
     - in port order across the row, inside the block of the port's expander
   * - Program memories, 12 per expander
     - 22 and 46
     - expander 0 at the left edge to expander 7 at the right edge, each in a block of 13
       sites (seven columns of one row and six of the other, alternating), whose middle
       site in row 46 takes the port's ingress buffer

The crossbar writes into all 32 egress banks, so the egress row sits where both halves of
the crossbar reach it, and each expander's program sits over the half of the die where its
port's framer is. An expander reads all 12 of its program RAMs in every cycle, at the
address of the next fetch, and each RAM's word lands in a register of its own with no logic
in front, so that it can be placed next to the RAM. The landing registers of the RAMs that
the fetch does not select are cleared, so the fetch register takes a 12-way OR of all
twelve, and that OR spans the 24 tiles between the two rows.
In the release run of ae50b99 the path from a program RAM to its landing register is 7.55 ns
on -8 seed 1 and 8.82 ns on -7 seed 1, and from the landing registers through the OR into
the fetch register 5.20 and 6.58 ns, so the RAM read keeps 1.85 ns of the core period on -7.
Blocks of thirteen columns in one row were tried on -7. They shortened the OR, but the four
expanders in row 22 then kept their issue and offer logic away from the crossbar's collision
check, and that loop missed instead (the -7 run record of 9ca374c).

Placement on the committed seeds
--------------------------------

In the release run of ae50b99 both parts meet every clock on their committed seed, -7 with
0.005 ns of slack on the core clock (93.79 MHz against 93.75). The figures below come from
the nextpnr log and ``make path-report`` of each run. The units that the floorplan leaves
free land in the same places on both: the host bridge in the upper middle (x 48, y 30 at
the median of its cells), the supervisor in the middle of the die (y 62), and the expanders
in port order from left to right (x 22 to 103) around the lower program row.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - -8, seed 1
     - -7, seed 1
   * - Core clock
     - 95.48 MHz
     - 93.79 MHz
   * - Worst core path
     - 10.47 ns, an expander's abort into its second-entry bank register, 4 LUTs and
       9.36 ns of routing
     - 10.66 ns, a crossbar grant copy into the egress write address, 3 LUTs and 9.58 ns of
       routing, 7.53 ns of it on one route between registers a few tiles apart
   * - Program RAM to landing register
     - 7.55 ns
     - 8.82 ns
   * - Landing registers to fetch register
     - 5.20 ns
     - 6.58 ns
   * - Right link registers, word select
     - 5.20 ns
     - 6.72 ns

``runs/pnr_ae50b99_placement.png`` (-8 seed 1) and ``runs/pnr7_ae50b99_placement.png`` (-7
seed 1) show the placement of the whole design, one colour per unit with the region
outlines. ``flow/placement_png.py ROUTED_JSON OUTPUT_PNG [FLOORPLAN_TXT]`` draws the same
picture from any routed run, where ``FLOORPLAN_TXT`` is the region listing that ``make pnr``
leaves as ``floorplan.txt`` in the run folder.

Changing the floorplan
----------------------

A region is added or moved with one ``region(...)`` call in ``flow/floorplan.py``, which
takes the tile corners and a reason, and a cell joins a region by its instance path in
``logic_owner``. RAMs are given sites in ``ram_owner`` and the site lists below it. The
script refuses a device whose RAM grid or lane pins differ from the plan, and a region
whose own cells would fill it over the limit. After a change, run all four seeds of both
parts (``make seeds SPEED=8`` and ``SPEED=7``) rather than one, because in the release run of
ae50b99 the core clock spreads from 94.74 to 99.42 MHz over the four -8 seeds and from
92.46 to 93.79 MHz over the four -7 seeds, and in that of 6dc443c from 93.49 to 96.87 MHz
on -7, which is enough to move -7 across its target.
Then compare the region fill lines and the map in ``floorplan.txt``.
