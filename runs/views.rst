Hand-off views
==============

``views-1`` is ``make views`` at commit 2725b83 on the routed layout of
``signoff-3``. The build was rebuilt from commit 2ea9aea at 4 threads before
the run, and its routed DEF is the one that ``signoff-3`` read (sha256
1d0eb960...). The views take 25 s: five layout sessions and the GDS merge.

What the views step lacked
--------------------------

The first views step wrote a slow and a fast model, a LEF, the netlist, DEF,
SPEF and one SDC, and read ``11_final`` by name. Reading its output showed
five faults for a hand-off:

- The LEF gave every TopMetal1 strap as a supply pin, so the chip could drop
  its TopMetal2 vias anywhere on the grid, while sign-off fed the grid at the
  ten taps only.
- The writer blocks each used layer over the whole die, pins included, with
  either of its two obstruction styles::

     LAYER TopMetal1 ;
      RECT  49.64 11.12 2032.64 1372.36 ;

- There was no typical model, although the kit has typical Liberty for the
  cells and all four SRAMs (``typ_1p20V_25C``).
- The one SDC was written from the layout's reading of the constraints, which
  leaves ``scan_en`` and ``test_mode`` free, so it held no case analysis and
  was neither mode.
- The LEF and Liberty began with the layout tool's own stamp, which names the
  tool.

What changed
------------

- Every view is written from the database that the Makefile's ``FINAL``
  names, so the views follow an ECO stage without edits. The netlist and DEF
  are written in the slow session instead of copied, and the GDS is merged
  from that DEF.
- One session a corner writes the slow, typical and fast models and the
  parasitics. Two more sessions read ``func.sdc`` and ``shift.sdc`` as signed
  off and write them out, with the port budgets tied to this layout's clock
  arrival.
- The supply pins of the LEF are an 8 um square on TopMetal1 at each tap of
  ``taps.txt``, the same boxes that sign-off's IR run takes as sources. The
  session stops if a tap lies off a strap of its net.
- The obstructions are rewritten: Metal1 to TopMetal1 over the die, less a
  notch of each layer's minimum spacing round every pin. TopMetal2 stays
  free. The session stops if the writer blocks any other layer.
- The writer's stamp gives way to a line that names ``make views``.
- The LEF and the three models are committed under ``views/``, and two
  ``[[rebuilt]]`` entries hold them to ``build/views``.

A second ``make views`` gave byte-equal LEF, Liberty and SDC files. Sign-off's
rebuilt check on ``views-1``::

   PASS  rebuilt      4 of 4 items passed, 1 s
           pass views/tobago_dfe.lef: equals build/views/tobago_dfe.lef
           pass views/tobago_dfe_fast.lib: 0 entries differ from build/views/tobago_dfe_fast.lib

Read back into OpenROAD with the technology LEF::

   master tobago_dfe 2057280 x 1383480 pins 236 obs 373
   VDD POWER pins 5
   VSS GROUND pins 5

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - ``views-1``
   * - Timing models
     - slow, fast
     - slow, typical, fast
   * - Supply pins a rail
     - every TopMetal1 strap
     - five 8 um squares at the taps
   * - Pins under an obstruction
     - all 234 and the supply straps
     - none
   * - LEF size
     - 606 kB
     - 111 kB
   * - Constraints
     - one, no case analysis
     - functional and shift, as signed off
   * - Rebuilt check
     - not applicable
     - 4 of 4 pass

Port arcs
---------

Each model was compared with flat timing of the routed block at its corner.
The flat session read the final database, the corner's Liberty and the views'
SPEF. The model session read the model in OpenSTA under a wrapper that
instantiates it. Both took the same constraints: both clocks propagated from
an ideal edge at the pin, 0.25 and 0.05 ns of uncertainty, 5% derates, zero
port delays against the clock at the pin, no driver and 20 fF on the
outputs. An input's setup is the period less the uncertainty less the setup
slack, and its hold is the hold slack's negative less 0.05 ns. An output's
latest delay is the period less the uncertainty less the slack. A third
column repeats the flat session on sign-off's own parasitics of
``signoff-3``.

.. list-table:: Slow corner (ns)
   :header-rows: 1

   * - Arc
     - Flat
     - Model
     - Flat, sign-off's parasitics
   * - Setup of ``s_axis_tdata[0]``
     - -1.089
     - -1.089
     - -1.177
   * - Hold of ``s_axis_tdata[0]``
     - 1.511
     - 1.511
     - 1.608
   * - Setup of ``hop_valid``
     - 0.610
     - 0.611
     - 0.556
   * - Hold of ``hop_valid``
     - 1.546
     - 1.546
     - 1.655
   * - ``clk`` to ``m_axis_tvalid``, latest and earliest
     - 2.895, 2.583
     - 2.896, 2.583
     - 2.993, 2.669
   * - ``reg_clk`` to ``reg_ack``, latest and earliest
     - 0.837, 0.744
     - 0.838, 0.743
     - 0.849, 0.754

.. list-table:: Typical and fast corners (ns)
   :header-rows: 1

   * - Arc
     - Typical, flat
     - Typical, model
     - Fast, flat
     - Fast, model
     - Fast, flat, sign-off's parasitics
   * - Setup of ``s_axis_tdata[0]``
     - -0.713
     - -0.713
     - -0.521
     - -0.521
     - -0.574
   * - Hold of ``s_axis_tdata[0]``
     - 0.985
     - 0.985
     - 0.692
     - 0.692
     - 0.749
   * - Setup of ``hop_valid``
     - 0.355
     - 0.356
     - 0.196
     - 0.197
     - 0.119
   * - ``clk`` to ``m_axis_tvalid``, latest
     - 1.845
     - 1.845
     - 1.245
     - 1.245
     - 1.272
   * - ``reg_clk`` to ``reg_ack``, latest
     - 0.529
     - 0.529
     - 0.354
     - 0.355
     - 0.353

