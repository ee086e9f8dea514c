Clock tree with many clock gates
================================

Release 1.1 puts a hundred or more fine clock gates into the RTL, some behind
the four unit gates and the rest on the ungated clocks. Until that RTL is
written, the runs below use a stand-in netlist: synthesis was asked to turn
register enables of four bits or more into ``sg13g2_slgcp_1`` gates, which
gave 82 gates over 464 register bits, 5 or 6 registers each. 52 of them stand
behind a unit gate (24 in ``u_fft``, 16 in ``u_demapper``, 12 in
``u_out_buffer``) and 30 on ``clk``. Synthesis ties their test enable low, so
the netlist was edited to put SCE on ``scan_en`` as the RTL will. The netlist
keeps its 4,077 registers and has 28,850 cells, against 29,882 in release-1,
since the gates take the place of enable multiplexers.

Every run on the stand-in starts from the same placement (worst setup slack
+0.717 ns at the slow corner), and every run used 4 threads. Figures at the clock stage are the stage's
own, from the placement estimate with the 5% derates. Figures of the routed
layout are from the clock report on the flow's extraction, without derates,
and from ``signoff run signoff/tobago_dfe.toml --only
slack,electrical,clocks -j 4``.

cg-1: the release flow on gated clocks
--------------------------------------

The clock stage of release 1.0 gives every gate on ``clk`` a tap of its own.
With 34 gates on ``clk`` the branch buffer drove 36 taps, four and a half
times the kit's fanout limit:

::

   clock_trunk_buffer_6/X                    8     36    -28 (VIOLATED)

The 30 taps of five or six registers each came out 0.4 ns earlier than the
large taps, and the padding stopped at its limit of 200 buffers with ten taps
not padded at all. The stage failed:

::

   Clock clk       4003 sinks, insertion 1.610 to 3.100 ns, skew 1.490 ns (targets 3.0 and 0.6)
   FAIL: clk misses its insertion or skew target

cg-2: gates placed by their registers, small gates in the taps
--------------------------------------------------------------

The clock stage now moves every gate to the centroid of the clock pins that
it drives, deepest gates first, and legalizes. A gate on ``clk`` with more
than 200 registers behind it keeps a tap of its own. The smaller gates are
ungated sinks and are split by location with the registers. This gave two
group taps of 675 sinks (17 and 13 of them gates) and four unit-gate taps.
The gates moved 31 um at the median. The unit gates moved 216 to 563 um,
since placement had drawn them towards the middle of all ``clk`` sinks.

The builder ran once, on all nets. It left every finer gate at the leaves of
its parent's tree, so their registers came 0.3 ns after the rest:

.. list-table:: Clock arrival by the gates above a register (cg-2, ns)
   :header-rows: 1

   * - Gates above
     - Registers
     - Earliest
     - Median
     - Latest
   * - none
     - 1,320
     - 2.054
     - 2.138
     - 2.187
   * - unit gate
     - 2,203
     - 2.057
     - 2.142
     - 2.184
   * - finer gate on ``clk``
     - 176
     - 2.385
     - 2.428
     - 2.522
   * - unit gate and finer gate
     - 288
     - 2.361
     - 2.460
     - 2.516

Skew reached 0.598 ns, just inside the target.

cg-3: trees built from the deepest gates up (kept)
--------------------------------------------------

The builder now runs once for each depth of gates, deepest first, then on the
taps and ``reg_clk``. Each run sees the trees behind the gates that it
reaches and hangs each gate higher by their time. The finer gates' clock pins
moved from about 2.08 ns to about 1.78 ns, and every class of register now
lands between 1.97 and 2.23 ns. Insertion fell by 0.29 ns and skew by
0.11 ns at the clock stage.

The layout then ran to the end. Global routing closed with no gcell edge over
capacity, detailed routing with no marker, and the ECO stage's checks passed.
On the final layout:

::

   PASS clk insertion delay: 2.175 ns at most (limit 3.0) over 4003 clock pins, at u_demapper.u_est1.dout[24]$_DFFE_PP_/CLK
   PASS clk skew: 0.514 ns (limit 0.6), 1.661 ns at u_fft.u_banks.u_bank1.u_macro/A_CLK to 2.175 ns at u_demapper.u_est1.dout[24]$_DFFE_PP_/CLK
   PASS clk trunk: 7 buffers to the branch (clock_trunk_6, 6 loads), which the edge reaches at 0.834 ns with a slew of 0.062 ns (limit 2.507)
   PASS trunk width: 0.00 of 1770.1 um in 0 pieces below the rule
   PASS  electrical   19 of 19 items passed, 84 s
   PASS  slack        39 of 39 items passed, 84 s
   PASS  clocks       16 of 16 items passed, 134 s

Every SRAM clock pin leads its interface registers by 0.140 to 0.334 ns.
Sign-off's worst clock slew is 129.7 ps at the typical corner (limit 150 ps),
at an ungated register, and its worst fanout is 8. Every gate drives exactly
one buffer of the tree.

The worst enable paths into the gates, from ``make gate-enables`` on the
final layout in ``func``:

.. list-table:: Gate enables of cg-3, setup at the slow corner in ``func``
   :header-rows: 1

   * - Slack (ns)
     - Launch (clock, ns)
     - Gate (clock, ns)
   * - +2.449
     - ``u_core_reset_sync.stage2`` (2.072)
     - ``u_out_buffer`` unit gate (1.048)
   * - +2.736
     - ``u_core_reset_sync.stage2`` (2.072)
     - ``u_demapper`` unit gate (1.030)
   * - +2.952
     - ``u_core_reset_sync.stage2`` (2.072)
     - ``u_fft`` unit gate (1.001)
   * - +3.076
     - ``u_core_reset_sync.stage2`` (2.072)
     - ``u_realigner`` unit gate (1.030)
   * - +4.987
     - ``u_hop_ctrl.u_state1.read_pending`` (2.033)
     - ``clockgate$_32`` (1.674)
   * - +4.993
     - ``u_hop_ctrl.u_state1.read_pending`` (2.033)
     - ``clockgate$_34`` (1.676)
   * - +5.024
     - ``u_hop_ctrl.u_state1.read_pending`` (2.033)
     - ``clockgate$_29`` (1.758)
   * - +5.058
     - ``u_hop_ctrl.u_state1.read_pending`` (2.033)
     - ``clockgate$_30`` (1.793)
   * - +5.060
     - ``u_hop_ctrl.u_state1.read_pending`` (2.033)
     - ``clockgate$_31`` (1.794)
   * - +5.734
     - ``u_hop_ctrl.u_state1.read_pending`` (2.033)
     - ``clockgate$_36`` (1.683)

The unit gates' enables lose about 1.0 ns to their early clock, as the budget
in :doc:`../doc/physical` foresees, and keep 2.4 ns or more. The worst hold
on a gate enable is +0.229 ns at the fast corner, from
``u_fft.u_banks.u_bank0.read_pending`` to ``clockgate$_59``. In ``shift`` the
worst setup is +3.169 ns, from ``rst_n`` to the ``u_out_buffer`` unit gate,
and hold is as in ``func``. On the release-1 layout the same report gives
+3.410 ns setup and +0.587 ns hold over its four gates.

cg-4: unit gates in the group taps (trial)
------------------------------------------

To see whether the unit gates still earn their own taps, the clock stage of
cg-3 was run once more with ``clock_gate_tap_sinks`` raised past every gate,
so that all gates joined the two location groups. The builder hung the unit
gates high in the group trees (their clocks at about 1.03 ns, as with their
own taps), but one group took three unit gates and 2,679 sinks, and the stage
failed:

::

   Clock clk       4003 sinks, insertion 1.810 to 2.369 ns, skew 0.560 ns (targets 3.0 and 0.6)
   Clock pin slew 0.268 ns at u_in_buffer.u_inbuf1.u_macro/A_CLK (limit 0.200), gate outputs 0.137 ns at most

The unit gates keep their own taps. A tap costs them one ``sg13g2_buf_16``
and the branch has room for eight.

cg-5: one-gate taps left out of the last pass (kept)
----------------------------------------------------

