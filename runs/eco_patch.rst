Metal-only patch of release 1.5
===============================

Release 1.6 adds ``STATUS.command_error`` to release 1.5's layout from spare
cells and metal alone (:doc:`../doc/physical`, Metal-only patch of release
1.6). These runs built the patch stage, ``flow/patch.tcl``, and decided its
cells, its wiring and the spare flop.

Start (start16-1)
-----------------

``make start`` archived fafe620 into ``build/release_1_5`` and ran its own
``make views`` on eight threads, which took 58 s with synthesis and every
layout stage. The abstract, the three timing models and the scan chain view
came out equal to the ones committed in fafe620, and the final DEF equals
that of release-7 byte for byte::

   PASS self-test: an abstract with a moved pin differs from the rebuilt one
   PASS tobago_dfe.lef rebuilt from release 1.5 equals the one committed with it
   PASS tobago_dfe_slow.lib rebuilt from release 1.5 equals the one committed with it
   PASS tobago_dfe_typ.lib rebuilt from release 1.5 equals the one committed with it
   PASS tobago_dfe_fast.lib rebuilt from release 1.5 equals the one committed with it
   PASS tobago_dfe_scan_chains.txt rebuilt from release 1.5 equals the one committed with it

Its routed database, with the taps, chains, spares and trunk rings that its
stages listed, is ``build/start``.

Patch runs
----------

Each run took under ten seconds on eight threads. Slack is the flow's, on
sign-off's extraction rules, at the slow corner into the flag's data input.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - patch16-1
     - the set formed by a NOR2 at site 7, 0 and driven 220 um to the flag at
       site 7, 2; no scan
     - clean; +0.573 ns from ``hop_valid``, the NOR2 at 1.647 ns with a
       1.458 ns slew on 0.108 pF
   * - patch16-2
     - site 7, 0's buffer drives the set; the flag on chain 4 through site
       7, 2's MUX2, and the read term moved to site 7, 3
     - clean; +1.232 ns. The router moved ``net753``'s Metal2 wire one track
       off the buffer's pins, which the new comparison of untouched wires
       failed: ``FAIL patch: the router moved the wires of 1 nets that the
       patch does not touch, net753 first``
   * - patch16-3
     - a NAND2 with joined inputs drives the set in place of the buffer
     - clean, no untouched wire moved; +0.633 ns, the NAND2 at 0.956 ns
   * - patch16-4
     - the fields' verdict driven by site 7, 0's MUX2 as a buffer, and the
       set formed at site 7, 2; the flop chosen by distance, its pads tied
       off
     - clean; +0.940 ns into the flag, but the branch of the accepting
       NAND2's net to site 7, 2 took its load from 0.138 to 0.167 pF, and the
       hop command gate's enable from +0.847 to +0.548 ns. In signoff-14 that
       path was the block's worst, +0.601 ns
   * - patch16-5
     - the set formed at site 7, 0 again, and the site's inverter drives it
       up to site 7, 2
     - clean, 15 spare cells, 40 nets; +0.966 ns into the flag, the
       accepting net 0.148 pF and the gate's enable +0.752 ns

patch16-5 is release 1.6. Its log::

   Spare flops by distance to _45651_ _30659_ _30791_ clkbuf_leaf_51_clock_tap_group_0 load_slew6630 _23587_ (um):
     spare_7_2_dfrbpq_0          600.1
     spare_7_3_dfrbpq_0          941.3
   Scan: chain 4 of 569 flops, between u_hop_ctrl.write_data1\[52\]$_DFF_P_ and u_hop_ctrl.write_data1\[55\]$_DFF_P_, 43.1 um from the flop
   Pads tied off, last output open: clock_spare_pad_97035 clock_spare_pad_87034 clock_spare_pad_77033
   Patch: 15 spare cells used, 40 nets to reroute
   Untouched nets whose wires changed: 0
   Router markers 0, antenna faults 0, wiring faults 0
   PASS patch routed clean

The release proof of each layout from patch16-2 on against the new RTL passed
(``make equivalence-release``, about 40 s each).

Clock tree
----------

Sign-off's ``frozen`` check with ``clock_tree`` kept, run on a draft
between patch16-1 and patch16-2 (site 7, 0's buffer driving the set, before
the scan stitch and before the pads were tied off), named four changes::

   fail clock_tree: 4 changes: clock_spare_pad_77033 (removed), clock_spare_pad_87034 (removed),
     clock_spare_pad_97035 (removed), spare_7_2_dfrbpq_0 (was on clock_spare_pad_97035.X,
     is on clkbuf_leaf_51_clock_tap_group_0.X)

The flop's move is the change that the patch is for. The three pads are
``sg13g2_buf_2`` that the clock stage put in front of the flop on the tree
of ``u_regs.u_gate_configuration``, so that the idle flop saw the edge near
the mean of the ``clk`` registers. Once the flop leaves, the pads drive no
sink, and the check counts them out of the tree. They keep their masters and
places, which ``base_layers`` and ``placement`` hold, and a metal-only change
can't remove them. The patch ties the first pad's input to site 7, 2's tie
net, so the chain no longer loads the configuration gate's tree or toggles,
and leaves the last pad's output open. No other cell of any tree changed.
The four names stand under ``except`` in the ``[frozen]`` section with this
reason.

Sign-off
--------