Model and flat timing agree within 1 ps when the model is timed with the 5%
derates. Without them the model's outputs come out 5% early (2.758 ns for
``m_axis_tvalid`` at slow), while its setup and hold arcs do not move: the
model carries the derates in its checks and not in its delays. The clock-tree
delay of ``clk`` in the slow model, 1.709 to 2.138 ns, equals the flat
latency without derates.

Sign-off's parasitics read the clock tree slower at both corners (``clk``
1.78 to 2.26 ns at slow, against 1.71 to 2.14), so on them the outputs come
later and the input hold grows by up to 0.11 ns.

Views-2 on the final layout
---------------------------

``views-2`` is the ``make views`` step of a clean build of commit ba93938,
the build that ``signoff-4`` signed off. Its LEF and three models equal the
committed ones of that commit byte for byte, and sign-off's rebuilt check
passed 4 of 4. Read back into OpenROAD with the technology LEF::

   master tobago_dfe 2057280 x 1383480 pins 236 obs 387
   VDD POWER pins 5
   VSS GROUND pins 5

The LEF is 117 kB. We repeated the comparison above on the views of the
final layout with the same method, constraints and formulas. The flat session
ran in the layout tool on ``11_final`` with the views' SPEF, and the model
session in OpenSTA. Both sessions stayed outside the repository.

.. list-table:: Slow corner, ``views-2`` (ns)
   :header-rows: 1

   * - Arc
     - Flat
     - Model
     - Flat, sign-off's parasitics
   * - Setup of ``s_axis_tdata[0]``
     - -1.097
     - -1.097
     - -1.159
   * - Hold of ``s_axis_tdata[0]``
     - 1.495
     - 1.495
     - 1.565
   * - Setup of ``hop_valid``
     - 0.645
     - 0.645
     - 0.656
   * - Hold of ``hop_valid``
     - 1.355
     - 1.355
     - 1.432
   * - ``clk`` to ``m_axis_tvalid``, latest and earliest
     - 3.111, 2.769
     - 3.111, 2.767
     - 3.215, 2.860
   * - ``reg_clk`` to ``reg_ack``, latest and earliest
     - 0.873, 0.773
     - 0.874, 0.773
     - 0.893, 0.790

.. list-table:: Typical and fast corners, ``views-2`` (ns)
   :header-rows: 1

   * - Arc
     - Typical, flat
     - Typical, model
     - Fast, flat
     - Fast, model
     - Fast, flat, sign-off's parasitics
   * - Setup of ``s_axis_tdata[0]``
     - -0.712
     - -0.712
     - -0.518
     - -0.518
     - -0.565
   * - Hold of ``s_axis_tdata[0]``
     - 0.967
     - 0.967
     - 0.680
     - 0.680
     - 0.730
   * - Setup of ``hop_valid``
     - 0.348
     - 0.348
     - 0.198
     - 0.198
     - 0.110
   * - Hold of ``hop_valid``
     - 0.877
     - 0.877
     - 0.615
     - 0.615
     - 0.663
   * - ``clk`` to ``m_axis_tvalid``, latest
     - 1.982
     - 1.982
     - 1.332
     - 1.332
     - 1.343
   * - ``reg_clk`` to ``reg_ack``, latest
     - 0.552
     - 0.552
     - 0.369
     - 0.369
     - 0.368

Model and flat timing agree within 2 ps at every corner. The clock-tree delay
of ``clk`` in the slow model, 1.760 to 2.189 ns at zero slew, equals the flat
latency without derates, and sign-off's parasitics read it
at 1.834 to 2.301 ns. On them the slow outputs come up to 0.10 ns later and
the input hold grows by up to 0.08 ns, as with ``views-1``.

.. list-table:: ``views-1`` against ``views-2``, slow corner (ns)
   :header-rows: 1

   * - Figure
     - ``views-1``
     - ``views-2``
   * - ``clk`` insertion, flow's extraction, min and max
     - 1.709, 2.138
     - 1.760, 2.189
   * - Setup of ``s_axis_tdata[0]``, model
     - -1.089
     - -1.097
   * - Hold of ``hop_valid``, model
     - 1.546
     - 1.355
   * - ``clk`` to ``m_axis_tvalid``, latest, model
     - 2.896
     - 3.111
   * - Largest gap, model against flat
     - 1 ps
     - 2 ps
   * - Obstruction rectangles in the LEF
     - 373
     - 387

We also ran the flat session in OpenSTA and in OpenROAD on the views'
netlist and SPEF. Both give the hold of ``hop_valid`` lower than the layout
tool and the model, 1.325 against 1.355 ns at the slow corner, 0.859 against
0.877 at typical and 0.601 against 0.615 at fast. On the earliest path at the
slow corner the layout tool takes 0.140 ns through the A2 input of ``_51577_``
(``sg13g2_a22oi_1``), where OpenSTA takes 0.169 ns from another of the cell's
state-dependent arcs. Every other arc agrees within 3 ps. The model, written
by the layout tool, is the more cautious of the two on that hold.

Not checked
-----------

- ``views-1`` left the per-tap currents out of the integration notes. They
  are in now, from the current-density script on ``signoff-4``.
- The abstract was not placed or routed in a chip, and no router has reached
  its pins through the notches.
- Every SPEF and model rests on the flow's single extraction. The two
  comparison sessions are not part of ``make views`` and are not kept in the
  repository.
- Changing the make include reran every stage from synthesis, since it is an
  input of each stage's stamp. The rebuild reproduced the routed DEF exactly.