Sign-off's power check on cg-3 put the clock network at 11.055 mW, against
7.826 mW on release-1, and the whole block at 37.798 mW against 35.975 mW.
The trees below the taps held 522 ``sg13g2_buf_16`` against 88. Counting the
cells after each run of the builder showed where they came from:

::

   after the gates behind the unit gates   52 sg13g2_buf_8
   after the gates on clk                  89 buf_16, 80 buf_8, 74 buf_4, 436 buf_2
   after the taps and reg_clk             522 buf_16, 228 buf_8, 113 buf_4, 168 buf_2

The last run, given the four taps that each feed one unit gate, sized up the
trees behind those gates to bring them level with the group taps, which
their padding does anyway. The last run now takes the group taps and
``reg_clk`` alone.

Without that run's sizing, the SRAM clock pins joined nets driven by
``sg13g2_buf_2``, and the slew at ``u_demapper.u_est1.u_macro/A_CLK`` reached
0.39 ns. The net that an SRAM joins now gets an ``sg13g2_buf_16`` as its
driver if it had a smaller one. ``sg13g2_buf_8`` was tried first and left
0.213 ns at ``u_outbuf0``, over the stage's 0.2 ns.

The layout ran to the end, and the sign-off groups passed with power added
(``--only slack,electrical,clocks,power``). Clock power fell to 7.135 mW, the
block to 33.821 mW, and skew to 0.458 ns on the final layout. Sign-off's worst
setup slack fell to +0.146 ns, on the realigner's divider path again
(``sum0[4]`` to ``quotient[14]``). The worst clock slew is 103.5 ps at the
typical corner.

cg-6: the RTL's own gates
-------------------------

Main then brought the first part of release 1.1's RTL: 30 gates, of which
four are unit gates, 17 stand behind a unit gate, seven are on ``clk`` (one
in ``u_fft``, five in ``u_regs``, one in ``u_reg_bridge``) and two on
``reg_clk`` in the register bridge. Synthesis gave 28,999 cells and kept
every gate. The flow of cg-5 ran unchanged from synthesis to the end, and
the sign-off groups passed:

::

   PASS clk insertion delay: 2.436 ns at most (limit 3.0) over 4003 clock pins, at u_regs.st_wdata[1]$_DFF_PN0_/CLK
   PASS clk skew: 0.410 ns (limit 0.6), 2.027 ns at u_fft.u_banks.u_bank0.u_macro/A_CLK to 2.436 ns at u_regs.st_wdata[1]$_DFF_PN0_/CLK
   PASS reg_clk skew: 0.009 ns (limit 0.6), 0.648 ns at u_port_reset_sync.stage2$_DFF_PN0_/CLK to 0.657 ns at u_reg_bridge.reg_rdata[28]$_DFF_PN0_/CLK
   PASS  slack        39 of 39 items passed, 95 s
   PASS  electrical   19 of 19 items passed, 95 s
   PASS  clocks       16 of 16 items passed, 153 s
   figures: power_mw=31.982 period_ns=8.138 setup_slack_ns=0.64407 hold_slack_ns=0.078466

The gates moved 124 um at the median. The demapper's tap came out latest
(2.440 ns mean), since eight gates stand behind its unit gate, so the other
taps took 20 padding buffers, against 3 to 7 on the stand-in. Every SRAM
clock pin leads its interface registers by 0.161 to 0.305 ns, and the clock
slew is 109.8 ps at the typical corner. ``reg_clk`` now reaches its registers
at 0.66 ns, through its two gates. Every gate drives one to three tree
buffers and no register.

The scan shift simulation (``make scan-shift``) ran on the final netlist
with ``scan_en`` at 1, and every one of the 4,077 flops shifted its bit in
order through all eight chains, so every gate opens in shift.

The worst enable paths in ``func`` start at a port and at the core reset
synchronizer:

::

   Gate enables, setup at the slow corner, worst 10 paths into 30 gates:
       1.791 ns  from m_axis_tready    (clock port ns) to u_out_buffer.u_gate_output.u_cell (clock 1.782 ns)
       2.165 ns  from m_axis_tready    (clock port ns) to u_out_buffer.u_gate_skid.u_cell (clock 1.782 ns)
       2.741 ns  from u_core_reset_sync.stage2$_DFF_PN0_/Q (clock 2.473 ns) to u_demapper.u_clock_gate.u_cell (clock 1.045 ns)
       2.844 ns  from u_core_reset_sync.stage2$_DFF_PN0_/Q (clock 2.473 ns) to u_fft.u_gate_issue.u_cell (clock 1.936 ns)
       2.876 ns  from u_core_reset_sync.stage2$_DFF_PN0_/Q (clock 2.473 ns) to u_fft.u_clock_gate.u_cell (clock 1.303 ns)
   Gate enables, hold at the fast corner, worst 10 paths into 30 gates:
       0.372 ns  from m_axis_tready    (clock port ns) to u_out_buffer.u_gate_output.u_cell (clock 1.782 ns)
       0.405 ns  from m_axis_tready    (clock port ns) to u_out_buffer.u_gate_skid.u_cell (clock 1.782 ns)
       0.437 ns  from u_demapper.u_gold.phase[0]$_DFFE_PN0P_/Q (clock 2.489 ns) to u_demapper.u_gold.u_gate_product.u_cell (clock 2.017 ns)

``m_axis_tready`` reaches the output gates straight from the port with its
4.1 ns budget, and the gates' early clock leaves it 1.79 ns. In ``shift`` the
worst setup is +3.297 ns and the worst hold +0.372 ns.

The ECO stage added 951 hold cells, against 708 on release-1 and 662 on
cg-5. The extra cells are spread over every unit, with the most at the
output buffer's registers (47 against 19) and the input buffers' SRAMs (34
against 16). On the routed wires before the stage, 32 endpoints lay under
the 0.1 ns hold margin at the fast corner, against 14 on release-1 (10 in the
FFT, 8 in the hop controller, 4 each in the input buffers and the
realigner), and none at the slow corner in either. Why the repair needs
some 30 cells for each such endpoint was not traced.

cg-7 to cg-13: spare flops
--------------------------

Main then added 95 spare cells on a grid of 130 x 110 um, each with an
``sg13g2_dfrbpq_1`` whose clock pin the spare stage puts on the gated clock of
the nearest fine gate of ``clk`` (``u_*.u_gate_*.u_cell``). Every run below
starts from the same placement, with those 95 flops, and went to the end
unless said otherwise.

- cg-7: the flow of cg-6 as it was. The spares counted in the centroid of
  their gates and pulled them away from their registers, by 280 um in the
  case of ``u_regs.u_gate_symbols_dropped`` (16 registers and 13 spares).
  Everything passed.
- cg-8: spares left out of the centroid, but kept on their gates' nets. The
  clock stage failed: the builder hung ``u_regs.u_gate_symbols_stored`` on a
  long wire to make up for its far spares, with a slew of 0.209 ns at its
  clock pin (limit 0.2).
- cg-9 and cg-10: all spares taken off before the gates are placed and put
  back on the nearest leaf net behind a fine gate once the trees are built,
  by the leaf's driver (cg-9) or its nearest pin (cg-10). The front end has
  no fine gate yet, so spares there hung on wires of up to 877 um, and
  sign-off's clock slew reached 149 ps at the typical corner on cg-10, 1 ps
  under the limit.
- cg-11: as cg-10, with the driver of a net that took a far spare raised to
  ``sg13g2_buf_8``. Sign-off's ``clocks`` check failed with 161 ps at
  ``spare_5_9_dfrbpq_0``, since the wire itself is slow. A trial with an
  ``sg13g2_buf_2`` beside each far spare made the spares the latest sinks and
  failed the clock stage on a skew of 0.655 ns.
- cg-12 (kept): spares off before the gates are placed. The 35 spares within
  100 um of a register behind a fine gate join the nearest gated leaf net
  after the trees are built (85 um at most). The other 60 go back on their
  own gates' nets before the trees are built, and the builder runs branches
  out to them.
