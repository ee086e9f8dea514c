Clock and hold-cell recovery of release 1.5
===========================================

Release 1.4 ended at an insertion of 2.814 ns, a skew of 0.533 ns and 1,528
hold cells (:doc:`clock_causes`). The runs below are whole layouts
(``make layout``, 8 threads) on the present RTL, each read with the flow's
final extraction, which from clk15-1 on is taken as sign-off takes it. Two of
them were also read by sign-off's own slack check and extraction
(``make signoff-timing``): slack15-1 on clk15-8 and slack15-2 on clk15-17.
The low-load figures are sign-off's power check on the 1.92 MS/s run
(``make power-lowload``).

What changed, run by run
------------------------

- **clk15-1.** The flow extracts with the LEF's cut resistance and sign-off's
  capacitance scale, the clock stage pads no tap, and the group taps are
  sized by the registers behind their gates, which makes two. The clock stage
  failed its own skew check at 0.736 ns on placement estimates. That check
  now judges insertion alone, since the taps are balanced later.
- **clk15-2.** With no pads at all, the tap means on the flow's extraction
  spread from 2.083 ns (second group) to 2.572 ns (demapper). The latest
  taps are the unit taps whose registers pass two gates, not the group.
- **clk15-3.** Four trunk buffers at 700 um bring the branch from 0.87 to
  0.59 ns. The global-route stage balances the taps and the ECO stage trims
  them on the extracted wires. Insertion 2.474 ns and skew 0.440 ns, but
  1,819 hold cells: the clock stage's hold repair had padded paths between
  taps that still stood 0.5 ns apart (917 cells there), and the ECO stage
  added 675 on sign-off-like parasitics.
- **clk15-4.** No hold repair in the clock stage: 1,765 cells.
- **clk15-5.** Hold repair takes delay cells only, and the SRAM clock pins
  lose their extra 0.05 ns of hold uncertainty: 1,067 cells, of which 866 at
  SRAM inputs and 177 on scan shift paths.
- **clk15-6.** A lead window of 0.05 to 0.22 ns for the SRAMs (0.03 to 0.15
  first, where ``u_bank0`` found no net) overflowed the global routes by one
  track in the 20 um strip east of ``u_est1``.
- **clk15-7.** A region adjustment that was meant to give that strip more
  Metal2 took capacity away instead (17 edges over), since the command only
  cuts capacity. Taken back.
- **clk15-8** equals clk15-5. slack15-1 read it with sign-off's parasitics:
  insertion 2.440 ns, skew 0.414 ns, setup +0.623 ns, hold +0.066 ns, and
  1,067 hold cells on sign-off's fast extraction. At 1.92 MS/s it drew
  4.448 mW (lowload-7), 0.19 mW over release 1.4: the two group trees ran
  across the core twice.
- **clk15-9.** Fine gates hung on a net of their own at the parent gate's
  output: the taps' means came 0.25 ns earlier, but registers behind two
  gates and behind one were no longer balanced, and the skew reached
  0.880 ns. Taken back. clk15-10 rebuilt clk15-8 byte for byte after that.
- **clk15-11.** The ungated registers on a tap of their own: the clock stage
  stopped, since ``u_hop_ctrl.u_state0`` found no net in its lead window on
  taps that are not yet balanced. Taken back.
- **clk15-12.** One group tap again, with no pads on placement estimates:
  insertion 2.370 ns, skew 0.441 ns, 4.085 mW at 1.92 MS/s (lowload-8).
- **clk15-13.** The chains are stitched after the tree (run scan-1 in
  :doc:`scan_stitch`). Global placement no longer sees the chains, so the
  placement changed. 872 hold cells, 2 of them on scan paths, insertion
  2.463 ns and skew 0.370 ns, 4.286 mW (lowload-9) with 14 pads: the global
  routes read the demapper's tap 0.17 ns later than the others, and the
  routed wires did not.
- **clk15-14 to clk15-16.** A looser balance on global routes (0.1 ns), a
  lead window of 0.08 to 0.22 ns (the clock stage stopped at
  ``u_state1``), and the smallest lead first with the looser balance gave
  skews of 0.446 and 0.459 ns. Only the smallest lead first was kept.
