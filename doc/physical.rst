Tobago-DFE physical design
==========================

The block is one flat level with twelve SRAMs in a landscape core of 1.5:1.
Data flows west to east: samples enter on the west edge, pass the front end
and the input buffers in the west half, the FFT across the middle and the
demapper and output buffers in the east half, and leave on the east edge.
Every SRAM has all its pins on one long edge, on Metal2, and is turned so that
this edge faces the logic that reads and writes it. Only R0 (pins south) and
MX (pins north) are used.

Figures below name the run that made them, as in the runs table
(:doc:`../runs/README`). The final layout of release 1.1 is that of
``signoff-6``, the full sign-off run on the layout of commit 557ee9c, with the
fine clock gates and the spare cells. Release 1.0's final layout is that of
``signoff-4``, the full sign-off run on commit ba93938 built from a clean
checkout, which the release run release-1 on commit 9c25473 rebuilt. Its
figures stay beside those of signoff-6 where the two differ. Release 1.2 is
the layout of 1.1 with a metal-only patch, signed off in signoff-7, whose
figures equal signoff-6's. Release 1.3 is a full implementation of 1.2's RTL
in 1.2's slot, signed off in the release run ``release-5`` on commit
6012759. Its figures are named with it, and the changes of the flow
that it brought are in the sections on the clock tree, hold repair and the
slot below. Release 1.4 adds 17 clock gates to 1.3's RTL and lays it out
afresh in 1.3's slot, with the flow's constraints read by mode, the reset
trees kept from repair and the taps balanced again on global routes. It is
signed off in the release run ``release-6`` on commit a5e95c4, whose layout
equals that of ``signoff-11``, and its figures are named with those runs.
Release 1.5 rebuilds the clock below the branch on 1.4's RTL in 1.4's slot
(``release-7``). Release 1.6 is 1.5's layout with a metal-only patch for the
command error flag (Metal-only patch of release 1.6 below), signed off in
``signoff-15`` and the release run ``release-8``. Release 1.7 lays 1.6's RTL out afresh in a
compact outline of 1,893.60 x 1,262.52 um (Compact outline of release 1.7
below), with the same ports, pin edges and pin order. Sections that give
1.6's outline, places or figures keep them for releases up to 1.6.

Flow stages
-----------

The layout scripts live in ``flow/``, with their settings by stage in
``flow/settings.tcl``. Each stage reads the database of the stage before and
writes its own (``.odb`` and ``.def``) to ``build/pnr/``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database
   * - Outline from the netlist's area, or from ``core_size`` after freeze
     - ``floorplan.tcl``
     - ``1_floorplan``
   * - Macros, keep-outs and pins
     - ``macros.tcl``, ``pins.tcl``
     - ``2_macros``
   * - Scan flops in place of plain flops
     - ``scan_swap.tcl``
     - ``3_scan_swap``
   * - Power grid and taps
     - ``pdn.tcl``
     - ``4_grid``
   * - Timing-driven global placement
     - ``place.tcl``
     - ``5_global_place``
   * - Spare cells on a grid, inputs tied, legalized with the rest
     - ``spares.tcl``
     - ``6_1_spares``
   * - Repair, detailed placement, checks, timing
     - ``detail_place.tcl``
     - ``7_detail_place``
   * - Port buffers, drawn clock trunk, taps, trees, SRAM clocks, setup and
       hold repair
     - ``cts.tcl``
     - ``8_cts``
   * - Scan chains stitched in the order of the clock tree's branches
     - ``scan_stitch.tcl``
     - ``8_1_scan_stitch``
   * - Global route by congestion, repair on its wires, antennas
     - ``global_route.tcl``
     - ``9_global_route``
   * - Detailed route, antennas, extracted timing
     - ``detail_route.tcl``
     - ``10_detail_route``
   * - ECO: hold, slew and capacitance repair on extracted wires, SRAM pin
       bands, reroute of the touched nets
     - ``eco.tcl``
     - ``10_1_eco``
   * - Fill, netlist, constraints, parasitics
     - ``finish.tcl``
     - ``11_final`` (also ``final.def``)

``make layout`` runs them all on the present RTL, on eight threads whatever
``THREADS`` says, since the router's result depends on the thread count.
``make gds`` merges the final DEF with the kit's cell and SRAM layouts into
``build/pnr/final.gds`` (``merge_gds.py``). ``make views`` writes the
hand-off views to ``build/views``: GDS, abstract LEF, the final netlist, DEF,
SDC, the scan chain order, and a Liberty and a SPEF file for each corner,
each Liberty in a session with that corner alone and from a copy of the
constraints without the input drivers.

The swap runs before the grid is built, as the scan insertion of the flow
crashes on IHP once a grid exists. Our own swap does not, but we keep the order.

Outline
-------

The core area is the area of the scan netlist plus the macros, over the 53%
target utilization. The floorplan stage sums the netlist's cells, adds for
every flop the area difference to its scan twin from the kit's Liberty
(``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1`` adds 14.5 um2) and a reserve of
0.02 mm2 for the SRAM hold cells, and adds the twelve macros (0.947 mm2, read
from their LEFs). Width and height follow from the 1.5:1 ratio and are rounded
up to whole sites (0.48 um) and rows (3.78 um). The core sits 10 um inside
the die. The plan's estimate of 0.70 mm2 of cells gave a core of about
2160 x 1440 um.

The outline followed the netlist until RTL freeze at commit 0c9b8b3
(:doc:`../runs/rtl_freeze`). Its width and height now stand in ``core_size``
in the settings, and the floorplan stage only reports the utilization. The
floorplan stage of signoff-4 gives the same figures as at freeze, and that of
signoff-6 those of the gated netlist on the same outline:

.. list-table:: Frozen outline (floorplan stage)
   :header-rows: 1

   * - Figure
     - signoff-4, ba93938
     - signoff-6, 557ee9c
   * - Netlist cells
     - 440,424 um2 (29,882 cells)
     - 426,438 um2 (28,223 cells)
   * - Scan twins of 4,077 flops
     - 59,178 um2 more
     - 59,178 um2 more
   * - Hold-cell reserve
     - 20,000 um2
     - 20,000 um2
   * - Macros (twelve SRAMs)
     - 946,624 um2
     - 946,624 um2
   * - Core
     - 2037.12 x 1360.80 um (1.497:1), lower-left corner at (10.08, 11.34)
     - the same
   * - Die
     - 2057.28 x 1383.48 um
     - the same
   * - Utilization of the core
     - 52.9%
     - 52.4%

The final layout of signoff-6 holds 37,115 standard cells without fill
(581,234 um2), which with the macros fill 55.1% of the core. The floorplan
check on its final DEF counts 54.2% for the scan netlist, the hold cells
actually placed, the spare cells (Spare cells below, 0.48% of the core) and
the macros, within the 53 +- 2% target. In signoff-4, without spare cells or
fine gates, the same figures were 37,116 cells (565,784 um2), 54.6% and
53.6%.

Compact outline of release 1.7
------------------------------

Release 1.7 lays release 1.6's RTL out afresh in a die of at most
2,400,000 um2 at 1.5:1, for a chip floorplan that gives the front end less
room. The specification's outline of 2,846,206 um2 at 53% stays the
specification's, and releases up to 1.6 keep it. The interface is release
1.6's: the same ports on the same edges in the same order. This section is
the plan, derived from measured figures. Changes 1 to 3 of the macros were
planned before the first compact layout; change 4 and the placement density
came from the first attempts, whose causes are given with them. The
figures it starts from are those of run ``full16-1``: release 1.6's RTL laid
out in full, with every stage of the flow, on release 1.6's outline
(``make reimplement`` on commit 4bba241, eight threads; :doc:`../runs/compact_floorplan`).

Core
~~~~

.. list-table:: Area that the core must hold (full16-1)
   :header-rows: 1

   * - Part
     - Area (um2)
     - Source
   * - Scan netlist
     - 475,122
     - 26,886 cells after the scan swap (415,929 from synthesis and 59,193
       for 4,078 scan twins)
   * - Spare cells, 76 sites of 12 cells
     - 10,754
     - 141.5 um2 a site, as the 95 sites of release 1.6 measured 13,445
   * - Hold-cell reserve
     - 20,000
     - ``hold_cell_area``; release 1.6 used 868 cells, full16-1 917 cells
       (14,218 um2)
   * - Twelve SRAMs
     - 946,624
     - the macros' LEF sizes
   * - Sum
     - 1,452,500
     -

The die of the largest whole number of rows whose 1.5:1 width keeps the die
under 2,400,000 um2 has 334 rows of 3.78 um, 328 of them in the core and
three on each side in the 11.34 um margin: 1,262.52 um. Its width at 1.5:1 is
1,893.78 um, rounded down to the 0.48 um site grid 1,893.60 um. The die is
then 1,893.60 x 1,262.52 um, 2,390,707 um2 at 1.4999:1, and the core
1,873.44 x 1,239.84 um (2,322,766 um2) with its lower-left corner at
(10.08, 11.34), as before. A die one row taller would need to leave 1.5:1
by 0.2% to stay under the area, for 9,000 um2 more.

The sum above fills 62.5% of this core, so the new utilization target of
the floorplan check is 63 +- 2% (53 +- 2% up to release 1.6). The
specification's outline, 53% at 1.5:1 in 2,846,206 um2, stays in its
limits, and the derivative's die area is a goal of the project's own
configuration. full16-1 added 91,741 um2 to its scan netlist and spares in
the clock tree, repair buffers and 917 hold cells, so the final layout
should fill about 65.6% of the compact core. Before the tree the standard
cells take 43% of the placeable rows, against 30% in release 1.6, which the
placer's target density must allow.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The arrangement is release 1.6's, with the same orientations and the same
rules (10 um clearance, 10 um hard halos, 60 um blocked gaps between
side-by-side macros, the 80 um trunk channel), and four changes that the
smaller height and width force. Heights as placed, from the south edge of the
core, where each macro's edge is rounded away from its anchoring core edge onto
the rows:

.. list-table:: Vertical budget of the core's east half (um)
   :header-rows: 1

   * - Piece
     - Release 1.6
     - Release 1.7
   * - Clearance, ``u_est0``, channel, ``u_est1``
     - 11.34 + 118.78 + 100.46 + 118.78
     - 11.34 + 118.78 + 81.56 + 118.78
   * - Strip from ``u_est1`` to the south banks
     - 85.34
     - 85.34
   * - ``u_bank1``, FFT band, ``u_bank3``
     - 136.97 + 218.35 + 136.97
     - 136.97 + 214.57 + 136.97
   * - Strip from the north banks to the output buffers
     - 229.69
     - 131.41
   * - Output buffers, clearance
     - 191.34 + 12.78
     - 191.34 + 12.78
   * - Core height
     - 1,360.80
     - 1,239.84

1. **Estimate channel 80 um** (``est_channel``, 100 in 1.6). Both estimate
   memories face it, each with 157 working pins (8 address, 48 data in,
   48 bit mask, 48 data out, 5 control; the BIST pins are tied beside the
   macro). The averaging logic stands in the channel, so only the
   demapper's own nets leave it, about 100. An 80 um channel has 104
   Metal3 tracks after the flow's 0.45 adjustment and 183 on Metal5 between
   the straps, 287 horizontal tracks. That is less than the 314 pins if
   every pin's net ran out of one end, and enough for the nets that leave.
   In compact-4 the busiest cut across the channel carries 102 of 272
   tracks on the router's grid.