- cg-13: as cg-12, but the far spares joined the nearest leaf net of ``clk``,
  gated or not, after the trees (251 um at most). The clock stage gave the
  lowest skew of all (0.433 ns), but global routing left three gcell edges a
  track over capacity, one at the hop controller's channel on an ungated
  leaf net, and the flow stopped.

.. list-table:: Spare flops on the final layout
   :header-rows: 1

   * - Figure
     - cg-7
     - cg-9
     - cg-10
     - cg-11
     - cg-12
   * - clk insertion, skew (ns)
     - 2.491, 0.518
     - 2.429, 0.473
     - 2.436, 0.476
     - 2.428, 0.469
     - 2.496, 0.490
   * - Worst clock slew by sign-off, typical (ps)
     - 74.7
     - 136.3
     - 149.0
     - 161.2 (fails)
     - 86.1
   * - Setup, hold slack by sign-off (ns)
     - +0.718, +0.089
     - +0.190, +0.099
     - +0.108, +0.082
     - +0.243, +0.058
     - +0.063, +0.072
   * - Clock power, block power (mW)
     - 6.850, 32.196
     - 6.526, 31.793
     - 6.527, 31.806
     - 6.534, 31.807
     - 6.924, 32.208
   * - Hold cells added by the ECO stage
     - 930
     - 909
     - 877
     - 900
     - 483
   * - Standard-cell area (mm2)
     - 0.587
     - 0.579
     - 0.581
     - 
     - 0.580

cg-12 keeps every gate among its own registers and every spare on a short
wire or on a branch that the builder drew. Its price is on the gates with
far spares. Its worst setup path, +0.063 ns inside the realigner, launches
from a register behind ``u_realigner.u_gate_context``. That gate clocks 23
registers and 21 spares, the most of any gate, so its tree spreads across the
front end and delivers the edge at 2.51 ns. The path is captured at 2.17 ns by
a register directly behind the unit gate:

::

   0.29    1.93 ^ u_realigner.u_gate_context.u_cell/GCLK (sg13g2_slgcp_1)
   0.20    2.51 ^ clkbuf_leaf_7__00623_/X (sg13g2_buf_8)
   0.00    2.51 ^ u_realigner.ctx[14]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
   0.13   10.31 ^ clkbuf_leaf_112__00639_/X (sg13g2_buf_2)
   0.16   10.22   clock reconvergence pessimism
           0.16   slack (MET)

The front end's own gates will give most far spares a fine gate nearby. The
setup slacks of cg-7 to cg-12 spread from +0.06 to +0.72 ns on paths inside
the realigner and the FFT, so the choice among them rests on structure and
not on that figure.

The worst gate enables of cg-12 in ``func`` are +1.865 ns setup, from
``m_axis_tready`` to ``u_out_buffer.u_gate_output``, and +0.342 ns hold on
the same path. In ``shift`` they are +3.733 and +0.342 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - cg-1
     - cg-2
     - cg-3
     - cg-4
     - cg-5
     - cg-6
   * - Netlist, clock gates
     - RTL 1.0, 4
     - stand-in, 86
     - stand-in, 86
     - stand-in, 86
     - stand-in, 86
     - stand-in, 86
     - RTL, 30
   * - Taps (groups, gates)
     - 6 (2, 4)
     - 36 (2, 34)
     - 6 (2, 4)
     - 6 (2, 4)
     - 2 (2, 0)
     - 6 (2, 4)
     - 6 (2, 4)
   * - clk insertion, skew at the clock stage (ns)
     - 
     - 3.100, 1.490
     - 2.505, 0.598
     - 2.216, 0.485
     - 2.369, 0.560
     - 2.252, 0.498
     - 2.542, 0.443
   * - clk insertion, skew on the final layout (ns)
     - 2.359, 0.467
     - 
     - 
     - 2.175, 0.514
     - 
     - 2.173, 0.458
     - 2.436, 0.410
   * - Padding buffers, tree buffers below the taps
     - 14, 969
     - 
     - 
     - 3, 1,031
     - 
     - 7, 1,022
     - 20, 1,074
   * - Hold cells added by the clock stage, global routing, ECO
     - 658, 63, 708
     - 933, -, -
     - 911, -, -
     - 675, 49, 689
     - 708, -, -
     - 793, 60, 662
     - 605, 163, 951
   * - Worst gate-enable setup, hold in ``func`` (ns)
     - +3.410, +0.587
     - 
     - 
     - +2.449, +0.229
     - 
     - +2.489, +0.265
     - +1.791, +0.372
   * - Setup, hold slack by sign-off (ns)
     - +0.663, +0.070
     - 
     - 
     - +0.232, +0.087
     - 
     - +0.146, +0.078
     - +0.644, +0.078
   * - Clock power, block power by sign-off (mW)
     - 7.826, 35.975
     - 
     - 
     - 11.055, 37.798
     - 
     - 7.135, 33.821
     - 6.690, 31.982

