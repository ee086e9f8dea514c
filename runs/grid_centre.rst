Follow-pin stacks under the centre taps
=======================================

The 1.0 grid removes the follow-pin via stacks under each net's centre tap
strap within 100 um of the centre tap, so that the tap current spreads on
TopMetal1 and Metal5 before it reaches a rail. On release-1 the rails in that
band still carried the highest Metal1 current of the die, 74% of the limit
(:doc:`current_density`). The removal is now the setting
``remove_centre_stacks``, and we built the grid both ways:

- grid-1: ``remove_centre_stacks`` 1, the 1.0 grid. The grid stage removes
  212 vias. This is the layout of spare-1 (:doc:`spare_cells`).
- grid-2: ``remove_centre_stacks`` 0, every stack kept.

Both are commit b05f8ea with 95 spare sites, built to the GDS with
``make gds THREADS=4``. Each was run through
``signoff run signoff/tobago_dfe.toml --only power,ir -j 4`` and then
``make current-density`` and ``make ir-sources`` with ``SIGNOFF_OUT`` set to
that run. The two layouts differ from global placement on (28,345 of 28,415
cells in other places), although only the grid's vias differ in its input,
so the rails do not carry quite the same cells.

Results
-------

The current-density script on grid-2:

::

   FAIL VDD Metal3: 0.706 mA/um at the workload's power, 0.882 at 1.25 times against 0.840 (70% of 60% of 2),
        105% of the limit, at (1028.64, 703.08), a bound from 0.141 mA through a 0.20 um pad of a Via2 array
   FAIL VSS Metal3: 0.910 mA/um at the workload's power, 1.138 at 1.25 times against 0.840 (70% of 60% of 2),
        135% of the limit, at (1053.64, 699.30), a bound from 0.182 mA through a 0.20 um pad of a Via2 array
   FAIL VDD tap centre, worst within 100 um: Metal3 0.706 mA/um ... 105% of the limit
   FAIL VSS tap centre, worst within 100 um: Metal3 0.910 mA/um ... 135% of the limit
   FAIL current density: 4 of 45 checks failed

and on grid-1:

::

   PASS VDD Metal1: 0.226 mA/um at the workload's power, 0.283 at 1.25 times against 0.420 (70% of 60% of 1),
        67% of the limit, at (978.34, 695.52), 0.44 um wide
   PASS current density: 45 checks, every figure within 70% of 60% of the LEF figure at 1.25 times the workload's power