- **clk15-17.** The estimates take each cut at the LEF's resistance. Every
  tap's mean on global routes then lies within 41 ps of the routed wires
  (0.08 to 0.16 ns before), and the ECO stage adds three pads. clk15-18, after
  a change that kept the flow's meaning, gave the same DEF byte for byte.

- **clk15-19.** With ``rst_n``'s port buffer at its pin (run rstn-1 in
  :doc:`rst_n_buffer`) the placement moved, and the builder started the
  demapper's tree with two ``sg13g2_buf_4`` behind the gate's weak output,
  one of them driving 500 um of wire (0.326 ns in that cell alone). The
  demapper's tap came 0.25 ns late, the other taps took up to seven pads,
  and the insertion reached 2.658 ns.
- **clk15-20.** Every tree starts with an ``sg13g2_buf_16``
  (``clock_root_buffer``): insertion 2.470 ns and skew 0.302 ns on the flow's
  extraction, 868 hold cells, 12 pads, 4.133 mW at 1.92 MS/s (lowload-11).
  This is release 1.5's layout, and signoff-12 reads it with sign-off's
  parasitics (signoff-12, below).

The pads and figures below are those of clk15-17, read with sign-off's
parasitics. Those of the release layout follow in "The release layout".

Figures
-------

.. list-table:: Release 1.4 (release-6, causes-1) against clk15-17
   (slack15-2), slow corner without derates for the clock, sign-off's
   parasitics
   :header-rows: 1

   * - Figure
     - Release 1.4
     - clk15-17
   * - Branch arrival (ns)
     - 0.850
     - 0.574
   * - Insertion, latest pin (ns)
     - 2.814
     - 2.385
   * - Skew (ns)
     - 0.533
     - 0.290
   * - Earliest pin
     - ``u_outbuf0`` A_CLK, 2.281
     - ``u_state1`` A_CLK, 2.095
   * - Tap pads
     - 15
     - 11
   * - Hold cells (``make hold-cells``)
     - 1,528 (17,910 um2)
     - 885 (13,737 um2)
   * - SRAM inputs, scan shift, output ports, other
     - 981, 391, 71, 85
     - 768, 0, 64, 53
   * - Worst setup, worst hold at fast (ns)
     - +0.667, +0.071
     - +0.540, +0.056
   * - Power at 1.92 MS/s, sign-off (mW)
     - 4.261 (lowload-5)
     - 4.012 (lowload-10)

