Current density beside the centre tap
=====================================

Each rail is fed at five taps, and the centre tap carries about half of the
block's current. The sign-off command's IR check writes the current of every
segment of its resistor network to ``ir/VDD.current.csv`` and
``ir/VSS.current.csv``, and ``scripts/current_density.py`` judges those
tables. On the tables of signoff-3 the script failed one VDD Metal1 piece
47 um west of the centre tap:

::

   FAIL VDD tap centre (1028.64, 691.74): worst within 100 um at (981.51, 695.75), Metal1 0.26 um wide
        in the pin of _37986_ (sg13g2_o21ai_1), 0.413 mA/um against 0.336, 123% of the limit

An ``sg13g2_o21ai_1`` draws 0.38 uA here, so the 107.5 uA had to be either
rail current or a product of the table. We read the table around the pin to
decide.

What the table shows
--------------------

The VDD rail at y = 695.52 um is shared by the flipped row above it
(``_37986_`` at x = 979.68, ``_37990_``, ``clock_tap_south_west_buffer``)
and the row below it, where ``u_fft.pipe[96]$_DFF_P_`` (``sg13g2_sdfrbpq_1``,
16.8 um wide) starts at x = 980.64. The nearest follow-pin stack stands under
the TopMetal1 strap at x = 978.64, 50 um west of the centre strap. The table's
lines along the rail, west to east (current in A):

::

   Metal1,976.0300,695.5200,Metal1,979.8100,695.5200,2.950e-05
   Metal1,979.8100,695.5200,Metal2,978.6400,695.5200,7.842e-05
   Metal1,979.8100,695.5200,Metal1,980.0700,695.5200,4.726e-06
   Metal1,980.0700,695.5200,Metal1,981.4000,695.5200,2.738e-07
   Metal1,981.4000,695.5200,Metal1,981.6150,695.9700,1.075e-04
   Metal1,981.6150,695.9700,Metal1,981.6600,695.1300,1.075e-04
   Metal1,981.6600,695.1300,Metal1,981.8750,695.5200,2.015e-07
   Metal1,995.8900,695.5200,Metal1,996.1500,695.5200,8.320e-07
   Metal1,996.4100,695.5200,Metal1,996.6700,695.5200,8.713e-05

No rail segment between x = 981.875 and 996.41 carries more than 0.83 uA.
Four nodes do not balance with the branches that the table lists, so the
rest of their current leaves through connections that it does not list:

.. list-table::
   :header-rows: 1

   * - Node (um)
     - Listed branches (uA)
     - Not listed (uA)
   * - 979.81, 695.52, the stack and the west stub of ``_37986_``
     - 78.4 from Metal2, 29.5 west, 4.7 east
     - 103 (at least 44)
   * - 981.40, 695.52, the east stub of ``_37986_``
     - 107.5, 0.27
     - 107.2
   * - 981.66, 695.13, the first stub of the flop, below the rail
     - 107.5, 0.20
     - 107.3
   * - 996.41, 695.52, the last stub of the flop
     - 87.1, 0.83
     - 86.3

The voltage table agrees. ``_37990_`` (x = 982.7), the flop,
``clock_tap_south_west_buffer`` and the filler at x = 996.5 all sit at
1.197561 V, although 87 to 107 uA pass between x = 981.7 and 996.4, which
would drop 0.4 to 0.5 mV along the 0.44 um rail.

.. image:: current_density_centre_tap.png
   :width: 100%

The picture is drawn three times taller than it is, by::

   python3 scripts/current_density.py --ir-dir build/signoff_full/ir --def build/pnr/final.def \
       --picture runs/current_density_centre_tap.png --window 975.5 693.9 999 697.1

Blue is the rail of the DEF, green outlines the cells' VDD pin rectangles and
grey the cells. Red lines are the table's segments with their current in uA.
An orange square marks a node that does not balance, with the least current
that it passes on through connections that are not listed.

The path of the current
-----------------------

