Spare cells
===========

Release 1.1 changes the base layers, so the layout gains 95 spare sites for
later metal-only fixes (Tobago-DFE physical design, Spare cells). spare-1 is
the layout of commit b05f8ea, the 1.0 RTL with the spare stage and the 1.0
grid, built with ``make gds THREADS=4``. A second build gave the same final
DEF. These runs show what the extra cells do to the checks of the flow and of
sign-off.

How the flop is tied
--------------------

A spare flop must sit in the layout so that every timing check accepts it.
We first added two ``sg13g2_dfrbpq_1`` to the placed database of release-1,
one with its clock on ``clk`` and one with its clock tied low, and a NAND2
with tied inputs, and ran the timer's setup check:

::

   Warning: There is 1 unclocked register/latch pin.
     spare_f2/CLK

Neither flop gave an unconstrained endpoint, since the tie cell's output is a
constant to the timer, so the placement stage's own check passes either way.
Sign-off's ``constrained`` check counts register clock pins without a clock
and registers clocked in no mode, and fails on either, so a tied clock is not
an option. The spare flops take ``clk``, with ``D`` and ``RESET_B`` tied low,
so they hold 0.

First try: spares fixed in place
--------------------------------

The spares were first made FIRM after the spare stage, so that no later
legalization could move them and the list of sites would hold for the final
layout. Global routing then failed:

::

   violation type: Vertical congestion
   	comment: capacity:36 usage:37 congestion:1
   	bbox = (2044.8000, 345.6000) - (2057.2800, 352.8000) on Layer -
   Global route overflow on 2 gcell edges, 0 allowed
   FAIL: global route overflows

The two edges lie on the east edge of the die beside ``u_est1``, where the
estimate memory's nets and the first ``m_axis`` pins meet. With the spares
movable the same edges end with no overflow, and the rest of the design moves
them little (55 of 1,140 cells, by at most 3.8 um). We left them movable.

Checks on spare-1
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Placement checks of the flow (unconstrained endpoints, macros, supplies, legality)
     - pass, worst setup slack +0.216 ns at placement (release-1: +0.282)
   * - Early sign-off on ``7_detail_place.def``, as CI runs it
     - SIGNOFF PARTIAL, 4 passed: lock, constrained (19 of 19), exceptions, sdc;
       22,069 timed endpoints, as in release-1
   * - Equivalence of the placed netlist to the RTL (``make equivalence``)
     - EQUIVALENT, exit 0
   * - Floorplan check on the placed and final DEF, and its self-test
     - pass, 95 sites, 54.1% on the final DEF; the copy without one site fails
   * - Sign-off ``--only gatesim,logic,timing,placement,grid,routing``
     - SIGNOFF PARTIAL, 17 passed, none failed
   * - Sign-off ``--only power,ir`` (grid-1, :doc:`grid_centre`)
     - 2 passed

Sign-off's own items on the extra cells, from ``build/signoff_spares``:

- ``equiv``: 4,080 of 4,080 registers' next states and 4,077 clocks and
  resets proved, the same counts as release-1. The spare flops, which drive
  nothing, are not compare points. ``rtl`` likewise, with 0 differences in
  64 random runs.
- ``structure``: 0 unlisted constant outputs, unread inputs or undriven nets.
  The open outputs need no entry.
- ``clocks``: 4,188 clock pins on the tree (4,093 in release-1), clock-pin
  slew 88 ps at most, port registers within 0.091 ns of the mean.
- ``constrained``: 0 register clock pins without a clock, 0 unconstrained
  endpoints.
- ``crossings``: 0 registers whose clock pin can switch and takes no clock.
- ``gatesim``: every run passes on both netlists from every start.
- ``electrical``: no pin over its limits. Each tie cell drives six inputs.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - spare-1
   * - Placed cells, area (sign-off)
     - 37,116, 565,784 um2
     - 38,325, 577,810 um2
   * - Utilization, floorplan check on the final DEF
     - 53.6%
     - 54.1%
   * - ``clk`` sinks, ungated tap groups (clock stage)
     - 4,003, 2
     - 4,098, 3
   * - Setup slack, func, slow (ns)
     - +0.663
     - +0.323
   * - Hold slack, func, fast (ns)
     - +0.070
     - +0.091
   * - Clock latency, skew (ns, sign-off)
     - 2.242, 0.189
     - 2.212, 0.238
   * - Signal wire (um)
     - 2,098,546
     - 2,131,268
   * - Power over the peak window (mW)
     - 35.98
     - 37.11
   * - Clock and sequential power (mW)
     - 7.83, 15.69
     - 8.40, 16.30
   * - Static IR drop, worst rail
     - 0.234%
     - 0.220%

The spare flops are clocked at 122.88 MHz and draw 0.63 mW together
(``power/instances.tsv``). The rest of the 1.13 mW is the tree that reaches
them. The 95 flops also tip the clock stage's grouping: it splits 1,591
ungated registers into groups of about 600, so three taps instead of two.

The worst setup path moved to the realigner
(``u_realigner.gen_channel[1].sum0[3]`` to ``quotient[12]``), whose first
flop drives 110 fF at 0.65 ns. No spare is on it. Global placement is the
same as in release-1, but after the spare stage's legalization 2,924 of the
28,415 netlist cells stand elsewhere, and the tree has a third tap. Which of
the two cost the 0.34 ns was not traced.

Not checked
-----------

- DRC, LVS and antennas were not run on spare-1. The spares are kit cells
  whose outputs carry no wire, and the routing check found no open, short or
  rule violation.
- The bench, coverage and mutants were not run, since the RTL did not
  change.
- No whole sign-off run was made. Its ``record`` check will fail until
  ``runs/signoff.csv`` is recorded again: cell area (+2.1%), power (+3.1%) and
  setup slack (0.34 ns, 4% of the period) move more than 2%.
- The spares are on the 1.0 netlist. The clock gating of 1.1 changes the
  netlist, the tap groups and the placement, so the spare sites and their
  table must be taken again from its final DEF.
