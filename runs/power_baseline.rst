Enable duty and clock power of release 1.0
==========================================

Release 1.0 clocks 2,491 flops and 12 of the 16 SRAM clock pins through the
four unit clock gates, and 1,496 flops and the other four SRAM clock pins
straight from the two ungated taps. Peak power in release-1 is 35.98 mW, and
release 1.1 must bring it to 30.0 mW or less with finer clock gates. Run
duty-1 records where the clock power of 1.0 goes and how often each gate is
open, so that the new gates can be judged against it.

Enable duty
-----------

``make enable-duty`` binds a probe into every instance of ``dfe_clock_gate``,
runs the testbench on the RTL with a dump of each gate's clock, reset,
``enable`` and ``scan_en``, and counts the rising edges of the gate's clock
at which ``enable`` is high and ``scan_en`` low. Both inputs are taken as they
stood before the edge, which is what the cell's latch holds. The duty is that
count over the rising ``clk`` edges of the window, so a gate behind another
gate counts only the edges that reach it. The flops and SRAM clock
pins behind each gate are traced in the synthesized netlist from the gate's
output through buffers up to the next gate.

- The peak window is sign-off's: ``burst_from_ns`` to ``burst_to_ns`` of the
  ``workload`` run, 156,660.569 to 172,073.941 ns, 1,894 clk edges.
- Low load is the ``size128`` run (128 points at 1.92 MS/s), which holds a
  single dwell. We take the whole run from the release of ``rst_n`` at
  95.947 ns to its end at 168,196.184 ns, 20,656 clk edges, so the register
  set-up before the hop and the drain after the last symbol are included.

.. list-table:: Clock gates of release 1.0 (duty-1)
   :header-rows: 1

   * - Gate
     - Flops
     - SRAM clock pins
     - Duty, peak window
     - Duty at 1.92 MS/s
   * - ``u_fft.u_clock_gate``
     - 923
     - 8
     - 0.853 (1,616 edges)
     - 0.073 (1,505 edges)
   * - ``u_out_buffer.u_clock_gate``
     - 409
     - 2
     - 0.447 (846)
     - 0.026 (530)
   * - ``u_demapper.u_clock_gate``
     - 612
     - 2
     - 0.163 (308)
     - 0.014 (297)
   * - ``u_realigner.u_clock_gate``
     - 547
     - 0
     - 0.143 (270)
     - 0.014 (284)
   * - ungated on ``clk``
     - 1,496
     - 4
     - 1
     - 1

The 90 flops on ``reg_clk`` are not gated. The figures were taken on commit
e0f87c2 and again on the RTL of release-1 (9c25473) with its synthesized
netlist, and both gave the table above. A bound counter that sampled
``enable`` at the edge inside the simulation gave the same counts for all
four gates.

Clock power by tap
------------------

``make clock-power`` walks the clock network of the final DEF from each clock
port through buffers and clock gates, and sums the power of each clock cell
from the sign-off run's ``power/instances.tsv``. A cell's power is its
internal, switching and leakage power. Its switching power is that of the net
it drives, with the wire and the input pins on it, so the switching power of
the clock nets is counted, register clock pins included. The internal power
of the register clock pins stays with the sequential cells. On release-1 the
rows add up to sign-off's clock power exactly:

::

   2 ungated taps: 333 tree buffers, 4.166 mW in them, 4.370 mW with the tap, padding buffers and gates
   4 gated taps: 618 tree buffers, 2.975 mW in them, 3.148 mW with the tap, padding buffers and gates
   clock network 7.826 mW in 1000 cells, sign-off's clock power 7.826 mW

.. list-table:: Clock power of release-1 by tap, typical corner, peak window
   :header-rows: 1

   * - Tap
     - Feeds
     - Clock pins
     - Buffers (tap, padding, tree)
     - Switching (mW)
     - Total (mW)
   * - ``clock_tap_group_0``
     - ungated
     - 751
     - 1, 5, 164
     - 1.096
     - 2.186
   * - ``clock_tap_group_1``
     - ungated
     - 749
     - 1, 5, 169
     - 1.140
     - 2.184
   * - ``clock_tap_gate_4``
     - ``u_fft.u_clock_gate``
     - 931
     - 1, 2, 241
     - 1.035
     - 2.048
   * - ``clock_tap_gate_3``
     - ``u_out_buffer.u_clock_gate``
     - 411
     - 1, 1, 89
     - 0.261
     - 0.498
   * - ``clock_tap_gate_5``
     - ``u_demapper.u_clock_gate``
     - 614
     - 1, 0, 146
     - 0.166
     - 0.343
   * - ``clock_tap_gate_2``
     - ``u_realigner.u_clock_gate``
     - 547
     - 1, 1, 142
     - 0.116
     - 0.258
   * - trunk above the taps
     -
     -
     - 7
     - 0.066
     - 0.192
   * - ``reg_clk`` tree
     -
     - 90
     - 18
     - 0.040
     - 0.117
   * - Total
     -
     - 4,093
     - 996 and 4 gates
     - 3.922
     - 7.826

