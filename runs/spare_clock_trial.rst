Re-clocking a spare flop on the routed layout
=============================================

Each spare flop hangs on the gated clock of a fine gate of ``clk``, so as
placed it loads only when that gate opens. A fix that uses one as a third
synchronizer stage or a status flag needs an edge every cycle, and release
1.5's flow had no step that moves its clock pin on the routed layout and
times it. ``make spare-clock-trial`` (``scripts/spare_clock_trial.tcl``) does
that step on the final database and writes only to
``build/spare_clock_trial``.

What the trial does
-------------------

- It takes one near spare that sits on a gated leaf net and one far spare,
  by the clock stage's rule (a register behind a fine gate of ``clk`` within
  100 um makes a spare near), the one with the most clock pads first and then
  the first name. The split comes out at 64 near and 31 far, as in the clock
  stage's log. A spare or a register may also be named.
- The target of each spare is the nearest ungated register of ``clk`` by pin
  distance (119 exist in this layout), unless one is named.
- It removes the ``clock_spare_pad_*`` buffers between the spare and its net
  and connects ``CLK`` to the target's leaf net if that net has fewer than 8
  loads. Otherwise it takes the leaf net of the same tap and gate with room
  whose nearest pin is closest to the spare.
- The incremental global route and the detailed router wire the touched nets
  again, with the trunk's rings in place as in the routing stages. No cell is
  placed again, and the pads leave their sites empty.
- It extracts as sign-off does before and after the change and reports, in
  each scene of the functional mode, the spare's late clock arrival against
  its register's and against the mean of its tap's registers, and its clock
  slew.

It fails on a router marker, an antenna or wiring fault, any cell other
than the pads that changed master, place or orientation, a missing spare or
register, and a clock pin of a touched net over 0.2 ns at the slow corner.
The self-test names a register that does not exist:

::

   PASS self-test: FAIL spare clock trial: no target register no_such_register

The target takes about 7 s at four threads, self-test included. We ran it
on the final layout of commit cfb8e26 (7e66d5e adds only a setup check to
the ECO stage, which that layout passes), at commit 4110bb8.

Runs
----

spare-clock-1 is the target as it stands. In this layout every padded spare
is a near spare on an upper net of its gate's tree, so the rule picks
unpadded spares. spare-clock-2 therefore names ``spare_4_9_dfrbpq_0``, the
near spare with two pads, in place of the near spare. spare-clock-3 names
``u_gain.gain[8]$_DFF_PN0_`` as the target of both spares. Its leaf net
holds 7 loads, so the second spare takes the other rule:

::

   Case near: 0 pads removed, spare_1_2_dfrbpq_0/CLK from clknet_leaf_0__00656_ to clknet_leaf_0__00657_ (the target's leaf net, 8 loads)
   Case far: 0 pads removed, spare_0_6_dfrbpq_0/CLK from clknet_leaf_0__00647_ to clknet_leaf_1__00657_ (nearest leaf net of the target's tree with room, 7 loads)

.. list-table:: Spares and their new clock nets
   :header-rows: 1

   * - Run
     - Spare
     - Register
     - Distance (um)
     - Pads removed
     - New net, routed length (um)
   * - spare-clock-1
     - ``spare_1_2_dfrbpq_0`` (near)
     - ``u_rotator.second_pass``
     - 292
     - 0
     - ``clknet_leaf_35_clock_tap_group_0``, 62 to 364
   * - spare-clock-1
     - ``spare_0_6_dfrbpq_0`` (far)
     - ``u_sample_in.s_axis_tready``
     - 162
     - 0
     - ``clknet_leaf_36_clock_tap_group_0``, 327 to 486
   * - spare-clock-2
     - ``spare_4_9_dfrbpq_0`` (near)
     - ``u_in_buffer.read_buffer_access``
     - 154
     - 2
     - ``clknet_leaf_51_clock_tap_group_0``, 186 to 302
   * - spare-clock-3
     - ``spare_1_2_dfrbpq_0`` (near)
     - ``u_gain.gain[8]``
     - 131
     - 0
     - ``clknet_leaf_0__00657_``, 60 to 195
   * - spare-clock-3
     - ``spare_0_6_dfrbpq_0`` (far)
     - ``u_gain.gain[8]``
     - 702
     - 0
     - ``clknet_leaf_1__00657_``, 89 to 844

Every run rerouted four nets, ended with no router marker, antenna or wiring
fault, and changed no cell but the two pads of spare-clock-2:

::

   Router markers 0, antenna faults 0, wiring faults 0
   Cells removed: 2 pads, other cells changed: 0

Clock figures
-------------

Arrivals are late arrivals with the constraints' 5% derate, in ns. "Before"
is the spare on its fine gate's tree as placed, compared with the same
register.

.. list-table:: Spare clock against its register and its tap (ns)
   :header-rows: 1

   * - Spare, run
     - Scene
     - To its register, before
     - To its register, after
     - To the tap mean, after
     - Slew, before
     - Slew, after
   * - ``spare_1_2``, spare-clock-1
     - slow
     - -0.020
     - +0.005
     - +0.122
     - 0.037
     - 0.122
   * - ``spare_1_2``, spare-clock-1
     - fast
     - +0.013
     - +0.004
     - +0.030
     - 0.016
     - 0.049
   * - ``spare_0_6``, spare-clock-1
     - slow
     - -0.007
     - +0.001
     - +0.067
     - 0.037
     - 0.086
   * - ``spare_0_6``, spare-clock-1
     - fast
     - +0.015
     - +0.001
     - +0.009
     - 0.017
     - 0.038
   * - ``spare_4_9``, spare-clock-2
     - slow
     - -0.141
     - +0.001
     - +0.101
     - 0.034
     - 0.099
   * - ``spare_4_9``, spare-clock-2
     - fast
     - -0.037
     - +0.001
     - +0.028
     - 0.015
     - 0.039
   * - ``spare_0_6``, spare-clock-3
     - slow
     - -0.001
     - +0.040
     - +0.092
     - 0.037
     - 0.087
   * - ``spare_0_6``, spare-clock-3
     - fast
     - +0.001
     - +0.022
     - +0.040
     - 0.017
     - 0.045

On its register's own net a spare sees the edge within 5 ps of the register
at both corners. On another net of the same tree (the far spare of
spare-clock-3) it is 40 ps late at the slow corner. The tap mean of
``clock_tap_group_0`` is 2.366 ns at the slow corner, and the ungated
registers that we took arrive later than that (2.42 to 2.48 ns), so a spare
moved beside them is 0.07 to 0.12 ns late against the tap. The worst slew is
0.122 ns, on the 364 um net of spare-clock-1, which an ``sg13g2_buf_4``
drives. The 844 um net of spare-clock-3 stays at 0.087 ns behind an
``sg13g2_buf_16``.

The registers already on a net get the extra wire too. In spare-clock-1
``u_rotator.second_pass`` moved from 2.436 to 2.484 ns at the slow corner.
The design's worst slacks did not change in any run (setup +0.539 ns at
slow, hold +0.064 ns at fast), so every functional path still passes.

On release 1.6's layout
-----------------------

Release 1.6 re-clocked, stitched and signed off one spare flop
(:doc:`eco_patch`). spare-clock-4 is ``make spare-clock-trial`` on that
layout, whose clock tree is release 1.5's final one but for that flop, with
the trunk rings taken from the rebuilt start (the patch's folder has none).
The rule picks the same spares and registers as spare-clock-1, but the
registers now sit on other leaf nets of the group tap, and the near spare
fails the trial's slew bar::

   Case near: 0 pads removed, spare_1_2_dfrbpq_0/CLK from clknet_leaf_0__00656_ to clknet_leaf_28_clock_tap_group_0 (the target's leaf net, 7 loads)
   FAIL spare clock trial: 7 clock pins over 0.2 ns at slow, first u_rotator.second_pass$_DFF_PN0_/CLK 0.215 ns

So on the released clock tree, a fix that takes ``spare_1_2_dfrbpq_0`` to
that register's net would slow its leaf net's edge past 0.2 ns at the slow
corner. It must take another leaf net, or a spare whose nearest ungated net
has room to spare, as release 1.6 did with a net of four loads.

Release 1.7, spare-clock-5
--------------------------

``make spare-clock-trial`` ran in signoff-16 on the compact layout's own
tree (commit 42ecc2d), with the trunk rings that its clock stage wrote. The
rule picks ``spare_0_6_dfrbpq_0`` as the near spare and
``spare_0_7_dfrbpq_0`` as the far one, both onto the leaf net of
``u_sample_in.s_axis_tready``, the nearest ungated register of ``clk``,
which had four loads::

   Case near: 0 pads removed, spare_0_6_dfrbpq_0/CLK from clknet_leaf_3__00647_ to clknet_leaf_20_clock_tap_group_0 (the target's leaf net, 4 loads)
   Case far: 0 pads removed, spare_0_7_dfrbpq_0/CLK from clknet_leaf_1__00683_ to clknet_leaf_20_clock_tap_group_0 (the target's leaf net, 5 loads)
   Worst slew on the rerouted nets at slow: 0.082 ns at u_sample_in.s_axis_tready$_DFF_PN0_/CLK
   Clock pins of the rerouted nets over 0.2 ns at slow: 0

Both spares see the edge within 2 ps of their register at the slow and fast
corners, the leaf net's edge stays at 0.082 ns with six loads, and no
slack of the layout moves. The router left no marker. So the compact tree
passes the trial that 1.6's tree failed, because the rule's nearest ungated
net here has room, not because the tree was built with more slew margin:
the clock stage is 1.5's. The trial was run on the rule's picks only.

Not covered
-----------

- The functional ECO itself: the spare's ``D``, ``RESET_B`` and ``Q`` stay
  tied or open, so it stays in reset and no data path to or from it is
  timed.
- Scan: a used spare stays on no chain and is not stitched, so it is an
  unscanned flop.
- The shift mode: only the functional mode's slow and fast scenes were
  loaded, so the shift-mode hold of the spare and of the registers whose
  clock moved was not timed.
- The masks: the trial deletes the pads from its database. A metal-only
  change keeps their base layers, so in silicon each pad stays with its
  output open and its input moved to the site's tie net, which the trial
  does not model. Fill, the GDS, and sign-off's DRC, LVS and timing were not
  run on the trial's database.