2. **FFT band 40 um north of the core's middle** (``fft_band_offset``).
   The offset moves 40 um from the north strip to the south one. Without
   it the strip between ``u_est1`` and ``u_bank1`` would be 45 um, 25 um
   between the halos, six rows and 162 horizontal tracks for the nets
   between the demapper, the FFT and the loops, where 1.6's 85 um strip
   held cells along its whole length. With it, that strip keeps 1.6's
   85 um and 306 tracks, and no pins face it. The north strip, which the
   four buffers face with 110 working pins each (9 address, 32 in, 32 mask,
   32 out, 5 control), keeps 131 um: 473 horizontal tracks against 440 pins
   if all ran to one end, and the realigner and the output stage fill its
   rows. In compact-4 the busiest cut across the south strip carries 168 of
   297 tracks on the router's grid, and across the north strip 258 of 404.
3. **Estimate memories 30 um from the east edge** (``est_clearance``, 10 in
   1.6). In release 1.6 the 20 um strip east of ``u_est1``, from the macro
   to the die edge, was full along the macro's whole height: the vertical
   edges there carried 36 of 36 tracks (Metal2 13, Metal4 23), all
   ``u_demapper`` nets on their way from the averaging logic to the FFT and
   the output stage (:doc:`../runs/route_margin`), and one more track of
   clock wire overflowed it in clk15-6. In the compact core the output pins
   move 121 um south, nearer that strip's north end, so its traffic does
   not fall. At 40 um the strip has 42 Metal2 tracks at the 0.5 adjustment
   and 75 Metal4 tracks at 0.1, 117 in all, where 1.6's 20 um had 58 by the
   same count and 36 on the router's grid. In compact-4 the router's grid
   gives the strip 93 tracks and its route uses 89 of them: with room east
   of the macro, the demapper's nets no longer go round its west end
   (:doc:`../runs/compact_floorplan`).
4. **``u_state1`` 200 um east of ``u_state0``** (``state_stagger``, 280 in
   1.6). The row of ``u_state1`` (x 290 to 1,075 um of the die) and
   ``u_est1`` (1,257 to 1,853) is a wall across the south of the core; every
   north-south net of the register file and the bridge, which stand by
   their south pins between ``u_state0`` and ``u_est0``, passes through the
   gap between them. With 1.6's stagger that gap would be 82 um between the
   halos, 238 vertical tracks, and in attempt compact-1 global routing left
   40 gcell edges over there, all vertical, up to 4 tracks over on a 7.2 um
   gcell. The stagger of 200 um widens it to 162 um, 470 tracks, and the hop
   channel still opens north into the front-end column over 200 um.

The flow's macro stage places them at (die coordinates, um):

.. list-table:: Macro places of the compact outline (macro stage of compact-4)
   :header-rows: 1

   * - Macro
     - Lower left
     - Upper right
     - Orientation
   * - ``u_state0``
     - 90.24, 22.68
     - 874.72, 87.04
     - MX
   * - ``u_state1``
     - 290.40, 189.00
     - 1074.88, 253.36
     - MX
   * - ``u_bank0``, ``u_bank1``
     - 370.08 and 1132.80, 427.14
     - 1072.91 and 1835.63, 564.11
     - MX
   * - ``u_bank2``, ``u_bank3``
     - 370.08 and 1132.80, 778.68
     - 1072.91 and 1835.63, 915.65
     - R0
   * - ``u_inbuf0``, ``u_inbuf1``
     - 20.16 and 496.80, 1047.06
     - 436.80 and 913.44, 1238.40
     - R0
   * - ``u_outbuf0``, ``u_outbuf1``
     - 980.16 and 1456.80, 1047.06
     - 1396.80 and 1873.44, 1238.40
     - R0
   * - ``u_est0``
     - 1256.64, 22.68
     - 1853.12, 141.46
     - MX
   * - ``u_est1``
     - 1256.64, 223.02
     - 1853.12, 341.80
     - R0

Working pins on the other edges: the state memories have 203 each (6
address, 64 in, 64 mask, 64 out, 5 control) facing north, and each bank 218
(two ports of 8 address, 32 in, 32 mask, 32 out, 5 control) facing the FFT
band. The band's 214.6 um, after the inward rounding of the bank rows, give
772 horizontal tracks for 872 bank pins. Most of those nets end in the
band's butterfly and address logic beside their pins, as in 1.6, where the
band was 218.4 um for the same pins. The masks, port A's data in and port
B's data out are tied or open at the pins, so about 88 nets a bank leave
the pin area. In compact-4 the busiest cut across the band carries 518 of
747 tracks on the router's grid. Metal2 and Metal4 give 2.9 vertical
tracks per um at the flow's adjustments, so each 60 um gap carries 174
north-south nets.

Tracks above are per layer at the flow's global-route adjustments (Metal2
0.5, Metal3 0.45, Metal4 0.1, Metal5 none) and on the floorplan stage's own
tracks, 0.48 um apart along x and 0.42 um along y on Metal1 to Metal5, on
the cells' grid (the kit's default tracks run the other way on Metal2 to
Metal5). Metal5 loses about 4% to its straps over the logic. The router's
grid counts fewer, since via stacks of the grid block some tracks, and
the figures from compact-4 are on that grid.

Pins
~~~~

Every pin keeps its edge, layer and order along the edge. The pin table
(``constraints/pins.tsv``) is regenerated from release 1.6's final DEF by
``scripts/pin_table.py --moves constraints/pin_moves.tsv``, which moves each
edge's pins as one:

- south: unchanged. ``clk`` and ``rst_n`` stay at x = 78.24 and 79.20 um in
  the foot of the trunk channel, and the 113 hop and register pins at
  x = 895 to 1,104 um, between ``u_state0`` (east end 874.72) and
  ``u_est0`` (west end 1,256.64). The last hop pin stands at 926.88 um,
  west of the die's new middle (946.80), and the first register pin at
  1,028.64 um, east of it.
- west: the 26 sample pins move 20.58 um south (49 Metal3 pitches), level
  with the FFT band's middle as before.
- east: the 75 output pins move 120.96 um south (288 pitches), the distance
  by which the output buffers move, so the highest stays 16 um below the
  buffers (6 um below their halo): y = 737 to 1,031 um, north of ``u_est1``
  (341.8).
- north: the 18 scan and test pins are packed in their order between
  ``u_inbuf1`` and ``u_outbuf0``, 10 um clear of each (x = 923.52 to
  970.08 um, 46.56 um), two Metal4 pitches apart at least. In 1.6 they
  spread over 190 um of a 230 um gap. They are static or shift at 20 MHz.

The 75 output pins need 75 x 2 pitches = 63 um of the east edge's 705 um
between ``u_est1`` and the output buffers, and the 26 sample pins 22 um of
the west edge's 379 um between the trunk's turn and the input buffers.

Clock entry and trunk
~~~~~~~~~~~~~~~~~~~~~