.. list-table:: Taps of clk15-17 (causes on slack15-2's parasitics, ns)
   :header-rows: 1

   * - Tap
     - Sinks
     - Mean
     - Latest
     - Tree buffers to a sink, mean
     - Pads
   * - group
     - 1,551
     - 2.234
     - 2.347
     - 6.1
     - 3
   * - realigner
     - 548
     - 2.196
     - 2.251
     - 8.0
     - 0
   * - output buffer
     - 421
     - 2.219
     - 2.262
     - 6.5
     - 3
   * - FFT
     - 944
     - 2.270
     - 2.320
     - 6.8
     - 4
   * - demapper
     - 634
     - 2.261
     - 2.385
     - 7.4
     - 1

Pads left
---------

Every pad is a ``sg13g2_buf_8``, or a ``sg13g2_buf_16`` where it drives a
tap's tree, at the tap's root beside the branch.

- **Group, 3 pads** (two on global routes, one in the ECO stage). Most of
  its registers pass one gate and six tree buffers from the tap, against the
  realigner's eight, so its tree is about 0.3 ns shorter.
- **Output buffer, 3 pads** (global routes). Its 421 registers lie in a
  region of 610 by 440 um at the north-east, so its tree is shallow.
- **FFT, 4 pads** (three on global routes, one in the ECO stage). Its 944
  registers lie close together about the core's middle, near the branch,
  and 770 of them pass one gate only.
- **Demapper, 1 pad** (ECO stage), which the routed wires read 41 ps
  later than the global routes against the group.
- **Realigner, none.** It is the latest tap by structure: a wire of 400 um
  to its gate at (755, 1009) and eight tree buffers.

A pad beside the branch toggles on every edge. The eleven draw 0.24 mW at
1.92 MS/s in lowload-10 (``scripts/clock_power.py``, which now counts the
ECO stage's pads as pads too), against 0.22 mW for the pads that release
1.4's count found.

The 95 spare flops still take 12 pads of their own in the clock stage, each
in front of one spare, which sees an edge only while its gate is open.

The release layout
------------------

clk15-20 is release 1.5's layout. ``make signoff SIGNOFF_FLAGS=--record``
rebuilt it from an empty ``build/`` (run signoff-12, equal to clk15-20's
final DEF and views) and read it with sign-off's own extraction; the clock
report and ``make hold-cells`` in that command read the same extraction.
Run causes-2 is ``make clock-causes`` on that layout with those parasitics,
the same script as causes-1 on release 1.4's layout.

.. list-table:: Release 1.4 (release-6, causes-1) against release 1.5
   (signoff-12, causes-2), slow corner, sign-off's parasitics
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Branch arrival (ns)
     - 0.850
     - 0.579
   * - Insertion, latest pin (ns), target 2.6
     - 2.814
     - 2.445, ``u_core_reset_sync.stage2`` (group tap)
   * - Skew (ns), target 0.45
     - 0.533
     - 0.289
   * - Earliest pin
     - ``u_outbuf0`` A_CLK, 2.281
     - ``u_state1`` A_CLK, 2.157
   * - Tap pads
     - 15
     - 12
   * - Hold cells (``make hold-cells``), bar 1,082
     - 1,528
     - 868
   * - SRAM inputs, scan shift, output ports, register port, other
     - 981, 391, 71, 1, 84
     - 787, 4, 1, 1, 75
   * - Worst setup, worst hold at fast (ns)
     - +0.667, +0.071
     - +0.613, +0.077
   * - Power at 1.92 MS/s, sign-off (mW)
     - 4.261 (lowload-5)
     - 4.133 (lowload-12)

.. list-table:: Taps of release 1.5 (causes-2, slow corner, ns; span in um)
   :header-rows: 1

   * - Tap
     - Sinks (SRAM pins)
     - Gates to a sink
     - Span x, y
     - Earliest
     - Mean
     - Latest
     - Pads
   * - group
     - 1,550 (4)
     - 0: 123, 1: 1,427
     - 72-1832, 48-1280
     - 2.157
     - 2.363
     - 2.445
     - 3
   * - realigner
     - 548
     - 1: 524, 2: 24
     - 426-1158, 395-1230
     - 2.303
     - 2.321
     - 2.344
     - 0
   * - output buffer
     - 421 (2)
     - 1: 107, 2: 314
     - 1346-1955, 731-1168
     - 2.277
     - 2.362
     - 2.413
     - 4
   * - FFT
     - 944 (8)
     - 1: 770, 2: 174
     - 583-1815, 365-1060
     - 2.193
     - 2.356
     - 2.394
     - 4
   * - demapper
     - 635 (2)
     - 1: 303, 2: 332
     - 910-2003, 70-864
     - 2.243
     - 2.332
     - 2.438
     - 1

The group tap's latest sink, ``u_core_reset_sync.stage2``, is an ungated
flop at (1535, 431), eight tree buffers from the tap, the last four of them
``sg13g2_buf_2`` and ``sg13g2_buf_4`` cells on a string of single loads
(0.73 ns of the 1.42 ns in buffers). The demapper's latest sink, 2 ps
earlier, is ``est_din[7]`` in the south-east corner, nine buffers from its
tap.

Pads left in release 1.5, each a ``sg13g2_buf_8``, or a ``sg13g2_buf_16``
where it drives the tap's tree, beside the branch at the tap's root:

- **Group, 3 pads** (two on global routes, one in the ECO stage), 0.31 ns.
  Most of its registers pass one gate and seven tree buffers, against the
  realigner's eight buffers behind a 400 um wire to its gate.
- **Output buffer, 4 pads** (three on global routes, one in the ECO stage),
  0.40 ns. Its 421 registers lie in 610 by 440 um at the north-east and its
  tree is six buffers deep on average.
- **FFT, 4 pads** (three on global routes, one in the ECO stage), 0.39 ns.
  Its registers lie together about the core's middle, near the branch, and
  770 of its 944 sinks pass one gate only.
- **Demapper, 1 pad** (global routes), 0.11 ns.
- **Realigner, none.** It is the latest tap by structure and sets the time
  that the others are padded to.

The pads balance taps whose trees are shallower than the realigner's. None
of them delays an early tap to meet a late one that was late by fault, as
the pads of release 1.4 did for the group tap. Their power is in
:doc:`../doc/power` (release 1.5): the twelve draw 0.22 mW at
1.92 MS/s (lowload-12).

.. list-table:: SRAM inputs before (release-6, causes-1) and after
   (signoff-12, causes-2): hold cells, clock lead over the mean of the
   interface registers at slow, worst read path's setup slack at slow, worst
   input hold slack at fast (ns). No memory's read paths need a lead in
   either layout.
   :header-rows: 1

   * - SRAM
     - Hold cells 1.4
     - Hold cells 1.5
     - Lead 1.4
     - Lead 1.5
     - Read slack 1.4
     - Read slack 1.5
     - Input hold 1.4
     - Input hold 1.5
   * - ``u_state0``
     - 151
     - 121
     - 0.199
     - 0.167
     - 2.240
     - 2.169
     - 0.231
     - 0.187
   * - ``u_state1``
     - 177
     - 144
     - 0.207
     - 0.204
     - 2.115
     - 2.128
     - 0.157
     - 0.096
   * - ``u_inbuf0``
     - 66
     - 33
     - 0.076
     - 0.153
     - 1.079
     - 1.087
     - 0.148
     - 0.105
   * - ``u_inbuf1``
     - 75
     - 56
     - 0.120
     - 0.159
     - 1.194
     - 1.177
     - 0.151
     - 0.094
   * - ``u_outbuf0``
     - 28
     - 23
     - 0.290
     - 0.079
     - 1.217
     - 1.014
     - 0.162
     - 0.119
   * - ``u_outbuf1``
     - 63
     - 52
     - 0.149
     - 0.084
     - 1.255
     - 1.133
     - 0.154
     - 0.108
   * - ``u_bank0``
     - 115
     - 90
     - 0.210
     - 0.172
     - 1.940
     - 1.786
     - 0.150
     - 0.103
   * - ``u_bank1``
     - 67
     - 54
     - 0.184
     - 0.139
     - 1.659
     - 1.648
     - 0.153
     - 0.119
   * - ``u_bank2``
     - 114
     - 108
     - 0.195
     - 0.137
     - 2.053
     - 1.945
     - 0.156
     - 0.128
   * - ``u_bank3``
     - 68
     - 47
     - 0.183
     - 0.133
     - 1.669
     - 1.653
     - 0.160
     - 0.118
   * - ``u_est0``
     - 17
     - 9
     - 0.125
     - 0.089
     - 2.310
     - 2.282
     - 0.175
     - 0.123
   * - ``u_est1``
     - 40
     - 50
     - 0.128
     - 0.094
     - 2.327
     - 2.299
     - 0.174
     - 0.145
   * - All twelve
     - 981
     - 787
     -
     -
     -
     -
     - 0.148
     - 0.094

Every memory keeps a lead between 0.079 and 0.204 ns, inside the plan's
window of 0.08 to 0.3 ns but for ``u_outbuf0`` (0.079, a picosecond short
on sign-off's parasitics, against the flow's extraction on which the clock
stage chose it), and the read paths keep 1.01 ns of slack or more. The
SRAM-input cells fall from 981 to 787, most at ``u_inbuf0`` (66 to 33),
``u_state0`` and ``u_state1`` (328 to 265) and the FFT banks (364 to 299),
because hold repair now takes delay cells, and the inputs end closer to
their limit (0.094 ns at the worst against 0.148). ``u_est1`` rises from 40
to 50: its lead fell from 0.128 to 0.094 ns. The input registers stay on
their own branches, as the plan gives, since on the SRAM's own branch each
input would need the memory's whole hold time of 0.34 to 0.40 ns in delay
cells.

The four scan-shift hold cells: one between the output buffer's and the
demapper's taps, two inside the group tap between different gates, and one
from ``scan_in[0]`` into the FFT's tap. None lies between two flops of one
gate.

What was not tried
------------------

A tap for the ungated registers alone needs the SRAM clock choice to run
after the taps are balanced, and was left after clk15-11. Hoisting the fine
gates would need a balance between the registers behind one gate and
behind two, which the builder does not give when each net is built alone.