signoff-15 is ``make signoff SIGNOFF_FLAGS=--record`` on patch16-5's layout,
with the bench of release 1.6. It ends in SIGNOFF PASS with 32 checks, and
``record`` wrote ``runs/signoff.csv``. Against release 1.5's record only the
excepted endpoints moved, from 4,410 to 4,412: the flag's ``RESET_B`` in each
mode, which the maximum delay from ``rst_n`` reaches as it reaches every
register of the core. The frozen check::

   PASS  frozen       12 of 12 items passed, 122 s
           note: clock_tree: frozen.except allows 4 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 41

The 41 nets are the 25 old nets whose pins changed, the 15 new ones and the
flop's old clock net, which the patch removed. A comparison of the two DEFs'
wiring finds no other net changed.

.. list-table:: Release 1.5 (release-7) against signoff-15
   :header-rows: 1

   * - Figure
     - Release 1.5
     - signoff-15
   * - Setup, func, slow (ns)
     - +0.613
     - +0.613
   * - Hold, func, fast / typical / slow (ns)
     - +0.077 / +0.153 / +0.206
     - +0.077 / +0.153 / +0.208
   * - Setup and hold, shift, slow and fast (ns)
     - +2.380, +0.077
     - +2.380, +0.077
   * - Clock report, insertion and skew (ns)
     - 2.445, 0.289
     - 2.445, 0.289, over 4,098 pins with the used flop
   * - Hold cells
     - 868
     - 868
   * - Power, peak window and 1.92 MS/s (mW)
     - 24.50, 4.133
     - 24.51, 4.140
   * - IR drop, current density
     - 0.158%, 58%
     - 0.158%, 58%
   * - Equivalent to the RTL (release proof), to 1.5's RTL
     - yes, equal
     - yes, differs at ``u_regs.access_read_data[3]`` alone

The spare flop on sign-off's extraction (``make spare-flop-report``, run
again alone after 0f1ac01), late clock arrival with the constraints' derate
and the worst slack into and from the flop::

   Session func slow: spare_7_2_dfrbpq_0 clock arrival 2.548 ns, slew 0.100 ns
   Neighbour (leaf) u_regs.state_error$_DFF_PN0_: 2.547 ns, flop +0.001 ns
   Neighbour (chain) u_hop_ctrl.write_data1\[52\]$_DFF_P_: 2.508 ns, flop +0.040 ns
   PASS func slow setup into the flop: 1.000 ns, hop_data[13] to spare_7_2_dfrbpq_0/D

.. list-table:: The flag's flop, sign-off's extraction (ns)
   :header-rows: 1

   * - Session
     - Arrival, against leaf net / chain neighbours
     - Setup into, from
     - Hold into, from
   * - func, slow
     - 2.548, +0.001 / +0.040
     - +1.000, +4.913
     - +0.780, +0.532
   * - shift, slow
     - 2.548, +0.001 / +0.040
     - +48.872, +46.775
     - +0.403, +0.532
   * - func, typical
     - 1.642, +0.001 / -0.002
     - +2.316, +6.155
     - +0.455, +0.270
   * - shift, typical
     - 1.642, +0.001 / -0.002
     - +49.177, +48.017
     - +0.254, +0.270
   * - func, fast
     - 1.132, +0.001 / -0.019
     - +3.032, +6.849
     - +0.271, +0.130
   * - shift, fast
     - 1.132, +0.001 / -0.019
     - +49.365, +48.711
     - +0.158, +0.130

The worst hold from the flop is its path into ``u_hop_ctrl.write_data1[55]``'s
scan input, which functional mode also times. The flop's clock slew is
0.100 ns at the slow corner.

The continuous flow on the new RTL
----------------------------------

CI runs synthesis and the layout stages through the scan stitch on the
present RTL, which is no longer the release layout's. On 1.6's RTL, whose
synthesis gives 26,886 cells against 1.5's 26,944, the placement moved
enough that the clock stage found one net in the SRAM lead window for
``u_state1``, and that net missed the slew at the memory's clock pins by
5 ps (run ci16-1, ``.ci/run`` on d9ab7d5 with an empty HOME)::

   SRAM u_hop_ctrl.u_state1.u_macro passes over clknet_6_5__f_clock_tap_group_0: slew 0.205 ns at its sinks
   Error: cts.tcl, 810 u_hop_ctrl.u_state1.u_macro: every net that leads its interface registers by 0.08 to 0.3 ns gives a clock slew over 0.2 ns

The clock stage now widens the window to review R8's 0.4 ns only where no
net of the 0.3 ns window keeps the slew (504c47f). In ci16-2 it took
``clknet_5_4_0_clock_tap_group_0`` with a lead of 0.395 ns, and the whole
of ``.ci/run`` passed in 3 min 47 s with the layout stages run again and
synthesis kept. The patch does not run the clock stage, and release 1.5's
start is built by its own commit's scripts, so the release layout is not
touched by the change.

What was not run
----------------

- The flow's ECO stage (``flow/eco.tcl``) was not run on the patch: no repair
  was allowed, and no path needed one.
- The power notes by unit and tap and the clock causes were not run again on
  the patch.
- signoff-14's scripts ran partly on patch16-5's layout, because a make
  target run beside them rebuilt the patch. signoff-15 and the release run
  ran alone.
