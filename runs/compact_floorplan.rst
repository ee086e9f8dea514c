Compact floorplan of release 1.7
================================

Release 1.7 puts release 1.6's RTL into a die of at most 2,400,000 um2 at
1.5:1. The plan and its derivation are in :doc:`../doc/physical` (Compact
outline of release 1.7). The runs below are the flow's own stages
(``make global_route``, eight threads) on commit 4bba241's RTL, each judged at
placement and global route: the worst setup slack after detailed placement at
the slow corner with scan flops, clock gates, the 5% derates and the
constraints' uncertainty in and ideal clocks (target -0.41 ns), the overflow
at the end of global routing, the route-margin probe (``make route-margin``,
one track less on every layer), the congestion map and the placement
picture. Each run changes only what its predecessor's figures pointed to.

Runs
----

- **full16-1.** Release 1.6's RTL through every stage on 1.6's outline, the
  baseline for the plan's figures: 475,122 um2 of scan netlist, 917 hold
  cells, 580,308 um2 of standard cells at the end.
- **compact-1.** The planned core (1,873.44 x 1,239.84 um), the estimate
  channel at 80 um, the estimate memories 30 um from the east edge, the FFT
  band 40 um north of the middle, 76 spare sites, all else as 1.6. Global
  routing ended with 40 gcell edges over, all vertical, in one area: x = 1,152
  to 1,252 um, y = 216 to 252 um, up to 16 tracks on 12. That is the gap
  between the east end of ``u_state1`` (1,154.6 um) and ``u_est1``
  (1,256.6 um), which with its halos leaves 82 um, through which every
  north-south net of the register file and the bridge passes. The placed
  slack was -1.257 ns. Not routed further.
- **compact-2.** ``u_state1`` 200 um east of ``u_state0`` instead of 280, so
  the gap is 182 um. No edge over, but the placed slack stayed at
  -1.171 ns: 141 of the butterfly's 288 named registers, all four products
  and one quotient, stood north of ``u_bank2`` and ``u_bank3``, about 900 um
  of wire from their operand registers in the band. The standard cells fill
  42.9% of the placeable area here (30.4% in full16-1), and the placer's
  routability mode inflates the band's multiplier logic, so at a target
  density of 0.60 the band had no room left for it.
- **compact-3.** As compact-2 with a 250 um FFT band, the other cure. The
  taller band moves both bank rows 15 um, the spare grid then finds only 54
  free points, and the strips above and below the banks lose 15 um each.
  Placed slack -0.783 ns, no overflow, but recovery into the core reset's
  registers missed by 0.368 ns at global route, where its tree now crosses
  the narrower north strip. Rejected for the lost spare sites and the
  narrower strips.
- **compact-4.** As compact-2 with a placement target density of 0.66. Of
  the butterfly's 288 registers 34 stand north of the banks. Placed slack
  -0.676 ns (full16-1: -0.724 ns), no overflow, and the probe finds one edge
  over with one track less. Every stage ran on to the final layout, with
  +0.442 ns setup at the slow corner and +0.052 ns hold at the fast corner
  on the flow's own extraction, and 923 hold cells. This is the release
  floorplan.

.. list-table:: Figures at placement and global route
   :header-rows: 1

   * - Run
     - Placed setup (ns)
     - Overflow
     - Setup after repair at global route (ns)
     - With one track less
     - Spare sites
   * - full16-1
     - -0.724
     - 0
     - +0.637
     - 0 edges over
     - 95
   * - compact-1
     - -1.257
     - 40 edges
     - -
     - -
     - 76
   * - compact-2
     - -1.171
     - 0
     - +0.422
     - the probe stopped: an edge of the router's report did not match its routes
     - 76
   * - compact-3
     - -0.783
     - 0
     - +0.252, recovery -0.368
     - 1 edge over
     - 54
   * - compact-4
     - -0.676
     - 0
     - +0.539
     - 1 edge over
     - 76

