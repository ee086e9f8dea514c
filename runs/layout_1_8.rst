Layout of release 1.8
=====================

Release 1.8's RTL differs from 1.7's by two flops and a few gates (the
mends of :doc:`rtl_mends`). It is laid out afresh with every stage of 1.7's
flow in 1.7's outline, pins, macros, grid and spare grid, at eight threads.

layout-18-1: 1.7's settings
---------------------------

The first layout ran every stage with 1.7's settings, and signoff-18 read
it. Sign-off's layout and timing checks passed (setup +0.550 ns, hold at the
fast corner +0.077 ns, DRC and LVS clean, ``frozen`` on ports, pins and
outline), but the route-margin probe failed::

   FAIL route margin: 7 gcell edges over with one track less, above the bar of 2

All seven edges are vertical, at y = 893 to 914 um: five in the 60 um gap
between ``u_bank2`` and ``u_bank3`` and two in the strip between
``u_bank3`` and the east edge. Their nets are the butterfly's products and
quotients, FFT buffers and the output buffer's registers. In 1.7's layout,
rebuilt from 2622214 and probed the same way, both places stand below full
and the probe finds one edge over. The placed netlist moved the butterfly:
43 of its 288 registers and 49 of the FFT's 971 stood north of the upper
bank row, against 34 and 38 in 1.7, and each of them has nets back to the
band that cross the bank row through the gap or the strip. Global routing
used 4.5% more wire than 1.7's, with equal placed HPWL after the clock
tree and scan nets within 1%, so the extra length is the router's way
round the bank row.

.. image:: congestion_1_8_first.png
   :width: 640

layout-18-2: target density 0.68
--------------------------------

The placer's target density keeps the band's logic in the band, as in 1.7's
compact-4, where 0.66 first brought the butterfly back from the north. At
0.68 the butterfly has 18 registers north of the bank row and the FFT 20.
One change went into the run.

.. list-table:: Global route and final layout, flow's own extraction, slow corner for setup and fast for hold
   :header-rows: 1

   * - Figure
     - Release 1.7 rebuilt
     - layout-18-1 (0.66)
     - layout-18-2 (0.68)
   * - Butterfly and FFT registers north of the upper bank row
     - 34, 38
     - 43, 49
     - 18, 20
   * - Global route wire (m)
     - 2.702
     - 2.799
     - 2.760
   * - Gcell edges full at the flow's capacity
     - 248
     - 402
     - 291
   * - Gcell edges over with one track less
     - 1
     - 7
     - 1
   * - Setup at global route, after repair (ns)
     - -
     - +0.508
     - +0.623
   * - Final setup, hold (ns)
     - +0.442, +0.052
     - +0.428, +0.081
     - +0.511, +0.071

layout-18-2 is the layout that ``make signoff`` builds, and signoff-19 read
it (:doc:`release`).

.. image:: congestion_1_8.png
   :width: 640

Not checked: only one density was run after layout-18-1, so no margin is
known between 0.68 and the density at which the band itself would fill.