``clk`` enters at the south-west corner at x = 78.24 um, as in 1.6. The
trunk runs north in the 80 um channel at x = 45.08 um to the FFT band's
middle (y = 671.26 um, 40 um above the core's middle) and east along the
band to the core's middle (x = 946.80 um), where the taps branch:

.. list-table:: Trunk legs (um)
   :header-rows: 1

   * - Leg
     - Release 1.6
     - Release 1.7 (plan)
   * - Pin to the band, north in the channel
     - 680
     - 660
   * - Along the band to its middle
     - 984
     - 902
   * - Pin to the first branch
     - 1,759 with the jogs
     - about 1,657 with 1.6's jogs

With trunk buffers every 700 um at most (``trunk_step``) that is one stage
north and two east, four buffers to the branch as in 1.5 and 1.6. The trunk
keeps twice the minimum width and spacing on Metal3 and Metal4 and is drawn
by the clock stage. On the final layout of signoff-16 the trunk check
measures 1,658 um from the pin to the branch, four buffers, none of it
below the rule, and the branch feeds five taps. Group taps, their balance on extracted wires, and chains
stitched after the tree are carried over from 1.5.

Power grid
~~~~~~~~~~

The grid is 1.6's, scaled to the core: TopMetal1 straps 8 um wide every 50 um
a net, Metal5 straps 4 um every 98.28 um (26 rows) over the logic and 3 um
every 30 um (15 on the state memories) across the SRAMs, the centre tap's
spreader and the corner straps. Each rail keeps five taps: the four corners,
5 um inside the core, and the centre, now at (946.80, 631.26) for VDD and
(971.80, 631.26) for VSS. The point of the core farthest from its nearest
tap lies about 672 um from it, on the long edges at x = 688 and 1,206 um,
against 735 um in 1.6, and the same current flows over 84% of the area. The
drop along a strap grows with the current per um2 times the length squared,
1.19 x 0.84 = 1.0 times 1.6's, so the plan expects about 1.6's 0.158% at
the peak window's power and about 0.2% at 1.25 times it, against the
specification's 2%. The centre tap still takes about half of each rail's
current through the same spreader, but the Metal1 rail beside it also
carries the current of the cells along it, whose density per um2 of rows
rises by 1.1 to 1.4 times. The worst current density, 58% of the bar on the
rail beside the centre VDD tap in 1.6, may then reach 64 to 83%, so the
compact layout's own figure decides it.

Spare cells and hold reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare grid keeps 1.6's pitch of 130 x 110 um and its mix of 12 cells a
site, so its density per um2 of the grid is 1.6's. The grid's points that
fall clear of the macros, halos, pin bands and blockages number 76 on the
compact core (95 in 1.6). Each site's flop joins the gated tree of the
nearest fine gate, as before, and ``make spare-clock-trial`` on the new tree
must show the near spare re-clocked onto a leaf net of ``clk`` with every
leaf edge at most 0.2 ns at the slow corner, which 1.6's tree missed at
0.215 ns. The tree is built as in 1.6, so nothing in the plan itself gives
the leaf nets more slew margin, and the trial's run on the new tree
decides it. The hold-cell reserve stays at 20,000 um2, about 1,300 delay cells,
above release 1.3's 1,082 that are the bar.

Placement density
~~~~~~~~~~~~~~~~~

With 43% of the placeable rows filled, the placer's target density of 0.60
of 1.6 leaves the FFT band's butterfly, which routability spreading inflates,
too little room: in the second attempt half of its registers were pushed out
of the band past the north banks, 900 um from their operand registers. The
target density is 0.68. At 0.66, which release 1.7 used, release 1.8's
netlist left 43 of the butterfly's registers north of the upper bank row,
and their nets filled the gap between ``u_bank2`` and ``u_bank3`` and the
strip east of ``u_bank3`` beyond the route margin. The attempts and their
figures are in :doc:`../runs/compact_floorplan` and
:doc:`../runs/layout_1_8`.

Macro placement
---------------

Macros are found by instance name and checked against their master. Their
places are taken from the measured core edges (W and H are the core's width
and height, x and y count from the core's lower-left corner). West and south
anchored macros round up onto the site and row grid, east and north anchored
ones round down, so none comes closer than 10 um to an edge.

.. list-table::
   :header-rows: 1

   * - Macros
     - Kit macro
     - Lower-left corner
     - Orientation
     - Pins face
   * - ``u_state0``, ``u_state1``
     - 1P 64x64
     - (80, 10), (80 + 280, 10 + 64.36 + 100)
     - MX, MX
     - north: the hop controller's channel between them, and the loops above
       ``u_state1``
   * - ``u_bank0``, ``u_bank1``
     - 2P 256x32
     - (360, H/2 - 110 - 136.97), (360 + 702.83 + 60, same)
     - MX
     - north: the FFT band
   * - ``u_bank2``, ``u_bank3``
     - 2P 256x32
     - (360, H/2 + 110), (360 + 702.83 + 60, same)
     - R0
     - south: the FFT band
   * - ``u_inbuf0``, ``u_inbuf1``
     - 1P 512x32
     - (10, H - 10 - 191.34), (10 + 416.64 + 60, same)
     - R0
     - south: the realigner
   * - ``u_outbuf0``, ``u_outbuf1``
     - 1P 512x32
     - (W - 10 - 2 x 416.64 - 60, H - 10 - 191.34), (W - 10 - 416.64, same)
     - R0
     - south: the output stage
   * - ``u_est0``, ``u_est1``
     - 1P 256x48
     - (W - 10 - 596.48, 10), (same, 10 + 118.78 + 100)
     - MX, R0
     - the 100 um averaging channel between them

On the frozen outline the macros stand at:

.. list-table:: Macro places, die coordinates in um (macro stage of signoff-4 and of signoff-6)
   :header-rows: 1

   * - Macro
     - Lower left
     - Upper right
     - Orientation
     - Pins face
   * - ``u_state0``
     - 90.24, 22.68
     - 874.72, 87.04
     - MX
     - north
   * - ``u_state1``
     - 370.08, 189.00
     - 1154.56, 253.36
     - MX
     - north
   * - ``u_bank0``
     - 370.08, 446.04
     - 1072.91, 583.01
     - MX
     - north
   * - ``u_bank1``
     - 1132.80, 446.04
     - 1835.63, 583.01
     - MX
     - north
   * - ``u_bank2``
     - 370.08, 801.36
     - 1072.91, 938.33
     - R0
     - south
   * - ``u_bank3``
     - 1132.80, 801.36
     - 1835.63, 938.33
     - R0
     - south
   * - ``u_inbuf0``
     - 20.16, 1168.02
     - 436.80, 1359.36
     - R0
     - south
   * - ``u_inbuf1``
     - 496.80, 1168.02
     - 913.44, 1359.36
     - R0
     - south
   * - ``u_outbuf0``
     - 1143.84, 1168.02
     - 1560.48, 1359.36
     - R0
     - south
   * - ``u_outbuf1``
     - 1620.48, 1168.02
     - 2037.12, 1359.36
     - R0
     - south
   * - ``u_est0``
     - 1440.48, 22.68
     - 2036.96, 141.46
     - MX
     - north
   * - ``u_est1``
     - 1440.48, 241.92
     - 2036.96, 360.70
     - R0
     - south

The FFT band is 220 um tall and centred on the core, so the four banks face
it from both sides and their butterflies' paths stay short. The front end
fills the south-west of the core. On the final layout the sample
input and the rotator stand in the column west of the banks (x 80 to 360 um
of the core), beside the sample pins, and the gain and loops in the rows
between ``u_state1`` and ``u_bank0``, where the state words come out. The NCO
is split between those rows and the hop controller's channel. The register
file sits in the south middle beside the register pins, and the demapper in
the south-east by the estimate memories.

Keep-outs:

- Rows are cut 10 um around every macro (a hard halo), so no cell or rail
  reaches a macro edge.
- The 60 um gaps between side-by-side macros are hard placement blockages.
  They carry north-south routes, because over an SRAM only Metal5 is free and
  it also holds the supply straps.
- The 80 um channel west of the state memories, from the south edge to the
  middle of the FFT band, is a hard placement blockage for the clock trunk.
  The pin of ``rst_n`` lies under it, 1 um east of ``clk``, so the placement
  stage cuts an opening of exactly one ``sg13g2_buf_1`` on the row site at
  that pin, (78.24, 11.34) um, for the port buffer. The buffer stands beside
  the trunk's first segment, which rises on Metal4 at x = 78.24 um from the
  ``clk`` pin to the first trunk buffer's row. The clock stage places the
  trunk's buffers by script and turns the blockage soft while the tree is
  built. It then makes the blockage hard again with an opening for each
  trunk buffer and for the port buffer, so the channel holds only these
  cells.

Hop controller channel
~~~~~~~~~~~~~~~~~~~~~~

The state memories hold the restore words of the NCO, gain and loops. The
trunk channel closes the west end of the 100 um channel between them, so with
both memories at the same x the channel opened only to the east. With
``u_state1`` in R0, its pins faced the channel but its words belong to the
logic north of it. The placer pulled its output registers north of the memory,
and their wires turned round its east end, where global routing left one or
two gcell edges over capacity in the runs up to signoff-3.

``u_state1`` is therefore turned MX, so its pins face the loops that its words
feed, and stands 280 um east of ``u_state0`` (``state_stagger``). Its west end
lines up with the FFT banks, and the channel opens north into the front-end
column (x 90 to 370 um of the die) as well as east. On the final layout the
64 cells that take the outputs of ``u_state1`` all stand north of it, and the
64 that take those of ``u_state0`` all stand in the channel, with about half
of the hop controller. The trials that led here are in
:doc:`../runs/hop_channel`.

The channel stays crowded. In the ECO stage of signoff-6 all twelve crowded
pieces of the two state memories' pin bands kept their cells, since the rows
behind them stood at 0.76 to 1.03 (ten pieces at 0.75 to 0.97 in signoff-4,
:doc:`../runs/sram_pin_channels`).

Pins
----

The macro stage places every signal pin from ``constraints/pins.tsv``, a table
taken from the start's final DEF by ``make pin-table``, so every build keeps
the released pins. The start is now release 1.4, whose pins are those of
releases 1.3 and 1.2. Each row gives the port's edge, layer, point and
rectangle in DEF units. The stage stops if a signal port has no row, a row
names no port or is malformed, or a placed pin differs from its row
(``pins-1``, :doc:`../runs/pin_table`). Horizontal pins are on Metal3 and
vertical pins on Metal4. Supply pins are not in the table.

Up to release 1.2 the pins were placed again with each layout, from regions
taken from the placed macros, with 2 tracks between pins and none within
20 um of a corner. The table's pins lie in those regions.

.. list-table:: Pin regions, die coordinates in um along the edge (macro stage of signoff-4 and of signoff-6)
   :header-rows: 1

   * - Ports
     - Edge
     - Rule
     - Region
   * - ``clk``, ``rst_n``
     - south
     - the foot of the trunk channel, 10 to 70 um from the core's west edge
     - 20.08 to 80.08
   * - ``s_axis_*``
     - west
     - from the middle of the core up to the input buffers' halo
     - 691.74 to 1158.02
   * - ``hop_*``
     - south
     - from 20 um east of ``u_state0`` to the middle of the die
     - 894.72 to 1028.64
   * - ``reg_*``
     - south
     - from the middle of the die to 20 um short of the estimate memories
     - 1028.64 to 1420.48
   * - ``m_axis_*``
     - east
     - between the estimate memories and the output buffers
     - 380.70 to 1158.02
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - between the input and the output buffers
     - 933.44 to 1123.84

The floorplan check on the final DEF of signoff-6 finds all 234 signal pins
on their planned edges and layers, and :doc:`integration` lists their exact
positions. Signals route on
Metal2 to Metal5 (``set_routing_layers``). Metal1 is left to the cells' pins
and rails, and nothing above Metal5 carries a signal.

Clocking plan
-------------

The clock generator sits at the south-west corner, so ``clk`` enters there
and the trunk has to cross the die before most registers see an edge. The
trunk runs north in the 80 um channel to the middle of the FFT band, then east
along the band to its middle, where it branches. It is repeated with large
buffers and drawn at twice the minimum width and spacing.

.. list-table:: Trunk legs
   :header-rows: 1

   * - Leg
     - Plan (2160 x 1440 um core)
     - Frozen outline
   * - Pin to the band, north in the channel
     - about 700 um
     - 680 um
   * - Along the band to its middle
     - about 1000 um
     - 984 um
   * - First branch to the farthest register, Manhattan
     - about 1750 um
     - 1,463 um (an output register of ``u_inbuf0``, north-west)
   * - Pin to the farthest register
     - about 3.6 mm
     - about 3.2 mm

The leg lengths on the frozen outline follow from the trunk's end points in
the clock stage. The farthest register was measured on the final DEF of
signoff-4.

Below the first branch the tree builder balances the rest with leaf clusters
of at most 8 sinks, which is the kit's fanout limit. The targets are an
insertion delay of at most 3.0 ns and a skew of at most 0.6 ns over every
register and macro clock pin at the slow corner.

Each SRAM clock pin hangs on its unit's tree, behind the unit gate if any,
and is clocked ahead of its interface registers by up to 0.4 ns. Up to
release 1.3 it shared their leaf subtree. Release 1.4 puts most of those
registers behind gates of their own, so the SRAM now hangs on a net of the
tree above those gates that leads the registers' mean by 0.1 to 0.3 ns, and
the clock stage passes over a net whose sinks would then see a slow edge.
The offset follows from the read and hold budgets at the slow corner:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 8.138
   * - Setup uncertainty
     - -0.25
   * - 512x32 read at a clock slew of 0.2 to 0.35 ns, times 1.05
     - -6.83
   * - Scan flop setup at D
     - -0.25
   * - Left for wire and skew on the read
     - 0.81
   * - Hold needed at the SRAM data and mask inputs
     - 1.06
   * - Flop clock-to-output, times 0.95
     - -0.33
   * - SRAM clocked 0.4 ns early
     - -0.40
   * - Left for hold cells at the SRAM inputs
     - 0.33

An early SRAM clock gives the read path and the input hold the same margin,
and costs 0.4 ns of the SRAM input setup, which has about 5 ns to spare.
0.4 ns stays inside the 0.6 ns skew target.

Clock plan of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 aims at an insertion of at most 2.6 ns and a skew of at most
0.45 ns on sign-off's parasitics, against 2.814 and 0.533 ns in release 1.4.
The causes are in :doc:`../runs/clock_causes`. The plan keeps the trunk's
route, the branch at the core's centre and one tap for each unit gate, and
changes the rest as follows.

- **Trunk.** Four ``sg13g2_buf_16`` at most 700 um apart
  (``trunk_step``) in place of seven at 340 um: one at the pin's end of the
  channel, one where the trunk turns east, one along the band and the last
  at the centre. A stage's wire at the rule's width adds about 0.03 ns at the
  slow corner and keeps the edge well inside the slew limit, while each
  buffer costs 0.11 ns, so the branch comes about 0.26 ns earlier
  (0.59 against 0.85 ns).
- **One group tap, without its pads.** The registers that no unit gate
  clocks, 1,496 of them behind 49 small gates and 123 ungated, stay on one
  tap. A small gate now counts with the registers behind it when taps are
  sized (``clock_tap_sinks``, 1,600), so the group is sized by what it
  clocks. Cut into two regional taps they overlapped and drew 0.2 mW more at
  the 1.92 MS/s load, since each tap ran its own top tree across the core.
  The group came late in release 1.4 only by its three pads.
- **No pads on placement estimates.** Placement estimates read a long tree
  0.3 ns faster than its routes, so the clock stage no longer pads any tap,
  and it no longer repairs hold, since the paths between taps are not yet
  balanced there.
- **Balance on routes, then on extracted wires.** The global-route stage
  pads each early tap to within 50 ps of the latest tap's mean before its
  hold repair. Its estimate takes each cut at the LEF's resistance, not the
  platform's tenth of it, which brings every tap's mean within 50 ps of the
  routed wires. The ECO stage reads the routed wires as sign-off extracts
  them and pads a tap again where it is still more than 50 ps early, before
  its own hold repair. Every pad that is left is listed in the run record
  with the reason for it.
- **Extraction as sign-off's.** Every extraction of the flow (routing, ECO,
  final figures and hand-off SPEF) takes each cut at the technology LEF's
  resistance and the slow and fast corners at sign-off's capacitance scale
  (1.12 and 0.88, ``corner_capacitance_scale``). On release-6's layout that
  brought every clock pin within 4 to 36 ps of sign-off's arrival.
- **Tree roots.** Every tree that the builder makes starts with an
  ``sg13g2_buf_16`` (``clock_root_buffer``). Left to choose, it once put two
  ``sg13g2_buf_4`` behind the demapper's gate, one driving 500 um of wire,
  and that tap came 0.25 ns late (clk15-19 in :doc:`../runs/clock_recovery`).
- **Spare flops** are padded against the mean of their own tap's
  registers, since the taps are balanced only later.
- **SRAM leads.** No read path needs a lead: each memory's worst read path
  had 1.08 ns of slack or more at its lead in release-6. The lead serves the
  inputs' hold alone, which the kit's memories set at 0.34 to 0.40 ns at the
  fast corner. The window stays at 0.08 to 0.3 ns ahead of the interface
  registers' mean, and the clock stage takes the net with the smallest lead
  in it that keeps the slew at the SRAM's clock pins. Where no net up to
  0.3 ns does, it takes one up to 0.4 ns, the bound of review item R8. The
  release layouts never needed that. The continuous flow on release 1.6's
  RTL does at ``u_state1``, which there leads by 0.395 ns (ci16-2 in
  :doc:`../runs/eco_patch`). The input registers stay on their own branches: on the
  SRAM's branch they would see the edge with it, and each input would need
  the memory's whole hold time in delay cells.
- **Hold cells.** Hold repair takes delay cells only (``hold_dont_use``
  keeps ``sg13g2_buf_1`` and ``sg13g2_buf_2`` out), so an input that needs
  0.2 ns takes one cell instead of several. The SRAM clock pins carry the
  constraints' own 0.05 ns of hold uncertainty in repair, without the extra
  0.05 ns of release 1.4, because the ECO stage repairs what is left on
  sign-off's parasitics.
- **Scan chains** are stitched after the clock tree, by tap, gate and leaf
  net (see Scan below).

.. list-table:: Taps planned for release 1.5, with the arrivals expected at
   the slow corner on sign-off's parasitics (ns)
   :header-rows: 1

   * - Tap
     - Sinks
     - Region (um)
     - Gate levels
     - Expected mean
   * - ``clock_tap_group_0``
     - 1,552: front end, input buffers, hop controller, registers, framing,
       the bridge's core side, FFT and demapper control
     - 72-1794 by 48-1280
     - 0 or 1
     - 2.25 to 2.35
   * - ``clock_tap_gate_1``, realigner
     - 548
     - 418-1155 by 388-1227
     - 1 or 2
     - 2.25 to 2.35
   * - ``clock_tap_gate_2``, output buffer
     - 421
     - 1346-1965 by 731-1168
     - 1 or 2
     - 2.25 to 2.35
   * - ``clock_tap_gate_3``, FFT
     - 943
     - 585-1827 by 373-1060
     - 1 or 2
     - 2.25 to 2.35
   * - ``clock_tap_gate_4``, demapper
     - 634
     - 907-2000 by 70-822
     - 1 or 2
     - 2.25 to 2.35

The SRAM clock pins are expected 0.08 to 0.3 ns ahead of their registers'
means, the earliest near 2.05 ns, and the latest register near 2.45 ns.
The tap with the deepest tree needs no pad, and the FFT's tap, whose 943
registers lie close together and mostly behind one gate, takes the most.

On the release layout (signoff-12, causes-2 in
:doc:`../runs/clock_recovery`) the tap means came to 2.321 (realigner) to
2.363 ns (group), inside the expected range, and the latest register to
2.445 ns. The earliest pin is ``u_state1``'s SRAM clock at 2.157 ns, later
than expected, and every SRAM lead lies between 0.079 and 0.204 ns. The
realigner's tap has no pad; the output buffer's and the FFT's take four
each, the group three and the demapper one.

Clock tree as built
~~~~~~~~~~~~~~~~~~~

The clock stage places four ``sg13g2_buf_16`` at most 700 um apart (seven
at 340 um up to release 1.4): one at the pin's end of the channel, one where
the trunk turns east, one along the band and the last at the core's centre
(1028.64, 691.74). The trunk and tap buffers are flipped so that each input
faces the driver of the eastward trunk. The stage then draws the trunk nets
itself, and the router takes them as fixed wire, because the router narrows
a rule's wire to the default width where it enters a pin
(:doc:`../runs/clock_trunk`):

- The nets carry the rule ``clock_trunk``, twice the minimum width and
  spacing on Metal2 to Metal4 (0.4 um wide, 0.42 um apart).
- Vertical runs lie on a Metal4 track and horizontal runs on a Metal3 track,
  inside the buffers' rows and clear of the rails and the grid's via stacks.
- Each net leaves its driver by a via stack on a finger of the output pin and
  ends on a via stack over each input pin, with the input's Via1 on a Metal2
  track.

On the tracks the nearest track that another net may take lies 0.54 um from
a Metal3 run and 0.66 um from a Metal4 run, so the rule's spacing holds
although the router keeps only the LEF's spacing from fixed wire.

Clock gates
~~~~~~~~~~~

Every clock gate is an ``sg13g2_slgcp_1`` with its test enable (SCE) on
``scan_en``. The four unit gates (``u_fft``, ``u_realigner``, ``u_demapper``
and ``u_out_buffer``, each ``u_<unit>.u_clock_gate.u_cell``) are first-level
gates on ``clk``. Finer gates stand either behind a unit gate (two levels) or
on ``clk`` or ``reg_clk`` directly. The clock stage treats every gate the same
way, by its cell and not by its name:

- Each gate is moved to the centroid of the clock pins that it drives, SRAM
  clock pins included, before any tree is built. Gates behind other gates
  move first, so that a unit gate lands at the centroid of its child gates'
  new places and its own registers. Legalization follows at once.
- A gate on ``clk`` with more than 200 registers behind it
  (``clock_gate_tap_sinks``) keeps a tap of its own. Every other gate on
  ``clk`` is an ungated sink like a register and joins a tap by location.
- The tree builder runs once for each depth of gates, deepest first, and
  last on the group taps and ``reg_clk``. Each run sees the trees already
  built behind the gates that it reaches, so it hangs a gate higher in its
  tree by the time behind the gate. Every gated net is listed, because the
  builder leaves a net that it is not given without a tree. A tap that feeds
  one gate is left out of the last run: listed, it had the builder upsize
  every tree behind the unit gates to meet the group taps, which raised
  clock power by 41% (cg-3 and cg-5 in :doc:`../runs/clock_gates`).

At the branch the last trunk buffer drives one tap buffer
(``sg13g2_buf_16``) for each group of ungated sinks and one for each large
gate, side by side in the row above it. The ungated sinks are split by
location into groups of about 600 (``clock_tap_sinks``), by cuts across the
longer side of their bounding box (:doc:`../runs/clock_taps`). The branch
may drive at most 8 taps, the kit's fanout limit, so past that the smallest of
the large gates join the groups. The builder keeps a fanout of 6 while it builds, so that
each net keeps room for SRAM clock pins. It balances each tap's tree alone,
so the stage then pads the root of each early tap with ``sg13g2_buf_8`` until
its mean arrival is within 50 ps of the latest.

The spare flops (see the spare cells below) stand on their own grid, and the
spare stage puts each on the gated clock of the nearest fine gate of ``clk``.
The clock stage takes them off before it places the gates, so that no gate is
drawn towards spares that are not its registers:

- A spare within 100 um of a register behind a fine gate of ``clk``
  (``spare_clock_reach``) waits until the trees are built and then joins the
  leaf net behind a fine gate whose nearest pin is closest to it.
- A spare farther away goes back on its own gate's net before the trees are
  built, so that the builder runs a branch out to it. On a leaf net it hung
  on a wire of up to 900 um and its clock slew reached 161 ps at the typical
  corner, and a buffer beside it made it the latest sink
  (:doc:`../runs/clock_gates`).

Either way a spare sees an edge only while a fine gate is open. A far spare
still lengthens its gate's tree, so the registers behind that gate can come
late against their unit's other registers. In signoff-6, 49 spares joined
gated leaf nets after the trees (the nearest pin 22 um away at the median,
94 um at most), and 46 went back on their own gates' nets.

The unit gates keep their own taps because a tap costs them only the time
through one ``sg13g2_buf_16``. With them in the groups (cg-4 in
:doc:`../runs/clock_gates`) one group tree took three unit gates and 2,679
sinks, insertion rose by 0.15 ns and skew by 0.08 ns, and an SRAM clock pin
reached a slew of 0.268 ns at the slow corner.

The gate's output is weak (0.3 pF at most, about 6.5 ns/pF at the slow
corner), so no gate drives registers itself. The builder puts one to three buffers
behind every gate, also behind a gate of five registers, and the clock
stage fails if any register, SRAM or gate clock pin has a slew over 0.2 ns at
the slow corner by the placement estimate (``clock_sink_slew``). That is the
150 ps that sign-off allows at the typical corner, times the 1.54 by which
the kit's slow slews exceed its typical ones, less margin.

