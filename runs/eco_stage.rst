ECO stage on the routed database
================================

The flow now has an ECO stage between detailed routing and finish.
``flow/eco.tcl`` reads ``10_detail_route``, makes the last repairs on
extracted wires, reroutes what it touched and writes ``10_1_eco``, which
finish, the GDS, the hand-off views and sign-off then take. ``make eco`` runs
it, and every target that needs the final layout (``gds``, ``views``,
``signoff``) runs it in the chain like any other stage.

What the stage does
-------------------

- It extracts the routed wires and reads them at the slow and fast corners.
  The platform's rules hold one process corner, so both corners read the same
  file.
- It repairs slew and capacitance with the flow's 10% margin, and hold at both
  corners with the flow's 0.1 ns hold margin and 0.1 ns setup margin.
- It moves hold cells out of crowded SRAM pin bands where the rows behind have
  room (:doc:`sram_pin_channels`).
- Every cell that the repair did not add, resize or move is locked around
  legalization, so only new and moved cells change place.
- The wires of every net on a new, resized or moved cell are removed, and
  the incremental global route and the detailed router wire them again.
  Antennas are checked and repaired as in the routing stage.
- It extracts again and writes ``reports/eco.rpt``, a before-and-after table
  of its own timing figures and of the pin bands.

The stage fails on any router marker, antenna or wiring fault, on a hold miss
at either corner, and on any slew, capacitance or fanout fault. It takes
about 7 s at 4 threads, and the layout from the floorplan to the GDS about
75 s.

Run eco-4
---------

On the routed layout of signoff-3, at commit b664a49, the repair found 16
ends under the hold margin. It also pads ends close to the margin, so it added
far more cells than there were misses:

::

   [INFO RSZ-0046] Found 16 endpoints with hold violations.
   [INFO RSZ-0132] Resized 78 instances.
   [INFO RSZ-0032] Inserted 758 hold buffers.
   Changed or moved cells: 882, rerouted nets: 1511

The slew and capacitance repair found nothing to do. Detailed routing started
from 221 markers and closed with none in its third pass. We then ran ``signoff run --only
slack,electrical -j 4 --out build/signoff_eco-4`` on the final layout:

::

   PASS  electrical   19 of 19 items passed, 80 s
   PASS  slack        39 of 39 items passed, 80 s
   hold/func/fast_1p32V_m40C pass 0.10429 ns (at least 0), u_demapper.est_din[47]$_DFFE_PN0P_/Q to u_demapper.u_est0.u_macro/A_DIN[47]

The figures before the stage are those of signoff-3, whose layout is the
same ``10_detail_route`` (the rebuild reproduced it bit for bit).

.. list-table:: Sign-off, worst slack in ns and limit faults
   :header-rows: 1

   * - Figure
     - Before (signoff-3)
     - After (eco-4)
   * - Setup, func, slow
     - +0.446
     - +0.443
   * - Setup, func, typical
     - +2.186
     - +2.184
   * - Setup, func, fast
     - +2.735
     - +2.734
   * - Hold, func, slow
     - +0.201
     - +0.320
   * - Hold, func, typical
     - +0.131
     - +0.193
   * - Hold, func, fast
     - +0.057
     - +0.104
   * - Setup, shift, slow
     - +2.585
     - +2.588
   * - Hold, shift, fast
     - +0.057
     - +0.104
   * - Slew, capacitance and fanout faults, every corner and mode
     - 0
     - 0
   * - Worst capacitance, slow (``u_state1`` ``A_DOUT[62]``)
     - 53.42 of 64 fF
     - 53.42 of 64 fF
   * - Worst slew, slow (``u_state0`` ``A_ADDR[0]``)
     - 0.328 of 0.595 ns
     - 0.328 of 0.595 ns

.. list-table:: Cost
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Standard cells, without fill
     - 36,432
     - 37,190
   * - Standard-cell area (mm2)
     - 0.557
     - 0.5625
   * - Hold cells
     - 712
     - 1,470
   * - Hold-cell area (mm2)
     - 0.0084
     - 0.0139

The hold cells now number more than the plan's estimate of about 1,300, but
their area stays within the 0.02 mm2 that the outline reserves for them. A
trial with a hold margin of 0.05 ns added 107 cells and left the flow's own
fast-corner hold at +0.095 ns. It was not taken through sign-off, because
sign-off's fast corner reads about 35 ps below the flow's extraction (+0.057
against +0.091 ns on the signoff-3 layout), and 0.1 ns is the margin that the
earlier stages hold.

Setup at the slow corner lost 2 ps on the NCO accumulator path. Its launch
clock arrives 5 ps later, because rerouted wires beside two clock nets add 2
to 3 fF to them (``clock_pad_27959`` went from 306.5 to 309.0 fF).

Other runs
----------

- eco-1 (the working copy before b884ed2) judged the pin bands before the
  repair. The repair then filled the ``u_outbuf0`` band from 0.592 to 0.602,
  past the target, so crowding is now judged after the repair.
- eco-2 (b884ed2) took 20 um bands and let the legalizer place the cells that
  left them. It stacked them in the first free row behind each band, which
  reached 84 to 86% density beside the state memories.
- eco-3 (0068cb3) took the three rows past the halo and dealt the leaving
  cells over the rows behind, but judged whole bands. A band's average hid
  empty stretches beside full ones, and cells went into rear rows that were
  locally full.

All four kept sign-off hold at the fast corner at +0.104 ns and passed
``electrical``. Setup at the slow corner read +0.426 and +0.418 ns in eco-1
and eco-2, and +0.443 ns in eco-3 and eco-4.

Repeatability and what was not run
----------------------------------

Two runs of the stage on the same database at 4 threads wrote the same DEF,
and so did the full layout run. ``make gds THREADS=4`` in an empty folder
holding only ``git archive`` of 4312d92 built from synthesis to the GDS and
wrote the same netlist, ``10_detail_route.def``, ``10_1_eco.def`` and
``final.def``, byte for byte, as the build of eco-4.

- The flow reads -0.110 ns of setup on one path, from ``test_mode`` to
  ``scan_out[7]`` under the 8.138 ns bound, before and after the stage.
  Sign-off does not report it. It was not investigated here.
- On the same layout, ``signoff run --only
  placement,macros,grid,routing,antenna,drc,lvs,clocks,equiv,parasitics -j 4
  --out build/signoff_eco-4-layout`` passed all ten checks (DRC 1,245 s, LVS
  637 s), with the SRAMs as black boxes and density unchecked as before.
  Clock latency moved from 2.180 to 2.181 ns and skew from 0.224 to
  0.227 ns.
- ``--only power,ir --out build/signoff_eco-4-ir`` passed. Power over the
  busiest window went from 35.71 to 35.77 mW, and IR drop stayed at 0.209%
  on VDD and 0.211% on VSS (2.53 to 2.54 mV). The
  project's current-density script on these tables gives the same single
  fault as on signoff-3, 123% of the limit on the Metal1 pin of ``_37986_``
  beside the centre tap, which the ECO did not touch.
- The bench and netlist simulations, the other checks of a full run,
  ``--record`` and the project's other scripts were not run on the ECO
  layout.
- The flow repairs at the slow and fast corners only. The typical corner is
  sign-off's.