Clock power is sign-off's, over the workload's busiest window, summed over
the trunk, tap, padding and tree buffers and the gates from its
``power/instances.tsv``. On cg-6 ``make clock-power`` gives the same
6.690 mW from sign-off's own split. The gate-enable slacks come from ``make
gate-enables`` on each final layout, which for release-1 was run on its kept
database.

Sign-off's setup slack on the stand-in runs falls to +0.146 ns on a path
inside the realigner's divider, whose launching register sees the edge
0.17 ns after the capturing one. Both lie behind the realigner gate. With the
RTL's gates (cg-6) the worst path is an SRAM read in the output buffer at
+0.644 ns, near release-1's +0.663 ns on a read of an input buffer, so the
divider path belongs to the stand-in's netlist.

Checks seen to fail
-------------------

Each new check of the flow was seen to fail once on a bad input:

- The placement stage's test-enable check, on the stand-in before its edit:
  ``FAIL: 82 clock gates take their test enable from elsewhere than scan_en,
  such as clockgate$_1``.
- The clock stage's slew check, in cg-4 (0.268 ns) and with
  ``sg13g2_buf_8`` on the SRAM clock nets (0.213 ns).
- The clock stage's tap count, with ``clock_gate_tap_sinks`` at 0 on the
  placement of cg-6: ``13 taps, over the fanout limit of 8 at the branch``.
  Large gates past the limit now join the groups, and the error stays as a
  guard.
- ``scripts/gate_enables.tcl`` without a final database: ``FAIL gate
  enables: no file at ...``, exit 1.

Not covered
-----------

- The RTL's front-end gates are not on main yet, so 30 of the hundred or
  more gates have been through the flow, and 60 of the 95 spare flops find
  no fine gate within 100 um. A gate on ``clk`` with more than
  200 registers gets its own tap. Past six such gates the smallest join the
  location groups, so that the branch keeps to its fanout limit. That case
  was run once, with every gate of cg-6 on ``clk`` taken as large: eight taps
  came out, and the stage failed on a slew of 0.236 ns at the clock pin of
  ``u_fft.u_gate_context``, which its tap buffer reached over a long wire.
- The order of the taps in their row moves the result. Ordering the gate
  taps by size, with the same taps, gave a skew of 0.504 ns at the clock
  stage of cg-6 against 0.443 ns.
- The clock report on the placed database of cg-3 read a skew of 0.636 ns,
  where the stage's own figure was 0.485 ns. The two sessions estimate one
  leaf net of the demapper (``clknet_leaf_0__00618_``) at 0.244 and 0.180 pF.
  On the routed layout the report reads 0.514 ns.
- The extra hold cells of cg-6's ECO stage were counted by unit and by
  endpoint under the margin only.
- The setup slack moves by up to 0.65 ns between runs that change only the
  clock stage, on long paths inside the realigner and the FFT whose
  registers sit behind different gates of one unit. No run was repeated
  with another placement seed.
- No run was taken through the whole sign-off. DRC, LVS, IR drop and the
  bench on the final netlist were not run on any of these layouts, and the
  scan shift simulation only on cg-6.
- The placement check on gates whose SCE is not ``scan_en`` was seen to fail
  on the stand-in netlist before its edit (82 gates named), and to pass on
  the edited one and on cg-6.