.. list-table:: Power and IR drop (sign-off, workload's peak window)
   :header-rows: 1

   * - Figure
     - grid-1, stacks removed
     - grid-2, stacks kept
   * - Power (mW)
     - 37.11
     - 37.22
   * - Static IR drop, VDD
     - 0.204% (2.44 mV)
     - 0.205% (2.46 mV)
   * - Static IR drop, VSS
     - 0.220% (2.64 mV)
     - 0.207% (2.48 mV)
   * - IR sources check (``make ir-sources``)
     - pass, 10 checks
     - pass, 10 checks
   * - Current-density checks (``make current-density``)
     - pass, 45 of 45
     - fail, 41 of 45

.. list-table:: Worst current density at 1.25 times the workload's power, share of the limit
   :header-rows: 1

   * - Layer or via class
     - grid-1 VDD
     - grid-2 VDD
     - grid-1 VSS
     - grid-2 VSS
   * - Metal1
     - 67%
     - 95%
     - 55%
     - 87%
   * - Via1
     - 7%
     - 13%
     - 7%
     - 17%
   * - Metal2, pad bound
     - 40%
     - 72%
     - 38%
     - 93%
   * - Via2
     - 7%
     - 13%
     - 7%
     - 17%
   * - Metal3, pad bound
     - 59%
     - **105%**
     - 54%
     - **135%**
   * - Via3
     - 7%
     - 13%
     - 7%
     - 17%
   * - Metal4 (SRAM pins)
     - 35%
     - 33%
     - 27%
     - 26%
   * - Via4
     - 15%
     - 13%
     - 12%
     - 17%
   * - Metal5
     - 52%
     - 50%
     - 36%
     - 34%
   * - TopVia1
     - 40%
     - 37%
     - 34%
     - 31%
   * - TopMetal1
     - 14%
     - 13%
     - 13%
     - 13%

.. list-table:: Tap currents at the workload's power (mA)
   :header-rows: 1

   * - Tap
     - grid-1 VDD
     - grid-2 VDD
     - grid-1 VSS
     - grid-2 VSS
   * - south-west
     - 2.053
     - 1.958
     - 2.211
     - 2.124
   * - south-east
     - 5.586
     - 5.344
     - 5.314
     - 5.068
   * - north-west
     - 3.963
     - 3.774
     - 4.755
     - 4.587
   * - north-east
     - 4.811
     - 4.608
     - 5.924
     - 5.690
   * - centre
     - 14.510
     - 15.332
     - 12.718
     - 13.548
   * - all five
     - 30.923
     - 31.017
     - 30.923
     - 31.016

Every tap check of grid-1 passes. In grid-2 the four corner taps of each net
pass and both centre taps fail on Metal3.

Cause
-----

With the stacks kept, the centre tap strap feeds the rails straight down. The
stack 11 um north of the VDD tap carries 0.141 mA and the one 8 um north of
the VSS tap 0.182 mA, against 0.079 and 0.073 mA at the busiest stacks of
grid-1, which stand under the next strap of the same net, 50 um west. The
centre taps also take a larger share of the current (VDD 46.9% to 49.4%,
VSS 41.1% to 43.7%), since the way down beside them is now shorter. The rail
beside the stack reads 95% (VDD) and 87% (VSS) of the limit and passes. The
Metal2 and Metal3 figures are the script's bound for landing pads, which the
current table does not hold: the whole stack current along the pad's short
side. The real current in a 0.20 um Metal3 pad is at most that, but it was
not computed, and the bound is what the check judges.

In grid-1 the worst drop of each net lies beside its centre tap strap, at
(1031.0, 703.6) on VDD and (1047.0, 706.6) on VSS, where the cells are fed
along the rails. In grid-2 it moves away from the centre, to (1114.1, 944.5)
and (1433.2, 713.7), at about the same value (0.013 points less on VSS). The
stacks remove the local drop at the tap but not the block's worst drop.

Decision
--------

Restoring the stacks gains nothing in IR drop and takes the Metal1 rails
beside the centre taps from 67% and 55% to 95% and 87% of the limit, with the
pad bounds over it. ``remove_centre_stacks`` stays 1, as in 1.0. The
comparison was repeated on the 1.1 layout below.

On the gated layout (grid-3)
----------------------------

The gated layout of release 1.1 was built once more from a clean clone of
commit 14baf0b with ``remove_centre_stacks`` set to 0 (grid-3, the setting
changed in the clone only), and ``signoff run --only power,ir``, ``make
current-density`` and ``make ir-sources`` ran on it. The grid also changes
placement, so grid-3 draws 28.24 mW against 27.80 mW in signoff-6, which has
the stacks removed. Both pass every tap check and all 45 current checks.

.. list-table:: Centre stacks on the 1.1 layout, share of the limit at 1.25 times
   :header-rows: 1

   * - Figure
     - signoff-6, stacks removed
     - grid-3, stacks kept
   * - Metal1 rail by the centre tap, VDD / VSS
     - 56% / 37%
     - 58% / 58%
   * - Metal2 pad bound, VDD / VSS
     - 33% / 32%
     - 49% / 62%
   * - Metal3 pad bound, VDD / VSS
     - 48% / 46%
     - 70% / 90%
   * - Worst of all layers and vias
     - 56% (VDD Metal1)
     - 90% (VSS Metal3 pad bound)
   * - Static drop, VDD / VSS
     - 0.170% / 0.191%
     - 0.149% / 0.156%
   * - Centre tap, VDD / VSS (mA at the workload's power)
     - 10.98 / 9.69
     - 11.77 / 10.42

With the stacks kept the centre taps draw more of the current straight down
into the rails beside them, which lowers the drop by a few hundredths of a
percent and raises the worst current figure from 56% to 90%. The grid with the
lower worst figure is the one with the stacks removed, so
``remove_centre_stacks`` stays 1 in release 1.1.

Not tried or not checked
------------------------

- A keep-out shorter than 100 um (``tap_via_keepout``), which would restore
  the stacks away from the tap and keep them off it.
- grid-2 was not timed, and neither layout went through DRC, LVS or the rest
  of sign-off for this comparison. The extra vias are the grid stage's own
  stacks, the same shapes as elsewhere on the rails.
- The current in a landing pad itself; the figures for Metal2 and Metal3 are
  bounds.