.. list-table:: Taps as built (clock stage of signoff-6, placement estimate)
   :header-rows: 1

   * - Tap
     - Sinks
     - Sinks about (um)
     - Mean arrival before, after padding (ns)
   * - ``clock_tap_group_0``, ungated
     - 521 when grouped, of which 40 fine gates (1,511 clock pins in all)
     - 609, 427
     - 2.147, 2.408
   * - ``clock_tap_gate_1``, ``u_realigner`` gate
     - 549 clock pins
     - 756, 998
     - 2.436, 2.436
   * - ``clock_tap_gate_2``, ``u_out_buffer`` gate
     - 416 clock pins
     - 1764, 994
     - 2.162, 2.411
   * - ``clock_tap_gate_3``, ``u_fft`` gate
     - 933 clock pins
     - 1121, 711
     - 2.249, 2.450
   * - ``clock_tap_gate_4``, ``u_demapper`` gate
     - 624 clock pins
     - 1712, 423
     - 2.344, 2.490

With the fine gates on ``clk`` counted as one sink each, the ungated sinks
fall under the 600 of ``clock_tap_sinks`` and form one group, so signoff-6
has five taps against six in signoff-4. The realigner's tap comes out latest
before padding, and the other taps take 7 padding buffers in all, against 14
in signoff-4. A padding buffer moves a tap by 0.10 to 0.15 ns, so the demapper's
tap ends 54 ps after the realigner's. The pin counts include the spare flops
that the taps reach once the trees are built.

Gate enables
~~~~~~~~~~~~

A gate's enable is timed by the setup and hold arcs of its GATE pin against
its CLK pin, and the gate sees the edge before the registers that it clocks
and before the registers that launch its enable. The enable path therefore
loses the time from the gate's clock to the leaf clock of its launching
register. At the slow corner in ``func`` the budget is:

.. list-table::
   :header-rows: 1

   * - Item
     - Unit gate (ns)
     - Finer gate (ns)
   * - Period
     - 8.138
     - 8.138
   * - Setup uncertainty
     - -0.25
     - -0.25
   * - Gate clock ahead of the launching register's clock
     - -1.5
     - -1.0
   * - GATE setup, 0.15 to 0.28 ns on the worst paths
     - -0.3
     - -0.3
   * - Left for clock-to-output and logic, before the 5% derate
     - 6.1
     - 6.6

The leads are those of signoff-6 on its final layout, as ``make
gate-enables`` gives the clock arrivals (with the late derate). The fine
gates see the edge at 1.50 to 2.08 ns and the registers that launch their
enables at 2.37 to 2.50 ns, so a fine gate's lead over its launching register
reaches about 1.0 ns (``u_regs.u_gate_state_request`` at 1.500 ns, launched
from ``u_core_reset_sync.stage2`` at 2.504 ns). The unit gates see the edge
earlier. The report lists none of them as an endpoint, and the clock paths
of its worst paths put ``u_realigner``, ``u_fft`` and ``u_out_buffer`` at
1.01, 1.19 and 1.24 ns, so their lead reaches about 1.5 ns. The demapper's
unit gate lies on none of the slow-corner paths.

An enable that comes from a port loses the same lead from its budget. In
signoff-6 ``hop_valid`` reaches ``u_hop_ctrl.u_gate_command`` with 1.827 ns to
spare, the worst of all gate enables, and ``m_axis_tready`` the output
buffer's gates with 1.958 ns.

.. list-table:: Worst gate enables of signoff-6 (``make gate-enables``, final layout)
   :header-rows: 1

   * - Mode, check
     - Slack (ns)
     - Path
   * - ``func``, setup at the slow corner
     - +1.827
     - ``hop_valid`` to ``u_hop_ctrl.u_gate_command``
   * - ``func``, hold at the fast corner
     - +0.383
     - ``u_rotator.product_valid`` to ``u_rotator.u_gate_rotated``
   * - ``shift``, setup at the slow corner
     - +3.442
     - ``rst_n`` to ``u_regs.u_gate_read_data``
   * - ``shift``, hold at the fast corner
     - +0.383
     - as in ``func``

Both modes time these arcs. ``shift.sdc`` holds ``scan_en`` at 1, which
opens every gate through SCE, but the GATE arcs stay, so sign-off's
``slack`` check covers them in ``func`` and ``shift`` at every corner. The
layout flow times them in ``func``, and its hold repair in ``shift`` too.
The clock stage prints the ten worst enable paths at both corners, and
``make gate-enables`` prints them for the final layout in each mode under its
own constraints, with the clock arrival at the launching register and at the
gate.

The placement stage fails if a gate's SCE does not come from ``scan_en``
through buffers and an even count of inverters, because such a gate would
stay shut while shifting.

The SRAM clock pins are taken off before the tree is built. Each
then joins the net of its own root that lies above most of its interface
registers (the registers that its outputs reach and that feed its inputs) and
leads their mean arrival by 0.1 to 0.3 ns (0.35 ns up to release 1.2,
:doc:`../runs/clock_hold`). The root is the nearest gate above
the SRAM's clock in the netlist, or the ungated taps. An interface register
behind a finer gate under that root counts from the net that feeds the finer
gate, and one under another root does not count, so an SRAM never joins a
net that another gate shuts. The net that an SRAM joins gets an
``sg13g2_buf_16`` as its driver if it had a smaller one
(``sram_clock_driver``), because the SRAM's clock pin often lies far from
the leaf buffer. With an ``sg13g2_buf_2`` there the slew at the pin reached
0.39 ns.

.. list-table:: Clock tree of the final layouts of release 1.0 (signoff-4, ba93938) and 1.1 (signoff-6, 557ee9c)
   :header-rows: 1

   * - Figure
     - clk, signoff-4
     - clk, signoff-6
     - reg_clk, signoff-4
     - reg_clk, signoff-6
     - Target
   * - Clock gates
     - 4
     - 61
     - 0
     - 2
     -
   * - Sinks (registers and SRAM clock pins)
     - 4,003
     - 4,098, of which 95 spare flops
     - 90
     - 90
     -
   * - Insertion delay (ns)
     - 1.892 to 2.359
     - 2.042 to 2.611
     - 0.362 to 0.366
     - 0.644 to 0.663
     - 3.0 at most
   * - Skew over all sinks, SRAM leads included (ns)
     - 0.467
     - 0.569
     - 0.004
     - 0.019
     - 0.6 at most
   * - SRAM clock pins ahead of the mean of their interface registers (ns)
     - 0.127 to 0.331
     - 0.099 to 0.341
     -
     -
     - 0 to 0.4
   * - Branch reached, slew at the branch (ns)
     - 0.852, 0.064
     - 0.855, 0.057
     -
     -
     - slew 2.507 at most
   * - Trunk below twice the minimum width
     - none of 1,770 um
     - none of 1,754.8 um
     -
     -
     - none
   * - Other signal metal closer to the trunk than 0.42 um
     - none
     - none
     -
     -
     - none
   * - Trunk, tap and padding buffers
     - 7, 6, 14
     - 7, 5, 7
     -
     -
     -

Insertion, skew, leads and the branch come from the project's clock report
(``scripts/clock_report.tcl``) without derates, on sign-off's slow
parasitics, and the trunk rows from the trunk check
(``scripts/trunk_check.py``) on the final DEF. Sign-off's own ``clocks`` check
passed on both. In signoff-6 its worst clock slew is 97.2 ps at the typical
corner (limit 150 ps), and by its own measure the skew is 0.457 ns.

In signoff-4 the earliest sink is the clock pin of ``u_outbuf1`` and the
latest an output register of ``u_state0``. The banks on the north row
(``u_bank2``, ``u_bank3``) lead their registers by only 0.13 ns, the least of
all SRAMs. In signoff-6 the earliest sink is the clock pin of ``u_outbuf0``
(2.042 ns) and the latest a demapper register (``u_demapper.dm_busy``,
2.611 ns), behind the latest tap. The input buffers lead their registers by
only 0.10 ns, the least of all SRAMs. The skew of 0.569 ns leaves 31 ps to
the target, against 133 ps in signoff-4, so a later change that delays the
demapper's tree or advances the output buffers' clock pins can use up the
margin. ``reg_clk`` now reaches its registers through the register bridge's
two gates, at 0.66 ns.

The clock stage balances the taps on placement estimates. On global routes
the group tap's long wires read about 0.18 ns slower against the unit gates'
compact trees, so the global-route stage pads the early taps again, with the
same rule, before its hold repair. The pad that drives a tap's tree is an
``sg13g2_buf_16`` and the pads before it ``sg13g2_buf_8``, because a gate
with registers along the state memories can hang on the tree's root 900 um
from the branch. Release 1.4's layout reads a skew of 0.533 ns by the
project's clock report on sign-off's parasitics (release-6), and 0.753 ns,
over the limit, without the second balance (:doc:`../runs/flow_modes`).

Release 1.3 spreads the tree less. The far spare flops get buffers at their
clock pins until they are within 0.1 ns of the mean of the ``clk`` registers,
and the SRAM leads are at most 0.3 ns. In release-5 the project's clock report
gives 2.073 to 2.525 ns for ``clk``, a skew of 0.452 ns, with the earliest
pin an SRAM clock and the latest a register (:doc:`../runs/clock_hold`).

Repair after the tree fixes setup at the slow corner and hold at both
corners. Each stage reads ``func.sdc`` as sign-off does, with ``scan_en`` and
``test_mode`` held at 0, and setup repair works in that mode alone. Hold
repair then meets ``shift.sdc`` as well, as a second mode with a scene at
each corner (``shift_slow``, ``shift_fast``), so that the scan chains get
their hold cells. Up to release 1.3 the flow left both test controls free
instead, and so repaired paths from them that sign-off never times. Up to
release 1.2 both margins were 0.1 ns. Release 1.3 repairs
setup to 0.5 ns, because sign-off reads the FFT multiplier paths about
0.1 ns below the flow, and repairs hold with a margin of 0.05 ns, except into
the SRAM inputs, where sign-off reads up to 35 ps below the flow. There the
SRAM clock pins carry 0.05 ns more hold uncertainty while the repair runs,
so the margin stays 0.1 ns. Hold repair keeps 0.1 ns of setup. The figures
below are those of releases 1.0 to 1.2. In signoff-4 the clock stage added 658 hold cells,
global routing 63 and the ECO stage 708, so that layout holds 1,429. In
signoff-6 the three stages added 709, 101 and 955, so the final layout holds
1,765, more than 1.0 and more than the plan's estimate of about 1,300.
Release 1.3 holds 1,082 (release-5), and ``make hold-cells`` splits them by
the endpoints that they serve (:doc:`../runs/clock_hold`). Release 1.4
holds 1,528, 391 of them on scan shift paths (signoff-11,
:doc:`../runs/flow_modes`). With the chains stitched after the clock tree
(Scan below), scan-1 holds 1,007, 3 of them on scan shift paths
(:doc:`../runs/scan_stitch`).

By the cell sizes of the kit's LEF the 1,765 cells take 15,983 um2:

.. list-table:: Hold cells of signoff-6
   :header-rows: 1

   * - Cell
     - Count
     - Area each (um2)
     - Area (um2)
   * - ``sg13g2_buf_1``
     - 1,398
     - 7.26
     - 10,146
   * - ``sg13g2_buf_2``
     - 6
     - 9.07
     - 54
   * - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``
     - 62
     - 14.52
     - 900
   * - ``sg13g2_dlygate4sd3_1``
     - 299
     - 16.33
     - 4,883
   * - Total
     - 1,765
     -
     - 15,983

They fit the 0.02 mm2 that the outline reserves for them, with 4,000 um2 to
spare (signoff-4: 1,429 cells, 14,127 um2). All 1,765 as the largest delay
cell would take 28,800 um2, so the reserve holds only while the repair keeps
to mostly ``sg13g2_buf_1``. The SRAM pin bands hold 531 of the cells against
496 in signoff-4, so most of the extra cells stand elsewhere. Where, and why
the gated trees need them, was not traced.

Every input and output port except the clocks gets a buffer, since
sign-off wants a buffer at each port that switches. The clock stage puts them
on with ``buffer_ports``. The reset and test ports (``rst_n``, ``reg_rst_n``,
``scan_en``, ``test_mode`` and ``scan_out``) get theirs in the placement
stage instead: an ``sg13g2_buf_1`` next to the pin, which no repair may size,
remove or move. Sign-off holds the test controls in both modes, gives the
scan outputs a fifth of the 50 ns shift period and bounds the resets by one
core period, so no repair needs a stronger cell there, while the chip's
drivers see the load. Without them the repairs sized or removed these
buffers and the chip saw a larger cell or a long wire at the pin.
``buffer_ports`` would also pass over the scan outputs, which ``func`` holds
low.

Routing
-------

Global placement is routability-driven since release 1.4, with the router's
own layer adjustments, because the FFT band's multiplier logic fills its
gcells up to the router's capacity and the new gates of 1.4 left one
vertical edge there a track over (:doc:`../runs/flow_modes`).

Global routing gives up capacity by layer: 0.5 on Metal2, 0.45 on Metal3,
0.1 on Metal4 and none on Metal5, whose straps already take their tracks. It
routes by congestion alone (``-critical_nets_percentage 0``), because routed
by slack the critical nets kept to the shortest way round the state memories'
corners and left an edge a track over. The stage repairs slew, capacitance,
setup and hold on the global routes, routes all nets afresh, and repairs
antennas with ``sg13g2_antennanp``. It fails on any gcell edge over the
adjusted capacity (``overflow_allowance`` is 0). Detailed routing repairs
antennas once more if needed, and fails on any router marker, antenna fault
or open.