The worst placed paths of compact-4 are still the butterfly's products
(-0.676 ns from ``operand_b`` over 344 um), the NCO's accumulator
(-0.385 ns) and a quotient (-0.635 ns), all within what the clock stage's
repair meets, as in full16-1.

Final layout
------------

compact-4's layout is the one that ``make signoff`` builds. signoff-16 and
signoff-17 read it with sign-off's own extraction:

.. list-table:: compact-4's final layout against release 1.6
   :header-rows: 1

   * - Figure
     - Release 1.6 (release-8)
     - Release 1.7 (signoff-17)
   * - Setup, func, slow (ns)
     - +0.613
     - +0.594
   * - Hold, fast (ns)
     - +0.077
     - +0.058
   * - Clock insertion and skew, slow (ns)
     - 2.445, 0.289
     - 2.347, 0.255
   * - Hold cells
     - 868
     - 923
   * - Peak and 1.92 MS/s power (mW)
     - 24.51, 4.140
     - 24.94, 4.182
   * - IR drop at peak power, worst current density
     - 0.158%, 58%
     - 0.197%, 61%
   * - Wire length (m)
     - 2.032
     - 2.068
   * - Utilization by sign-off's count
     - 55.0%
     - 65.7%

Every figure is within the record's tolerance of 1.6's (2% of the period for
slack, 2% for power), so none needed its cause traced by that rule. The hold
slack at the fast corner is the smallest margin: its path was not traced.

Checks that follow the derivative
---------------------------------

Each of the project's own checks whose bar depends on the outline now takes
the derivative's, and each failed on a bad input in signoff-17 before it
passed on the layout:

- Floorplan check (``scripts/check_floorplan.py``): the die at most
  2,400,000 um2 and within 1% of 1.5:1, the rows' hull equal to
  ``core_size``, and 63 +- 2% utilization, since the plan's sum fills
  62.5% of the core. A copy of the DEF with 1.6's die and one with a row
  500 um past the core fail::

     FAIL outline: the die's 2,846,206 um2 exceed 2,400,000; die 2057.28 x 1383.48 um, ...
     FAIL utilization: 45.9% of the core for the scan netlist, hold cells and macros (target 63 +- 2%), ...

- Pin table (``scripts/pin_table.py --selftest``): the moves keep each pin's
  edge and order on the new die. A shift off the pitch, a window too narrow
  for its pins and an edge without a move fail::

     moves_off_pitch.tsv fails, the left edge's shift of -400 units is not a whole number of 420-unit pitches
     moves_narrow.tsv fails, the left edge's 2 pins need 840 units at a spacing of 840, the window gives 420
     moves_no_edge.tsv fails, ... gives no move for the right edge

- Route margin: at most two gcell edges over with one track less, release
  1.4's count and the highest of any release, since the denser core leaves
  fewer spare tracks. A report of two edges against a bar of one fails::

     FAIL route margin: 2 gcell edges over with one track less, above the bar of 1

- Clock report: the targets of 2.6 and 0.45 ns stay, as the derivative
  holds every target of 1.6. Its self-test cases (a detour of twelve
  buffers, a slow branch, a stale and a missing extraction) fail as before.

Congestion
----------

.. image:: congestion_compact.png
   :width: 640

The map (``scripts/congestion_map.py`` on the probe's gcells) colours each
gcell by its busier direction's usage over the flow's capacity: dark up to
50%, blue to 70%, green to 85%, yellow to 95%, orange to 100%, red over. The
macros are outlined. In compact-4 260 gcells stand at 95 to 100% and none
over. They lie at the ends of the long macros, where nets along a pin edge
turn round the macro, and in two columns of the FFT band. The strip east of
``u_est1`` (x = 1,853 to 1,894 um) is full again: at y = 235 um its six
columns carry 89 of 93 vertical tracks, where 1.6's 20 um strip carried 36
of 36. With room there, the router takes the demapper's nets east of the
macro instead of round its west end, and it gives up a track there with one
track less.

Not checked here: compact-2's probe stopped on its own consistency test, so
its margin is unknown. compact-1 and compact-3 were not routed in detail.