The grid solver that the IR check runs (OpenROAD's ``analyze_power_grid``)
gives every cell supply pin a terminal node, joins it at 1 mOhm to the middle
of each rectangle of the pin, and writes no connection of a terminal node into
the table. A cell's pin rectangles are thus joined at 2 mOhm in parallel with
the rail under the cell, which has 0.31 Ohm/um. The rail current takes that
path:

- 78.4 uA rise from the stack at x = 978.64 and 29.5 uA arrive along the rail
  from the west.
- At the west stub of ``_37986_`` the current leaves the rail for the cell's
  terminal and comes back out of the cell's east stub at x = 981.40.
- From there it crosses 0.045 um of metal, where that stub overlaps the flop's
  first stub below the rail. The solver cuts the rail and the pins over it into
  strips with their nodes at the middle of the strip edges, so this piece runs
  slantwise up into the stub of ``_37986_`` and down into the flop's stub.
- It passes the flop's terminal and comes back out of the flop's last stub at
  x = 996.41, 15 um further east, and goes on along the rail.

The script measured the first slantwise segment at its midpoint, 5 nm above
the rail, where the only metal is the 0.26 um stub. In the metal the stubs are
dead ends that carry only their own cell's current, and the 107.5 uA run along
the 0.44 um rail.

The current itself is real. The rail voltage falls from 1.197897 V at
x = 976 to 1.197492 V at x = 1034.6 under the centre strap, and rises again to
1.197807 V at the stack at x = 1078.64. Within 100 um of the centre tap the
stacks under the tap strap are removed, so the cells under it are fed along
the rails from the stacks 50 um to either side, and even from beyond the
stack at 978.64. On the 0.44 um rail the 107.5 uA give 0.244 mA/um at the
workload's power, 73% of the limit.

Decision
--------

The failure is the table's: it puts dead-end pin shapes in series with the
rail. The row in ``signoff/pending`` then started with ``tool:``, and the
script's own treatment stands in. A segment that touches a grid wire of the
DEF is judged against that wire alone, and a segment that touches none against
the pin or pad that holds it. The largest Metal1 current in a segment that
touches no grid wire is 8.9 uA on VDD and 13.7 uA on VSS, a cell's own current.
The self-test holds a rail with the two cells of this case: the table's
slantwise path at 100 uA passes (the old script gave 114% in the stub), and the
same rail at 200 uA fails at 135%.

The script now gives the worst figure of every layer and via class at the
workload's power and at 1.25 times it, against 70% of 60% of the LEF figure,
and the current of each tap. Metal2 and Metal3 carry no segment of the table,
since the grid holds them only as landing pads in the follow-pin stacks. Their
figure is a bound, the whole current of the stack run along the pad's short
side.

Results
-------

Figures from the tables of signoff-3 (layout of commit c6b636e, unchanged),
judged by the script at commit 388e853. Limits and figures are at 1.25 times
the workload's power of 35.7 mW.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
     - VDD worst
     - at (um)
     - VSS worst
     - at (um)
   * - Metal1 (mA/um)
     - 0.420
     - 0.305 (73%)
     - 981.51, 695.75
     - 0.235 (56%)
     - 1013.34, 691.74
   * - Via1 (mA a cut)
     - 0.168
     - 0.012 (7%)
     - 978.64, 695.52
     - 0.011 (7%)
     - 1003.64, 706.86
   * - Metal2, pad bound (mA/um)
     - 0.840
     - 0.338 (40%)
     - 978.64, 695.52
     - 0.301 (36%)
     - 1003.64, 706.86
   * - Via2 (mA a cut)
     - 0.168
     - 0.012 (7%)
     - 978.64, 695.52
     - 0.011 (7%)
     - 1003.64, 706.86
   * - Metal3, pad bound (mA/um)
     - 0.840
     - 0.490 (58%)
     - 978.64, 695.52
     - 0.437 (52%)
     - 1003.64, 706.86
   * - Via3 (mA a cut)
     - 0.168
     - 0.012 (7%)
     - 978.64, 695.52
     - 0.011 (7%)
     - 1003.64, 706.86
   * - Metal4, SRAM pins (mA/um)
     - 0.840
     - 0.287 (34%)
     - 2031.30, 52.26
     - 0.217 (26%)
     - 2003.19, 71.12
   * - Via4 (mA a cut)
     - 0.168
     - 0.023 (14%)
     - 1029.19, 558.54
     - 0.020 (12%)
     - 1055.71, 513.54
   * - Metal5 (mA/um)
     - 0.840
     - 0.427 (51%)
     - 2022.67, 45.18
     - 0.293 (35%)
     - 1996.20, 1355.52
   * - TopVia1 (mA a cut)
     - 0.588
     - 0.228 (39%)
     - 1028.64, 695.52
     - 0.194 (33%)
     - 1053.64, 646.38
   * - TopMetal1 (mA/um)
     - 6.300
     - 0.854 (14%)
     - 2028.64, 21.12
     - 0.817 (13%)
     - 2003.64, 1360.40

.. list-table:: Current of each tap (mA)
   :header-rows: 1

   * - Tap
     - VDD
     - VDD at 1.25 times
     - VSS
     - VSS at 1.25 times
   * - south-west
     - 1.733
     - 2.167
     - 2.037
     - 2.547
   * - south-east
     - 5.465
     - 6.831
     - 5.115
     - 6.394
   * - north-west
     - 3.832
     - 4.790
     - 4.653
     - 5.816
   * - north-east
     - 4.744
     - 5.930
     - 5.775
     - 7.219
   * - centre
     - 13.985
     - 17.482
     - 12.178
     - 15.223
   * - all five
     - 29.760
     - 37.200
     - 29.759
     - 37.199

The centre taps carry 47% (VDD) and 41% (VSS) of the current. The five taps of
each net add up to the workload's 35.71 mW at 1.2 V.

.. list-table:: Before and after, share of the limit
   :header-rows: 1

   * - Figure
     - signoff-3, script at c6b636e
     - signoff-3, script at 388e853
   * - VDD Metal1
     - 123% (0.26 um stub of ``_37986_``)
     - 73% (0.44 um rail, same place)
   * - VSS Metal1
     - 56%
     - 56%
   * - Metal2, Metal3
     - not reported
     - 40% and 58% (bounds)
   * - Every other layer and via class
     - 51% or less
     - 51% or less, unchanged

What was not done
-----------------

- No sign-off run was made, since the grid is unchanged. The figures read the
  tables of signoff-3.
- The highest rail currents of the die lie in the band where the stacks are
  removed: Metal1 reaches 73% (VDD) and 56% (VSS) within 100 um of the centre
  straps, against 32% and 28% elsewhere. The removal does not keep the tap
  current off the rails as planned, but both figures pass, so we kept the grid.
  Whether restoring some of those stacks lowers the rail current or brings tap
  current into the rails was not tried, because it needs a new layout and a
  full sign-off run.
- A via array's current is shared evenly between its cuts. A cut at the edge
  of an array may carry more.

On the final layout
-------------------

On the tables of signoff-4 (commit ba93938, the layout with the hop channel
opened north and the ECO stage) both the script and its earlier version from
commit 2ea9aea pass: the worst Metal1 figure is 74% of the limit on the VDD
rail at (978.66, 695.52), and no pin stub reads over it. Nothing fails under
the ``current_density`` row any more, so it was taken out of
``signoff/pending``. The table's fault itself is unchanged, and the script
keeps judging rail current on the rail.