.. list-table:: Routing of the final layouts
   :header-rows: 1

   * - Figure
     - signoff-4, ba93938
     - signoff-6, 557ee9c
   * - Gcell edges over capacity after global routing
     - 0
     - 0
   * - Tightest area, share of what detailed routing can fill
     - (374.4, 144.0) to (403.2, 172.8) um, 91%, where the hop controller's
       channel opens north
     - (1497.6, 633.6) to (1526.4, 662.4) um, 92%, in the FFT band north of
       ``u_bank1``
   * - Router markers, antenna faults, opens after detailed routing
     - 0, 0, 0
     - 0, 0, 0
   * - Sign-off routing check: opens, shorts, rule violations
     - 0, 0, 0 over 37,840 signal nets
     - 0, 0, 0 over 36,984 signal nets
   * - Wire, vias
     - 2,098,546 um, 279,666
     - 2,059,230 um, 274,790
   * - DRC (kit's deck), LVS, antennas
     - pass, pass, pass
     - pass, pass, pass
   * - Worst setup slack, slow, and hold slack, fast
     - +0.663 ns, +0.070 ns
     - +0.549 ns, +0.092 ns

In both runs the SRAMs are black boxes in DRC and LVS, and density was not
checked. The worst setup path of signoff-6 runs from the FFT's twiddle ROM
register ``twiddle0[17]`` to a product register of the butterfly.

ECO stage
~~~~~~~~~

``flow/eco.tcl`` takes the routed database, extracts its wires and reads them
at the slow and fast corners. It repairs slew and capacitance with the flow's
10% margin and hold at both corners with the 0.1 ns hold margin, keeping the
0.1 ns setup margin. It then clears hold cells out of crowded SRAM pin bands,
the three rows past the halo on each pin edge, where the rows behind have room
(:doc:`../runs/sram_pin_channels`). A band is judged in pieces about 100 um
long against the placer's density target of 0.60. Every cell that the repair
did not add, resize or move is locked during legalization, and only the nets
on changed cells are rerouted. The stage fails on any router marker, antenna
or wiring fault, hold miss, or slew, capacitance or fanout fault
(:doc:`../runs/eco_stage`).

.. list-table:: ECO stage (``reports/eco.rpt``, flow's own extraction)
   :header-rows: 1

   * - Figure
     - signoff-4, before
     - signoff-4, after
     - signoff-6, before
     - signoff-6, after
   * - Hold, slow (ns)
     - +0.199
     - +0.325
     - +0.204
     - +0.312
   * - Hold, fast (ns)
     - +0.072
     - +0.106
     - +0.065
     - +0.120
   * - Slew, capacitance and fanout faults
     - 0
     - 0
     - 0
     - 0
   * - Hold endpoints under the 0.1 ns margin
     - 14
     - 0
     - 19
     - 0
   * - Hold cells
     - 721
     - 1,429
     - 810
     - 1,765
   * - Pin band pieces over 0.60 after the repair
     -
     - 38, of which 10 gave up 63 cells
     -
     - 49, of which 12 gave up 44 cells
   * - Cells changed or moved, nets rerouted
     -
     - 834, 1,472
     -
     - 1,066, 1,840

In signoff-6 the stage added 955 hold cells for 19 endpoints under the
margin, about 50 for each, against 708 for 14 in signoff-4.

The flow reads -0.18 ns (signoff-4) and -0.22 ns (signoff-6) of setup on one
path before and after the stage,
from ``test_mode`` to ``scan_out[7]`` under its 8.138 ns bound. The flow then
left both test controls free, so that shift paths got hold repair, and so
it timed this port-to-port path through the AND gate that holds
``scan_out[7]`` low. ``test_mode`` is static in use and held by case analysis
in both signed-off modes (0 in ``func``, 1 in ``shift``), so sign-off times
no path from it, and the miss is left.

In release 1.3 the flow's worst setup path from ``test_mode`` ran through
the reset synchronizers' bypass multiplexer into the reset tree, a recovery
check that the flow read at -0.25 ns. Setup repair, which aims at 0.5 ns
there, strung some twenty buffers along that tree. Sign-off never times the
path, but its shift-mode recovery from ``rst_n`` runs along the same chain
and reads +2.77 ns in release-5, against +3.01 ns in release 1.2. The flow
now holds both test controls in every repair, as sign-off does, so it times
neither path.

That alone brought the shift-mode recovery down to +1.08 ns in the first
layout of release 1.4, because the chain came from elsewhere as well. The
placer's timing mode rebuffers high-fanout nets by the slack that it sees
with ideal clocks, and it had strung about 30 ``rebuffer`` cells of
``sg13g2_buf_1`` and ``sg13g2_buf_2`` behind the core reset's synchronizer,
which setup repair then left in place while their paths met 0.5 ns. The
reset trees (from ``rst_n`` and ``reg_rst_n`` and from both synchronizers'
bypass multiplexers, through every buffer behind them) are now kept from the
placer's timing mode and from every repair. The placement stage lets
``repair_design`` build them by fanout and then keeps them. The shift-mode
recovery from ``rst_n`` is +3.74 ns and the functional one from the
synchronizer +3.99 ns (signoff-11, :doc:`../runs/flow_modes`).

Fill is plain ``sg13g2_fill_*``, because the kit's decap cells break rule
M1.b.

Port budgets
------------

Every port is registered inside the block, so a port's inside share is one
register, its clock-to-output and the wire to the edge. The outputs are the
tightest: on ``m_axis`` the block has 8.138 - 4.1 - 0.25 = 3.79 ns, of which
clock insertion takes up to 3.0 ns. The output registers are therefore
placed in the east near their pins, and the pin regions above are chosen
beside the logic that drives them.

Power grid
----------

The grid is built from:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch a net (um)
     - Over
   * - Metal1
     - follow-pin rails
     - 0.44
     - 7.56
     - cell rows
   * - Metal5
     - horizontal straps, on rails of their own net
     - 4
     - 98.28 (26 rows)
     - logic
   * - Metal5
     - horizontal straps, twice as dense
     - 6
     - 49.14
     - within 150 um of the centre tap
   * - Metal5
     - the logic straps, widened
     - 6
     - 98.28
     - within 300 um of each corner tap
   * - Metal5
     - horizontal straps crossing the Metal4 supply pins
     - 3
     - 30 (15 on the 64x64 memories)
     - every SRAM
   * - TopMetal1
     - upright straps
     - 8
     - 50
     - the whole core
   * - TopMetal1
     - spreader on each net's centre strap
     - 16
     - one, 300 um long
     - the centre tap

TopMetal2 stays the chip's. Each Metal5 strap is centred on a rail of its own
net, because a strap over a rail of the other net would cut that rail's via
stacks along its whole length. The SRAM straps are twice as dense on the
64x64 memories, because their VDDARRAY! pins span only 18.9 um. pdngen cannot
lay Metal5 along the rails of its own core grid (it reports the rows beside
the macros as channels it cannot repair), so the flow draws the logic,
spreader and corner straps itself and has pdngen join them to TopMetal1 in a
second pass. A logic strap shorter than the TopMetal1 pitch is left out, since
it may cross no strap of its own net.

Each follow-pin stack from Metal1 to TopMetal1 is 8 cuts wide (3.3 um), not
the strap's full 8 um, so that the stacks block fewer Metal2 and Metal4
tracks. Eight Via1 cuts carry 1.07 mA at 33.6% of the LEF figure, against
about 3 uA a stack at uniform load. Within 100 um of the centre tap the
stacks under the tap strap are removed (``remove_centre_stacks``), so the tap
current spreads on TopMetal1 and Metal5 before it reaches a rail. With the
stacks restored the centre tap feeds the rails straight down. On the layout
with the 1.0 RTL and the spares the current-density script then failed the
Metal3 pads under the tap strap (grid-2), and on the gated layout the worst
figure rose from 56% to 90% of the limit while every check still passed
(grid-3), so the stacks stay removed (:doc:`../runs/grid_centre`).

Each rail is fed at five taps on TopMetal1: on the full-height strap of its
own net nearest each core corner, 5 um inside the core, and on its centre
strap at the core's centre. The grid stage writes the ten points to
``build/pnr/taps.txt``, and the sign-off configuration takes them as its
supply sources.

.. list-table:: Tap points, die coordinates in um (grid stage of signoff-4 and of signoff-6)
   :header-rows: 1

   * - Tap
     - VDD
     - VSS
   * - south-west
     - 78.64, 16.34
     - 53.64, 16.34
   * - south-east
     - 2028.64, 16.34
     - 2003.64, 16.34
   * - north-west
     - 78.64, 1367.14
     - 53.64, 1367.14
   * - north-east
     - 2028.64, 1367.14
     - 2003.64, 1367.14
   * - centre
     - 1028.64, 691.74
     - 1053.64, 691.74

We size the grid for the high end of the peak-power estimate, 90 mW, which is
75 mA a rail at 1.2 V, and check it at 1.25 times that. The limits are:

- Static IR drop within 2% at 1.25 times peak power, so within 1.6%
  (19.2 mV) at the workload's own power.
- Current density under 70% of 60% of the technology LEF's DC figure at 1.25
  times peak power, so under 0.42 / 1.25 = 33.6% of it at the workload's power.

.. list-table:: DC current limits (technology LEF, DCCURRENTDENSITY AVERAGE)
   :header-rows: 1

   * - Layer
     - LEF figure
     - 33.6% of it
   * - Metal1
     - 1 mA/um
     - 0.336 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.672 mA/um
   * - TopMetal1
     - 15 mA/um
     - 5.04 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.134 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.47 mA a cut

Sizing estimates
~~~~~~~~~~~~~~~~

These are the plan's estimates, made before any routed layout, and are kept
for the reasoning behind the grid. We first sized the grid on a resistor sheet
of 10 um cells over the core, one rail, uniform load and the five taps held
at the supply. TopMetal1 gives the sheet 0.021 x 50 / 8 = 0.13 ohm a square
upright. Across, Metal5 (0.103 x 98.28 / 4 = 2.5 ohm a square) and the rails
(0.135 x 7.56 / 0.44 = 2.3 ohm a square) in parallel give 1.2 ohm a square.

.. list-table:: Sheet estimate at 75 mA a rail (plan)
   :header-rows: 1

   * - Grid
     - Centre tap
     - Each corner tap
     - Worst drop
   * - The kit's stock grid (2.2 um TopMetal1 at 75.6 um, no Metal5)
     - 33.5 mA
     - 10.3 mA
     - 37.2 mV (3.1%)
   * - 10 um TopMetal1 at 100 um
     - 46.8 mA
     - 7.0 mA
     - 9.2 mV (0.77%)
   * - This grid
     - 44.4 mA
     - 7.7 mA
     - 8.3 mV (0.69%)

The current densities that follow, at 75 mA:

- Centre tap, 44 mA split north and south on the 16 um spreader: 1.4 mA/um
  (limit 5.04).
- Corner tap, 7.7 mA one way on an 8 um strap: 1.0 mA/um.
- Spreader Metal5, about 28 mA leaving sideways over 24 strap ends: 1.2 mA a
  strap, 0.2 mA/um (limit 0.672).
- A rail between two straps carries 0.12 uA/um of cell current, 3 uA at a via
  stack, far under 0.336 mA/um. Near the centre tap no stack feeds a rail
  from the tap strap, which was the case that broke the stock grid.

The sheet assumes uniform load and misses two effects that a placed design
shows. Dense arithmetic (multipliers in the loops, the NCO and the
butterflies) loads single rails far above the average, so the rails need
stacks every 50 um rather than every 100 um. The macros fill all four corners,
so a corner tap's current leaves sideways through the few Metal5 straps past
them, which are therefore 6 um wide near each corner. A placed design of the
first complete netlist, before RTL freeze, was checked with the grid analysis of the
layout tool, vectorless activity, the ten taps as sources and estimated
wires:

.. list-table:: Placed estimate, vectorless activity (before RTL freeze)
   :header-rows: 1

   * - Grid
     - Power
     - VDD drop
     - VSS drop
   * - TopMetal1 at 50 um, no corner straps
     - 81.6 mW
     - 22.2 mV (1.85%)
     - 20.6 mV (1.72%)
   * - This grid
     - 74.4 mW
     - 18.9 mV (1.58%)
     - 19.1 mV (1.59%)

Wider SRAM straps near the corners were tried at that stage, but cost the
Metal5 that crosses the state memories and were not kept. All these figures
rest on vectorless activity and estimated wires, and the sign-off figures
below replace them.

Grid at sign-off
~~~~~~~~~~~~~~~~

Sign-off takes power, static IR drop and the current tables over the
workload's peak window, a 256-point run with every SRAM busy
(:doc:`../runs/power_window`), at the typical corner with extracted
parasitics and the ten taps as ideal sources. ``scripts/current_density.py``
judges the current tables at 1.25 times the workload's power. The full
results, by layer and by tap, are in :doc:`power`.

.. list-table:: Grid at sign-off (signoff-6, 557ee9c)
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Limit
   * - Power over the window (156,661 to 172,074 ns)
     - 27.80 mW
     -
     -
   * - Static IR drop at the workload's power
     - 2.04 mV (0.170%)
     - 2.29 mV (0.191%)
     - 1.6%
   * - Metal1 rail, share of the current limit
     - 56%, at (979.14, 695.52)
     - 37%, at (1099.37, 706.86)
     - 100%
   * - Metal2 and Metal3 pads in the follow-pin stacks (bounds)
     - 33%, 48%
     - 32%, 46%
     - 100%
   * - Metal4 (SRAM supply pins)
     - 27%
     - 21%
     - 100%
   * - Metal5
     - 40%, SRAM strap by the south-east tap
     - 27%
     - 100%
   * - TopMetal1, TopVia1
     - 11%, 30%
     - 10%, 26%
     - 100%
   * - Via1 to Via4
     - 11% or less
     - 9% or less
     - 100%

Release 1.0 (signoff-4) drew 35.98 mW, with 0.234% of drop and 74% of the
current limit on the same VDD Metal1 rail. The centre taps of signoff-6 carry
47% (VDD) and 42% (VSS) of the current, against about 60% in the sheet
estimate, and the corner taps 6% to 19% each. :doc:`power` gives every tap's
current in both releases.

The highest rail currents lie within 100 um of the centre straps, where the
stacks under the tap strap are removed and the cells are fed along the rails
from the stacks 50 um to either side. The removal does not keep the tap
current off the rails as planned, but the rails pass. Sign-off's own current
table puts that rail current through the 0.26 um pin stubs of two cells beside
the rail, which read 123% of the limit on the layout of signoff-3. This is a
fault of the table, which leaves out the connections that join a cell's pin
rectangles (:doc:`../runs/current_density`). The project's script judges a
segment that touches a grid wire against that wire alone. On the tables of
signoff-4 no stub read over the limit, either way of judging. On those of
signoff-6 the script passes, and the other way of judging was not run. No row
for it stands in ``signoff/pending``.

Scan
----

Every flop is swapped for its scan twin after the floorplan, by instance and
under its own name, with SCE on ``scan_en``. Clock gates already carry
``scan_en`` on their test enable. The chains are stitched after the clock
tree, in the order of its branches, and cut into eight:

.. list-table:: Scan chains (stitch stage of scan-1)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 6
     - ``clk``
     - 570, 570, 570, 570, 569, 569, 569
   * - 7
     - ``reg_clk``
     - 90

The stitch stage reads the clock stage's database and traces each flop's
clock pin up through buffers and clock gates to its port, so no chain
crosses a clock domain and no lockup latch is needed. The flops below each
net of the tree stay together, from the tap through the gates down to the
leaf net. The groups below a net are taken nearest first from the last flop
taken, and so are the flops of one leaf net. Neighbours on a chain then
share the deepest branch they can, and a shift path seldom launches on one
branch and captures on another that sees the edge later. In scan-1 the
4,069 neighbour pairs share:

.. list-table:: Neighbour pairs by the deepest branch they share (scan-1)
   :header-rows: 1

   * - Branch
     - Pairs
   * - Leaf net
     - 3,306
   * - First clock gate, other leaf nets
     - 654
   * - Tap, other gates
     - 99
   * - Clock port only
     - 10

Releases 1.0 to 1.4 stitched by location after global placement, in
strips of 60 um, and in release 1.4 those chains crossed between gated
trees so often that hold repair put 391 cells on scan shift paths
(signoff-11). The stitch after the tree leaves 3 (scan-1,
:doc:`../runs/scan_stitch`). Hold repair for the shift mode runs in the
global-route and ECO stages, which therefore give the chains their hold
cells.

``scan_in[i]`` feeds chain i through a buffer at its pin, and the last flop
drives ``scan_out[i]`` through an AND with ``test_mode`` and the fixed port
buffer of the placement stage, in place of the tie cell that held the port
low in the netlist, so the port stays low in functional mode as in the RTL.
A chain ends on the nearest flop that has a reset and is not a
synchronizer's first stage (``stage1`` in ``dfe_sync`` and
``dfe_reset_sync``), which is moved to the end of its chain. The stage
legalizes the 16 cells that it adds and holds every other cell in place,
and it fails if any other cell moves, so the clock tree stays as built. The
placement stage passes over the scan inputs that are still open in its
check for unconstrained endpoints, and the stitch stage repeats that check
with none open.

The stitch stage writes the chains to ``build/pnr/scan_chains.txt``.
``make views`` traces them again on the final database, from each
``scan_in`` pin through the buffers and inverters that repair put on the
path to its ``scan_out`` pin, and writes ``tobago_dfe_scan_chains.txt``,
whose format the Test section of :doc:`integration` gives. The session
fails on a broken, forked, inverted or looped chain, on a chain with two
clocks, and on any difference from the stitch stage's list.

``scan_en`` reaches every flop, so it gets a buffer tree from the repair after
global placement. The repair leaves the net of a port under case analysis
alone, so the tree starts behind the buffer that the placement stage puts at
the pin. The clock stage must keep that tree balanced enough for the
20 MHz shift.

The spare flops are plain flops, placed after the swap, and stay on no
chain. Each holds a constant and drives nothing, so the chains lose no
coverage.

Spare cells
-----------

Release 1.1 changes the base layers, so it is the last chance to put in cells
that later fixes can wire up on metal alone. The spare stage
(``spares.tcl``) places 95 sites on a grid over the logic. Each site holds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Width (um)
     - In the synthesized netlist
   * - ``sg13g2_nand2_1``
     - 2
     - 1.92
     - 2,462
   * - ``sg13g2_nor2_1``
     - 2
     - 1.92
     - 1,860
   * - ``sg13g2_inv_1``
     - 1
     - 1.44
     - 3,686
   * - ``sg13g2_buf_2``
     - 1
     - 2.40
     - 830
   * - ``sg13g2_mux2_1``
     - 1
     - 4.80
     - 3
   * - ``sg13g2_a21oi_1``
     - 1
     - 2.40
     - 1,750
   * - ``sg13g2_dfrbpq_1``
     - 1
     - 12.96
     - 4,044
   * - ``sg13g2_tielo``
     - 3
     - 1.92
     - 1

The mix follows the fixes that a block like this one most often needs:

- A missing or wrong term in an enable, a valid or a decode takes one gate.
  NAND2 and NOR2 with the inverter give either polarity, and two of each let
  one site build a small decode alone.
- The AOI21 makes an and-or in one cell, a form that synthesis uses
  thousands of times (1,750 ``sg13g2_a21oi_1`` and 3,396 of its dual
  ``sg13g2_o21ai_1``).
- The MUX2 serves a bypass or a choice between an old and a new value, which
  would otherwise take three gates.
- The buffer, in the netlist's most common strength, drives a net that a fix
  lengthens.
- The flop is the one that synthesis maps every register to, with a
  low-active asynchronous reset (tied off where a register has none), for a
  fix that needs a pipeline stage or a sticky bit.

Every master is one that synthesis uses, so the timing views, the
equivalence reference and the LVS netlists already know it. A site is
141.5 um2 and about 19 um wide, in two rows.

Grid and size
~~~~~~~~~~~~~

The grid points are the centres of a 130 x 110 um grid from the core's
lower-left corner, 15 columns by 12 rows. A point holds a site where both of
the site's rows run unbroken and the site keeps 5 um from every macro halo,
SRAM pin band (the 10 um past the halo on the pin edge), macro gap and the
trunk channel. 95 of the 180 points hold a site, 13,445 um2 in all, or 0.48%
of the core.

The count moves with the pitch more than the area suggests, because whole
rows of points fall into the pin bands or miss them:

.. list-table:: Sites by pitch, counted on the stitched design of spare-1
   :header-rows: 1

   * - Pitch (um)
     - Sites
     - Share of the core
   * - 120 x 100
     - 106
     - 0.54%
   * - 120 x 120
     - 71
     - 0.36%
   * - 130 x 110
     - 95
     - 0.48%
   * - 150 x 150
     - 61
     - 0.31%

We took 130 x 110 um, the pitch nearest 0.5% of the core below it. The clock
gating of release 1.1 added 59 gate cells of 30.8 um2 (0.07% of the core) and
took the place of enable multiplexers, so synthesis gives 28,223 cells
against 29,882.

.. list-table:: Utilization by the floorplan check, scan netlist, hold cells and macros
   :header-rows: 1

   * - Layout
     - Placed DEF
     - Final DEF
   * - signoff-4, no spares
     - 53.0%
     - 53.6%
   * - spare-1, 95 sites
     - 53.5%
     - 54.1%
   * - signoff-6, 95 sites and 59 fine gates
     - not checked in that run
     - 54.2%

Connections
~~~~~~~~~~~

- Every input is tied low, six inputs to an ``sg13g2_tielo`` (the kit's
  fanout limit is 8), so a fix cuts one input from its tie net and connects
  it. Every output is open.
- The flop's ``D`` and ``RESET_B`` are tied low, so it is held in reset and
  its output is known from power-up. The timer reports a register with a
  tied clock as unclocked, which sign-off's ``constrained`` check fails, so
  the flop's clock pin goes on the gated clock of the nearest fine clock gate
  of ``clk``. It sees an edge only when that gate opens. The clock stage may
  move it onto a leaf net behind another fine gate (Clock gates above).
- The gates and tie cells are dont_touch, so that repair neither sizes nor
  removes them. The flops are not, since the tree builder stops on a
  dont_touch sink when it moves the sink's clock pin onto a leaf net.

The cells are created on legal sites after global placement and legalized with
the rest of the design. Later legalization may still move them, and in
spare-1 it moved 55 of the 1,140 cells by at most 3.8 um. Fixing them in place
made global routing overflow two gcell edges by the east die edge
(:doc:`../runs/spare_cells`), so they stay movable. The stage writes every
spare's instance, master and lower-left corner to ``build/pnr/spares.txt``,
and :doc:`integration` lists the sites of the final layout.

With its clock pin on ``clk``, as first built, the 95 flops drew 0.63 mW in
spare-1 and the block 37.11 mW against 35.98 mW in signoff-4, with the tree
grown to 4,098 ``clk`` sinks (:doc:`../runs/spare_cells`). Behind the fine
gates they draw only when those gates open, 0.21 mW with their share of the
clock in signoff-6.

Re-clocking a used flop
~~~~~~~~~~~~~~~~~~~~~~~

A fix that uses a spare flop as a register that loads every cycle, such as
a third synchronizer stage or a status flag, must first move its clock pin
off the fine gate's tree. The ECO takes these steps on the routed database:

- The ``clock_spare_pad_*`` buffers between the flop and its net are cut
  off. A mask change can't remove them, so they stay in place with their
  output open and their input moved to the site's tie net.
- ``CLK`` joins the leaf net of a register of the wanted clock beside the
  fix, if that net has fewer than 8 loads, or else the nearest leaf net of
  the same tap and gate that has room.
- Only the nets that changed lose their wires and are routed again, and no
  cell is placed again.
- The layout is extracted as sign-off extracts it, and the flop's clock is
  timed against its register's at both corners before its data paths.

``make spare-clock-trial`` takes these steps for a near and a far spare on
the final layout and fails on a router marker, a changed cell or a clock
slew over 0.2 ns at the slow corner. In spare-clock-1 each spare saw the edge
within 5 ps of its register at both corners, with a clock slew of 0.122 ns
at most (:doc:`../runs/spare_clock_trial`). The trial deletes the pads
instead of tying them, and it connects no data pin.

Placement
---------

Global placement is timing driven, with the functional constraints, the
platform's layer resistances and capacitances and its extraction rules.
Before the detailed placement, repair fixes slew, capacitance and fanout. The
stage then fails on any of:

- a constraint that matches no object,
- an endpoint that no constraint times (``check_setup -unconstrained_endpoints``),
- a macro turned other than R0 or MX, closer than 10 um to the core edge or
  overlapping another,
- an open supply pin or a supply net that ``check_power_grid`` finds split,
- an illegal placement (``check_placement``).

Timing is reported at the slow corner with the 5% derates and the
constraints' uncertainty. The target at this stage is a worst setup slack of
-0.41 ns (5% of the period) or better.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads the placed DEF and the settings and
prints a line a check: the die within the derivative's 2,400,000 um2 and
1% of 1.5:1 and the core of ``core_size``, utilization of the scan netlist,
hold reserve and macros within 2 points of 63% (53% up to release 1.6), the halos, gaps and trunk channel free of
netlist cells other than the flow's trunk, taps and port buffers, every pin
on its planned edge and layer, every macro in its planned orientation and
10 um inside the core, the eight chains with their clocks and lengths, the
spare sites, and no signal layer above Metal5. The
spare check wants the planned number of sites, each with its full mix, every
cell within 25 um of its grid point and out of the SRAM pin bands, every
input on a spare tie cell and every output open. The check exits non-zero on
any failure. ``--selftest`` gives a copy of the DEF release 1.6's die, adds a
row 500 um north of the core to another, turns one macro to R90, moves one
pin to the north edge and drops one spare site, and fails unless every copy
fails its check. CI runs it on
the placed DEF, and ``make signoff`` also on the final DEF, where in
signoff-6 every check passed.

Released slot
-------------

Release 1.3 is laid out afresh from the present RTL, but the chip takes it in
place of release 1.2. Release 1.4 took 1.3's place in the same way, and
release 1.5, which keeps 1.4's RTL, is laid out afresh into 1.4's slot. So the
pins, the outline and the supply taps must be those of the release before,
while every cell and signal wire may be new.

The start is rebuilt, not copied. ``make start`` checks out release 1.4's
commit (a5e95c4) into ``build/release_1_4`` with ``git archive`` and runs that
release's own ``make views`` there, which builds synthesis, every layout
stage and the hand-off views on eight threads. Release 1.4's layout takes its
pins from its committed table and reads no start of its own, so that build
gets no ``GIT_DIR``. Its ``make views`` does not rebuild release 1.3, which
only 1.4's ``make signoff`` does. The calling make's flags are cleared, so
that a variable on its command line, such as ``BUILD``, cannot reach that
build. The abstract and the three timing models built there must equal those
committed with release 1.4 byte for byte, and a copy of the abstract with one
pin moved by 5 nm must differ. Only then does the final DEF,
``build/pnr/final.def`` of that build, become ``build/start/start.def``,
which is both the start of sign-off's ``frozen`` check and the source of the
pin table.

For release 1.4 the start was release 1.3, rebuilt in the same way from
6012759. For release 1.3 it was release 1.2, rebuilt from 172f034. That make
file rebuilt release 1.1 from its commit and patched it with 1.2's patch
stage, which lives in that commit, so it needed the repository's ``GIT_DIR``.
In release-5 all four views were equal, and the rebuilt DEF equalled
release-4's.

In release 1.3 the macro placement, the outline and the grid are as released
in 1.2, since the stages that make them did not change and no report gave a
reason to change them. The frozen check holds the ports, pins, pin order and
outline, and the layers TopVia1 to TopMetal2. Every layer below TopVia1, and
with it the cells, the clock tree and the spare sites, is new. Its cell and
net figures are in the README.

The frozen check names TopVia1 too. It joins the Metal5 straps to the
TopMetal1 straps and taps, and the grid stage draws it from the same
settings as in 1.2, so it came out equal.

Metal-only patch of release 1.6
-------------------------------

Release 1.6 adds ``STATUS.command_error`` (:doc:`specification`, Malformed
commands) to release 1.5's layout on metal alone. ``make start`` rebuilds
release 1.5 from fafe620 with that commit's own ``make views``, as the
Released slot section above describes for 1.5's start, and holds its
abstract, three timing models and scan chain view to the ones committed
there. The patch stage (``flow/patch.tcl``) then reads the routed database
of that build and writes ``build/eco``. A full implementation of the new RTL
is not built for a release: ``make reimplement`` runs the layout stages on
it, and CI runs them through the scan stitch.

The patch connects spare cells and nothing else. No cell is added, removed,
moved or resized, so every layer below Metal1 stays as released, and the
flow's synthesis of the new RTL serves only as sign-off's reference
netlist. The logic is written by hand from the RTL's next-state and read
functions, and ``make equivalence-release`` proves the patched netlist equal
to the RTL.

.. list-table:: Spare cells taken
   :header-rows: 1

   * - Site
     - Cells
     - Function
   * - 7, 0 (974, 64 um), beside the hop port
     - two NAND2, two NOR2, INV, A21OI, MUX2
     - start_symbol 7 or start_slot above 19 on ``hop_data``, and the set
       (with the accepting condition), which the inverter drives inverted
       up to site 7, 2
   * - 7, 2 (974, 280 um), beside the STATUS bits
     - the flop, NOR2, two NAND2, A21OI, MUX2
     - the hold term with the clear by a write of 1 to bit 3, the next
       value, and the scan multiplexer
   * - 7, 3 (974, 389 um)
     - NAND2, MUX2
     - the flag as one more term of read data bit 3

Some cells stand in for others that the site lacks. A NAND2 with both
inputs joined is an inverter, a NOR2 with an input left on the tie net is an
inverter, a MUX2 with A1 on the tie net is an AND, and an A21OI with B1 on
the tie net is a NAND2. The set is formed beside the hop port, because the
NAND2 of ``hop_valid`` and ``hop_ready`` also drives the enable of the hop
command's clock gate: a branch of its net up to site 7, 2 cost that enable
0.3 ns (patch16-4). Site 7, 0's buffer could not drive the set up to the
flag, because the router had to move a neighbour's Metal2 wire off its pins
(patch16-2), so the site's inverter drives it.

The stage finds the nets that it joins from the registers of the release
and checks their function before it connects anything: the command register
inputs behind the hop port's input cells, the NAND2 of ``hop_valid`` and
``hop_ready``, the status write decode that the clear terms of bits 0 and 2
share, the STATUS read select and the A21OI of read data bit 3. It fails on
a missing or different structure, a spare that is not free, and a net over
the fanout limit of 8.

Only nets whose pins changed lose their wires. The trunk's rings are put
back for the detailed router, as in the routing stages. Since the router
can still move a neighbour's wire to reach a pin, the stage compares every
other net's wire with the start's and fails if one changed. It also fails
on a router marker, an antenna fault or a wiring fault. No antenna repair is
possible, since a diode is a new cell.

The spare flop
~~~~~~~~~~~~~~

The stage takes the free spare flop with the smallest sum of distances to
the cells that the flag joins: the status write decode, the STATUS read
select, the read value cell of bit 3, the leaf buffer of STATUS bit 1, the
reset buffer above bits 0 and 1 and the accepting NAND2.

.. list-table:: Spare flops nearest to the flag's logic
   :header-rows: 1

   * - Flop
     - Sum of distances (um)
   * - ``spare_7_2_dfrbpq_0``
     - 600.1
   * - ``spare_7_3_dfrbpq_0``
     - 941.3
   * - ``spare_6_2_dfrbpq_0``
     - 1,146.5
   * - ``spare_8_2_dfrbpq_0``
     - 1,330.7
   * - ``spare_6_3_dfrbpq_0``
     - 1,460.0

The flop's clock pin leaves the tree of ``u_regs.u_gate_configuration`` for
``clknet_leaf_51_clock_tap_group_0``, the leaf net of STATUS bit 1, which
drove four registers. Only buffers lie between that net and the ``clk``
port, so it has an edge on every ``clk`` edge, and with it in every cycle in
which the flag can set or clear. No gate enable needs to be shown open. The
three ``clock_spare_pad_*`` buffers that balanced the flop on its old tree
stay in place: the first takes its input from the site's tie net and the
last leaves its output open, so they no longer load the gated tree.

``RESET_B`` joins ``net6630``, the net of the core reset above the leaf
buffers of STATUS bits 0 and 1. Each of those leaf nets already holds 8
loads. The reset is thus the one that clears bits 0 to 2.

The flop has no scan input, so the site's MUX2 takes the chain while
``scan_en`` is high. It joins chain 4, one of the three chains of 569
flops, so that no chain grows past 570 and a pattern shifts no longer. The
stage takes the pair of neighbours of such a chain nearest to the flop,
``u_hop_ctrl.write_data1[52]`` and ``[55]``, 43 um away, and the MUX2's
select takes the scan enable net of the second. The chain view traces such
a flop through its MUX2, and fails on it when the MUX2's select is off
``scan_en``.

On sign-off's extraction the flop's clock arrives within 1 ps of the other
registers of its leaf net at every corner, and 40 ps after its chain
neighbours at the slow corner (19 ps before them at the fast one). Its worst
setup slack is +1.000 ns, from ``hop_data[13]`` at the slow corner, and its
worst hold slack +0.130 ns, into the scan input of the chain neighbour after
it at the fast corner, in both modes. The figures of each corner and mode
are in :doc:`../runs/eco_patch` (``make spare-flop-report``). No path
needed a repair, and none could have had a new cell.

What the next fix can use is listed by site in :doc:`integration` (Spare
cells). 94 spare flops remain, each still on its fine gate's tree.
