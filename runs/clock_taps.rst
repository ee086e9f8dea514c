Clock taps placed by where the registers are
============================================

At the end of the trunk the branch buffer drives one tap buffer
(``sg13g2_buf_16``) for each group of ungated registers and one for each
clock gate. The tree builder balances each tap's tree alone, so the clock
stage then pads the root of every early tap with ``sg13g2_buf_8`` until its
mean arrival is within 50 ps of the latest tap.

Cause
-----

Up to ``signoff-3`` the ungated registers went to four taps by the quadrant
of the core they stand in. The registers are not spread that way. The
north-east quadrant held one register, and two more quadrants held about
160 each against 1,171 in the south-west:

::

   Tap clock_tap_south_west         1171 sinks, mean arrival 1.785 ns, 2.174 ns after padding
   Tap clock_tap_south_east          154 sinks, mean arrival 1.473 ns, 2.137 ns after padding
   Tap clock_tap_north_west          170 sinks, mean arrival 1.525 ns, 2.174 ns after padding
   Tap clock_tap_north_east            1 sinks, mean arrival 1.178 ns, 2.113 ns after padding

The small trees were shallow, so the stage padded them by up to 0.94 ns.
The layout of ``signoff-3`` holds 26 padding buffers (``clock_pad_0`` to
``clock_pad_25``): 9 on the north-east tap, 6 each on the north-west and
south-east taps, 3 on the south-west tap and one on each of two gated taps.

Fix
---

The clock stage now splits the ungated registers by location. It cuts the
set at a quantile of the longer side of its bounding box, in proportion to
the groups that each side gets, and repeats on each side until there are
``round(N / clock_tap_sinks)`` groups. With ``clock_tap_sinks`` at 600 the
1,496 ungated registers form two groups, and each clock gate keeps its own
tap as before:

::

   Tap clock_tap_group_0         748 registers about (379, 461) um
   Tap clock_tap_group_1         748 registers about (914, 266) um
   Tap clock_tap_group_0             748 sinks, mean arrival 1.726 ns, 2.103 ns after padding
   Tap clock_tap_group_1             748 sinks, mean arrival 1.620 ns, 2.066 ns after padding
   Tap clock_tap_gate_3              409 sinks, mean arrival 1.943 ns, 2.095 ns after padding

The two groups of 748 get trees of 3 or 4 levels, against 4 to 6 behind the
gates (409 to 923 registers), which also have the gate in front of them. The
ungated taps therefore still get some padding, but no tap is padded for
registers that are not there. The SRAM clock pins join the trees as before,
0.13 to 0.31 ns ahead of their interface registers by the clock stage's
estimate.

Results
-------

Clock power is sign-off's, over the workload's busiest window, on the
layouts of ``signoff-3`` (commit c6b636e) and clock-8 (commit 19ef927,
``signoff run ... --only routing,lvs,drc,antenna,parasitics,power,slack,clocks,electrical``,
see :doc:`clock_trunk`). The clock-8 layout also carries the drawn trunk, and
the split by instance below comes from sign-off's ``power/instances.tsv``.
The layout of clock-6, with the same taps, gave 7.434 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - clock-8
   * - Taps (ungated, gated)
     - 8 (4, 4)
     - 6 (2, 4)
   * - Padding buffers
     - 26
     - 8
   * - Tree wire of the ungated taps, estimated by the tree builder (um)
     - 43,276
     - 42,240
   * - Power of the padding buffers (mW)
     - 0.418
     - 0.162
   * - Power of the tap buffers (mW)
     - 0.168
     - 0.131
   * - Power of the trunk buffers (mW)
     - 0.200
     - 0.192
   * - Power of the tree buffers below the taps (mW)
     - 6.713
     - 6.933
   * - Clock power (mW)
     - 7.511
     - 7.432
   * - Total power (mW)
     - 35.710
     - 35.623
   * - clk insertion, skew (ns)
     - 2.317, 0.481
     - 2.198, 0.425
   * - Setup slack, func, slow (ns)
     - +0.446
     - +0.523
   * - Hold slack, worst (ns)
     - +0.057
     - +0.068

The padding and tap buffers draw 0.29 mW less. The tree buffers below all
taps draw 0.22 mW more. Tracing each tree buffer back to its tap shows that
the gated trees are unchanged within 0.06 mW, while the two trees of 748
ungated registers draw 3.98 mW in 323 buffers, against 3.70 mW in 353
buffers for the four quadrant trees, although the builder's wire for them
fell by 2%. Clock power falls by 0.08 mW (1%). Insertion and skew are from the project's
clock report on sign-off's slow parasitics, without derates.

On the final layout
-------------------

The final layout (signoff-4 on commit ba93938, and release-1) also has
``u_state1`` turned north and 280 um east (:doc:`hop_channel`) and the ECO
stage. Its taps are the same six, with 14 padding buffers, and its clock
power is higher than that of signoff-3:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - clock-8
     - release-1
   * - Padding buffers
     - 26
     - 8
     - 14
   * - Power of the padding buffers (mW)
     - 0.418
     - 0.162
     - 0.234
   * - Power of the tap buffers (mW)
     - 0.168
     - 0.131
     - 0.128
   * - Power of the trunk buffers (mW)
     - 0.200
     - 0.192
     - 0.192
   * - Power of the tree buffers below the taps (mW)
     - 6.713
     - 6.933
     - 7.258
   * - Clock power (mW)
     - 7.511
     - 7.432
     - 7.826
   * - clk insertion, skew (ns)
     - 2.317, 0.481
     - 2.198, 0.425
     - 2.359, 0.467

The taps by location save 0.08 mW on the floorplan of signoff-3, but the
final layout's tree buffers draw 0.33 mW more than clock-8's, and clock power
ends 0.32 mW (4%) above signoff-3. Traced back to their taps, the two
ungated trees draw 4.17 mW in 333 buffers against 3.98 mW in 323 on clock-8,
and the gated trees 3.09 mW in 636 buffers against 2.95 mW in 608. Every tree
grew by 3 to 6%, and no single tree accounts for the rise. Signal wire grew by
1.3% with the new floorplan, and how its placement spreads each tree's
registers was not measured.

Not covered
-----------

- Groups of about 500 (clock-7, three ungated taps) were tried once and
  dropped. The three smaller trees came out earlier and took 22 padding
  buffers, and the flow read the crossings' max-delay paths 0.2 ns worse.
  No other group size was run.
- Clock power comes from sign-off's workload window, with activity from a
  run without cell delays, so glitches are not counted.