The gated rows include the gate itself, which draws 2 to 5 uW. The clock
pins of each tap match the netlist's count of flops and SRAM pins behind its
gate, and those of the two ungated taps add up to the 1,496 flops and four
SRAM pins on ``clk``.

The 4.17 mW in 333 buffers that :doc:`clock_taps` gives for the ungated trees
of release-1 is matched: 4.166 mW in the 333 tree buffers below the padding
of the two ungated taps. The 3.09 mW in 636 buffers given there for the gated
trees also counts the 18 buffers of the ``reg_clk`` tree (0.117 mW). The four
gated trees alone draw 2.975 mW in 618 buffers, or 3.148 mW with their tap
buffers, padding buffers and gates.

Power by unit
-------------

Each cell of the instance table goes to the unit that its name starts with.
The table names no unit for 3.313 mW of combinational cells, which is
nearly all of them: cells named by synthesis (2.317 mW), repair buffers (0.641 mW), hold
buffers (0.239 mW) and smaller groups. The clock column is shared out, since
a tree serves many units. Each clock cell's power is split over the register
and SRAM clock pins below it, by their count. The four groups add up to
sign-off's figures for release-1 (15.69, 7.83, 3.31 and 9.14 mW).

.. list-table:: Power of release-1 by unit (mW), typical corner, peak window
   :header-rows: 1

   * - Unit
     - Sequential
     - Clock, shared
     - SRAM (estimate)
     - Total
   * - ``u_fft``
     - 5.601
     - 2.221
     - 8.100
     - 15.922
   * - ``u_hop_ctrl``
     - 1.882
     - 0.994
     - 0.073
     - 2.949
   * - ``u_in_buffer``
     - 1.052
     - 0.828
     - 0.815
     - 2.696
   * - ``u_regs``
     - 1.525
     - 0.743
     - 0
     - 2.268
   * - ``u_out_buffer``
     - 1.053
     - 0.526
     - 0.130
     - 1.709
   * - ``u_loops``
     - 1.102
     - 0.598
     - 0
     - 1.700
   * - ``u_demapper``
     - 0.718
     - 0.466
     - 0.026
     - 1.210
   * - ``u_realigner``
     - 0.798
     - 0.293
     - 0
     - 1.091
   * - ``u_nco``
     - 0.556
     - 0.323
     - 0
     - 0.879
   * - ``u_reg_bridge``
     - 0.454
     - 0.233
     - 0
     - 0.687
   * - ``u_framing``
     - 0.285
     - 0.201
     - 0
     - 0.486
   * - ``u_rotator``
     - 0.286
     - 0.186
     - 0
     - 0.472
   * - ``u_gain``
     - 0.217
     - 0.116
     - 0
     - 0.333
   * - ``u_sample_in``
     - 0.148
     - 0.089
     - 0
     - 0.237
   * - both reset synchronizers
     - 0.015
     - 0.008
     - 0
     - 0.023
   * - combinational, no unit
     -
     -
     -
     - 3.313
   * - Total
     - 15.692
     - 7.826
     - 9.144
     - 35.975

The SRAM figures rest on the macros' abstract power model, and the power run
counts fewer SRAM accesses than the workload makes, as the power note says
(Tobago-DFE power and supply at peak load, Power).

Not covered
-----------

- The duties come from the RTL without cell delays, so glitches on the
  enables are not seen.
- No power run exists for the ``size128`` run, so the low-load duties carry
  no power figure.
- The clock share of a unit assumes that every clock pin below a buffer costs
  the same, and wire length is not weighed.
- Combinational power can't be given by unit from the instance table.
- Power is at the typical corner only, as in sign-off's run.
