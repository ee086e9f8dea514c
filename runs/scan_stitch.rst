Scan chains stitched after the clock tree
=========================================

Release 1.4 put 391 hold cells on scan shift paths, against 77 in release
1.3 (modes-8, signoff-11). The chains were stitched by location after global
placement, and with 362 more flops behind gates a chain crossed between gated
trees often. A shift path that launches on one branch and captures on another
that sees the edge later needs a hold cell at the fast corner in the shift
mode. The aim for release 1.5 is release 1.3's 77 or fewer.

Change
------

The stitch stage now runs after the clock stage (place, spares,
detail_place, cts, scan_stitch, global_route) and writes
``8_1_scan_stitch``. It traces each flop's clock pin up to its port, keeps
the flops below each net of the tree together, from the tap through the
gates to the leaf net, and takes the groups nearest first, before it cuts
the order into the same eight chains. Hold repair for the shift mode in the
global-route and ECO stages then gives the chains their hold cells. The
stage legalizes only the 16 cells that it adds (a buffer at each
``scan_in`` and the AND before each ``scan_out`` buffer) and fails if any
other cell moves. ``make views`` traces the chains on the final database
into ``tobago_dfe_scan_chains.txt`` and fails on any difference from the
stage's list (Scan in :doc:`../doc/physical`).

Run scan-1
----------

Run scan-1 is ``make layout views`` at eight layout threads on commit
f5a9c62, then ``make hold-cells``, ``make scan-shift``, ``make
final-floorplan``, ``make clock-report`` and sign-off's ``slack``,
``clocks`` and ``electrical`` checks (``signoff run --only
slack,clocks,electrical``). No ``make signoff`` was run, so ``make
hold-cells`` and the clock report read the flow's own extraction
(``build/pnr/final_fast.spef`` and ``final_slow.spef``). On the fast
extraction of the sign-off checks the hold cell counts are the same.

The stitch stage's log::

   Chain 0 on clk: 570 flops, ..., neighbours on one leaf net 471, behind one gate 92, on one tap 6, apart 0
   Chain 7 on reg_clk: 90 flops, ..., neighbours on one leaf net 71, behind one gate 12, on one tap 0, apart 6
   Neighbours on one leaf net 3306, behind one first gate 654, on one tap 99, apart below the port 10
   Scan port cells 16 legalized, no other cell moved

.. list-table:: Hold cells by class at the fast corner (make hold-cells)
   :header-rows: 1

   * - Class
     - Release 1.3 (release-5)
     - Release 1.4 (modes-8)
     - scan-1
   * - SRAM inputs
     - 888
     - 981
     - 957
   * - Scan shift
     - 77
     - 391
     - 3
   * - Output ports
     - 73
     - 71
     - 5
   * - Register port
     - 1
     - 1
     - 1
   * - Other functional paths
     - 43
     - 84
     - 41
   * - Reset, recovery and gate enables
     - 0
     - 0
     - 0
   * - Total
     - 1,082
     - 1,528
     - 1,007

The clock stage now repairs hold before any chain exists, so its count
holds functional cells alone. The stages after it add few.

.. list-table:: Hold cells after each stage
   :header-rows: 1

   * - Stage
     - Release 1.4's flow (0037a8c, rebuilt)
     - scan-1
   * - Clock tree
     - 907
     - 929
   * - Global and detailed route
     - 1,261
     - 947
   * - ECO
     - 1,528
     - 1,007

Two of the three scan cells stand between ``scan_in[0]`` and the first
flop of chain 0, and one between ``u_hop_ctrl.write_data0[56]`` and
``u_loops.freq[19]``, neighbours under different gates. The output ports
fell too. At the
fast corner the 64 ``m_axis_tdata`` registers now see the edge 0.012 ns
after the mean of the ``clk`` registers, against 0.004 ns before it in
modes-8, because the tree is built on a placement without scan wires, and
most of those paths then clear the hold margin without a cell. The other
classes were not traced path by path.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Release 1.4
     - scan-1
   * - Setup slack, slow (sign-off's ``slack``)
     - +0.667 ns (signoff-11)
     - +0.588 ns
   * - Hold slack, fast, both modes (sign-off's ``slack``)
     - +0.071 ns (signoff-11)
     - +0.105 ns
   * - ``clk`` skew (sign-off's ``clocks``)
     - 0.351 ns (release-6)
     - 0.291 ns
   * - ``clk`` insertion and skew, project's clock report on the flow's extraction
     - -
     - 2.546 ns and 0.385 ns
   * - Global route overflow
     - 0 edges
     - 0 edges

Setup is 0.079 ns lower, within the record's tolerance of 0.163 ns. The
worst path is ``u_out_buffer.u_outbuf0.u_macro/A_DOUT[7]`` to its output
register.

``make scan-shift`` passes: every chain is measured at its listed length
(570, 570, 570, 570, 569, 569, 569 and 90), all 4,077 flops hold the bit of
their place after 1,204 cycles, and 80 of 80 clock gates lie in front of
shifted flops. ``make final-floorplan`` passes with the chains traced on the
final DEF. The views' scan session passes its two self-tests and finds all
4,077 flops in the stitch stage's order.

The continuous flow now runs through the clock and stitch stages, which
take about 12 s and under 1 s here. ``make ci`` from an empty build folder,
with ``THREADS=4`` and the layout stages on eight threads, passes in 3 min
47 s, 122 s of it on the mutants. The early sign-off run on the stitched DEF
passes (lock, constrained, exceptions, sdc), the floorplan check follows all
eight chains on it, and the stitched netlist is proved equal to the RTL. The
time of CI before the change was not measured.

Not run
-------

- ``make signoff``, so DRC, LVS, power, IR, the gate-level bench and the
  record were not run on this layout.
- The committed views in ``views/`` were not written again. The abstract
  and timing models of scan-1 differ from release 1.4's (antenna figures of
  the pins and the timing arcs), and ``tobago_dfe_scan_chains.txt`` is new.
- The paths behind the drop in the SRAM and other functional classes.
