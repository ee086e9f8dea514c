Clock skew and hold cells of the re-implementation
==================================================

Release 1.2 left 31 ps of the 0.6 ns skew target by the project's clock
report and held 1,765 hold cells against the plan's estimate of about 1,300.
Before changing anything we split both figures by class on the released
layout (release-4, sign-off's parasitics), with the two reports added for
this purpose: the clock report now lists the earliest and latest clock pins
of each class (``scripts/clock_report.tcl``, sinks by class), and
``make hold-cells`` (``scripts/hold_cells.tcl``) counts the hold cells by the
endpoints that they serve, at the fast corner.

Causes
------

Clock, release 1.2 (``clk``, slow corner, no derates):

.. list-table::
   :header-rows: 1

   * - Class
     - Pins
     - Mean (ns)
     - Earliest (ns)
     - Latest (ns)
   * - SRAM clock pins
     - 16
     - 2.166
     - 2.042 (``u_outbuf0``)
     - 2.396
   * - Ungated registers (group tap)
     - 481
     - 2.471
     - 2.363
     - 2.611 (``u_demapper.dm_busy``)
   * - Gated registers under the group tap
     - 1,058
     - 2.440
     - 2.154 (spare flop)
     - 2.527
   * - Realigner tap
     - 551
     - 2.438
     - 2.417
     - 2.510
   * - Output buffer tap
     - 420
     - 2.358
     - 2.262 (spare flop)
     - 2.406
   * - FFT tap
     - 935
     - 2.429
     - 2.337
     - 2.474
   * - Demapper tap
     - 637
     - 2.491
     - 2.176 (spare flop)
     - 2.536
   * - ``reg_clk``
     - 90
     - 0.655
     - 0.644
     - 0.663

Three things set the 0.569 ns. The demapper's tap ran 0.05 to 0.13 ns behind
the others, and ``dm_busy`` on the group tap, at the far end of its leaf,
was the latest pin. The SRAM clock pins led their registers by up to
0.34 ns, which puts the earliest SRAM 0.57 ns before the latest register.
And far spare flops, which the clock stage hangs near the root of a gate's
tree, saw the edge up to 0.35 ns before their neighbours.

Hold cells, release 1.2 (fast corner, sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Endpoints
     - Worst hold (ns)
   * - SRAM inputs
     - 992
     - 548
     - +0.092
   * - Scan shift
     - 473
     - 292
     - +0.119
   * - Register port
     - 25
     - 24
     - +0.150
   * - Output ports
     - 215
     - 74
     - +0.228
   * - Other functional paths
     - 60
     - 62
     - +0.129
   * - Reset and recovery, clock gate enables
     - 0
     - 0
     -
   * - Total
     - 1,765
     -
     -

Every stage repaired hold to 0.1 ns above the constraints' 0.05 ns
uncertainty. The ECO stage of the flow re-padded every endpoint that had
dropped under 0.1 ns after routing: in the first build of the present RTL
it added 900 cells for 7 endpoints below 0.084 ns. Sign-off reads the SRAM
inputs up to 35 ps below the flow (:doc:`eco_stage`), but every other class
above it: their worst endpoints stand 0.02 to 0.13 ns over the margin. The
scan shift cells follow from the same margin, since a shift path is a flop's
output straight into its neighbour's SCD and its clock-to-output alone
(about 0.12 ns at the fast corner) barely covered 0.15 ns. The SRAM lead is
no cause of hold cells: an early SRAM clock makes the input hold easier, not
harder, as the clocking plan says.

Fixes
-----

- Spare flops (``flow/cts.tcl``, spare flops on time). Each spare more than
  0.1 ns before the mean of the ``clk`` registers gets ``sg13g2_buf_2`` at its
  clock pin until it is within 0.1 ns. A fix that takes the spare is then
  timed like its neighbours.
- Hold margins (``flow/load.tcl``, ``repair_hold``). The repair margin is
  0.05 ns, and the SRAM clock pins carry 0.05 ns more hold uncertainty while
  the repair runs, so the SRAM inputs keep the 0.1 ns margin that sign-off
  needs there.
- SRAM lead (``sram_clock_lead_max``). An SRAM joins a net that leads its
  interface registers by 0.1 to 0.3 ns instead of 0.35 ns. The read paths
  keep 0.63 ns or more at the slow corner in the first build (reads of
  ``u_inbuf1``), so the read did not need the larger lead.
- The tap plan needed no change of its own. The re-implementation places the
  demapper's gate and tree afresh, and its tap's mean is within 0.05 ns of
  the other taps'.

Runs
----

Each run is a full layout of the present RTL with ``make layout`` at 8
threads, judged by the clock report on the flow's own extraction and by the
hold cell report at the fast corner. clk-1 to clk-3 placed the pins by
region, clk-4 and clk-5 from the pin table (:doc:`pin_table`).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Skew (ns)
     - Earliest, latest (ns)
     - Hold cells
     - SRAM, scan, ports, other, register
   * - clk-1
     - present RTL, flow of release 1.2
     - 0.525
     - 2.011 (spare), 2.536
     - 1,612
     - 880, 432, 133, 136, 30
   * - clk-2
     - spares padded, hold margin 0.05 ns with 0.1 ns into the SRAMs
     - 0.504
     - 2.026 (SRAM), 2.530
     - 1,027
     - 828, 116, 37, 46, 0
   * - clk-3
     - SRAM lead at most 0.3 ns (6c5394f)
     - 0.388
     - 2.147 (SRAM), 2.535
     - 1,136
     - 924, 110, 74, 28, 0
   * - clk-4
     - pins from the table (f6a54a1)
     - 0.379
     - 2.006 (SRAM), 2.385
     - 1,070
     - 864, 81, 88, 36, 1
   * - clk-5
     - setup repaired to 0.5 ns (9bb13d3)
     - 0.393
     - 2.005 (SRAM), 2.398
     - 1,123
     - 885, 86, 106, 45, 1

The lower lead cost 96 SRAM input cells in clk-3, and bought 0.116 ns of
skew. In clk-4 the whole tree runs about 0.12 ns earlier, because the pins
now stand where release 1.2 has them and the placement around the taps
changed. clk-5 raised the setup repair target (:doc:`signoff_respin`), which
added 53 hold cells where upsized drivers made paths faster.

On sign-off's own parasitics the project's clock report reads the tree
later and the registers more spread than the flow's extraction does. For
the layout of signoff-9 (clk-5 with the trunk rings) it gave 2.065 to
2.569 ns, a skew of 0.504 ns. For the final layout, which also keeps logic
out of the trunk channel (b6ceca6), the release run release-5 gives:

::

   PASS clk insertion delay: 2.525 ns at most (limit 3.0) over 4098 clock pins, at u_hop_ctrl.write_data1[10]$_DFFE_PP_/CLK
   PASS clk skew: 0.452 ns (limit 0.6), 2.073 ns at u_out_buffer.u_outbuf1.u_macro/A_CLK to 2.525 ns at u_hop_ctrl.write_data1[10]$_DFFE_PP_/CLK
   CLASS clk SRAM clock pins                16 pins, mean 2.204, spread 0.186, earliest 2.073, latest 2.259
   CLASS clk clock_tap_gate_4, gated       639 pins, mean 2.410, spread 0.131
   CLASS clk clock_tap_group_0, ungated    481 pins, mean 2.424, spread 0.227, latest 2.525

and ``make hold-cells`` on its fast-corner parasitics counts 1,082 hold
cells: 888 on SRAM inputs, 77 on scan shift, 73 on output ports, 43 on other
paths and 1 on the register port. The skew of 0.452 ns leaves 88 ps to the
aim of 0.54 ns and 148 ps to the target, and the demapper's tap
(``clock_tap_gate_4``) is no longer the latest. Every sign-off figure of
that run is in :doc:`release` and :doc:`signoff_respin`.

Not done
--------

- The scan chains are still stitched by location across gated groups. With
  the lower margin only 86 scan cells remain, so a stitch by gate was not
  tried.
- The SRAM inputs stay the largest class. A larger lead would remove some of
  them, but only at the cost of the skew margin, so it was not tried.
- The padded spare flops are timed like their neighbours only at the slow
  corner by the flow's estimate. A fix that uses one must still time it.
