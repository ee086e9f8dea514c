Hop controller channel
======================

Global routing ended with one or two gcell edges over their adjusted
capacity, and the stage let detailed routing start with up to two. Every
such edge lay at the east end of ``u_state1``, where the channel between the
two state memories opens. We routed the placed design of commit 2ea9aea again
with the guides written out, and listed the nets that cross the overflowing
edge at (871.2, 180.0) to (878.4, 187.2):

::

   comment: capacity:10 usage:12 congestion:2
   u_hop_ctrl.u_state1.dout[59]   a22oi_1 (802, 155) | a221oi_1 (761, 287) | sdfrbpq_1 Q (794, 272)
   u_hop_ctrl.u_state0.dout[40]   a22oi_1 (623, 132) | inv_1 (604, 325) | sdfrbpq_1 Q (607, 102)
   net9259                        buf_1 (722, 129) | o21ai_1 (572, 284) | o21ai_1 (565, 284)

The state memories hold the restore words of the NCO, gain and loops, which
sit north of ``u_state1``. With ``u_state1`` turned R0, its pins faced the
channel but its data belongs to the logic beyond it, so the placer pulled
35 of its 64 output registers north of the memory. Their SRAM output wires
and the channel's other nets to the front end all turned round the
memory's east end, where the gcell is half covered by the macro. The
``A_DOUT[62]`` pin of ``u_state1`` was also over its capacitance limit at
global route.

Fix
---

``u_state1`` is now turned MX, so its pins face north, towards the loops
that its words feed, and it stands 280 um east of ``u_state0``
(``state_stagger``). Its west end then lines up with the FFT banks, and the
channel opens north into the front-end column as well as east. The channel
holds the hop controller and the registers of ``u_state0``. Both memories
stay in R0 or MX with their pins facing logic.

We also found that the stage read a congestion report left by an earlier
route, because the router writes one only when edges overflow. The stage
now removes it before the last route. ``overflow_allowance`` is 0.

Runs
----

Each trial ran from the floorplan through global routing, at four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - ``u_state1``
     - Overflowing edges after repair
     - Where
   * - fp-0
     - R0, above ``u_state0``
     - 1
     - east end of ``u_state1``
   * - fp-1
     - R0, 100 um east
     - 3
     - the new east end, x 972 to 986
   * - fp-2
     - R0, 280 um east
     - 6
     - the channel's north opening, x 360 to 453
   * - fp-3
     - MX, above ``u_state0``
     - 1
     - among the register file, (943, 223)
   * - fp-4
     - MX, 280 um east
     - 0
     - tightest area (360, 158) to (389, 187) at 93% of what detailed routing can fill

Placement driven by routability kept one or two edges with either
orientation and no stagger, so we did not keep it. In fp-4 all 64 output
registers of ``u_state1`` sit north of it, by its pins, and those of
``u_state0`` in the channel.

Timing, from ``signoff run --only slack,electrical`` on the routed fp-4
(run fp-4, before the clock-tree and ECO changes):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (c6b636e)
     - fp-4
   * - Setup slack, slow
     - +0.446 ns
     - +0.658 ns
   * - Hold slack, fast
     - +0.057 ns
     - +0.049 ns
   * - Global-route overflow
     - 2 edges
     - 0
   * - Router DRC
     - 0
     - 0
   * - Electrical limits
     - pass
     - pass

Hold lost 8 ps. The ECO stage repairs hold on the routed design, so this is
left to it.

With the clock taps placed by location
--------------------------------------

The clock stage's taps were then placed from the registers' locations
(:doc:`clock_taps`), and the trunk drawn by the stage. Global routing of fp-4's
floorplan then ended with one edge a track over at (360.0, 244.8), beside the
west end of ``u_state1``, where the channel opens north. Its nets were output
registers of ``u_state0`` on their way to the NCO and gain, and two nets of
the tree under ``clock_tap_group_0``. A channel of 130 um moved the edge to
the memory's north-east corner, and a stagger of 400 um to its new west end,
so the memory's corners stay the tightest places whatever their position.

Global routing weights nets by slack by default, and the critical nets keep
to the shortest way round a corner. Routed by congestion alone
(``-critical_nets_percentage 0``), no edge is over, and the tightest area is
(374.4, 144.0) to (403.2, 172.8) at 91% of what detailed routing can fill.
Sign-off's slack on the routed fp-5 (``--only slack,electrical``) gave setup
+0.663 ns and hold +0.070 ns after the ECO stage, so no timing was given
back.
