Routing margin of release 1.4
=============================

Release 1.3 left one gcell column in the FFT band, at about x = 1,429 um and
y = 600 to 626 um, at its routing capacity, and small changes of the clock
stage overflowed it. For release 1.4 we asked the router itself which gcell
edges are full and which have no spare track.

``make route-margin`` (``scripts/route_margin.tcl``) loads the global-route
stage's final database, sets the flow's layer adjustments and routes it
globally as the stage does. It fails if any edge overflows, and it holds the
route to the guides saved in the database. It then reads each edge's
capacity and usage from the router's gcell grid and routes, lists the edges
filled to capacity, and routes the same placement again with one track less
on every layer (Metal2 0.536, Metal3 0.513, Metal4 0.148, Metal5 0.026). The
edges that overflow then had no spare track on the route that the router
found. A reduced route is a different route, so that does not show that no
route could free a track there.

Run margin-1 is the probe on the layout of commit 72a3499 (signoff-11), and
margin-2 on release 1.3's layout as ``make start`` rebuilds it from
6012759.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (margin-2)
     - Release 1.4 (margin-1)
   * - Overflow with the flow's capacity
     - 0
     - 0
   * - Edges filled to capacity
     - 270
     - 282 (279 vertical)
   * - Edges over with one track less
     - 1
     - 2
   * - Tightest area with the flow's capacity
     - (1425.6, 590.4) to (1454.4, 619.2), 101%
     - (1540.8, 662.4) to (1569.6, 691.2), 100%
   * - The same with one track less
     - 99%
     - 96%
   * - Route equal to the saved guides
     - 35,472 of 36,081 nets
     - 35,379 of 35,379 nets

Release 1.3's one edge was the FFT band column: (1425.6, 597.6) to
(1432.8, 604.8), 9 tracks used of 9, under the TopMetal1 VDD strap at
x = 1,424.6 to 1,432.6 um, whose follow-pin via stacks block about half of
the Metal2 and Metal4 tracks there. Its nets are the butterfly's input
logic. In release 1.4 about 20 edges of the FFT band are still full, mostly
under the same strap columns, but with one track less the router gives up a
track on each, and the tightest area there falls to 96%. The routability
mode of the placer spreads that logic (:doc:`flow_modes`).

Release 1.4's two edges lie at the east edge of the die beside
``u_est1``: the vertical edges out of the gcells (2044.80, 345.60) to
(2057.28, 352.80) and (2044.80, 352.80) to (2057.28, 360.00). They carry
36 of 36 tracks in the flow's route (Metal2 13 of 13, Metal4 23 of 23), and
35 of 34 with one track less. Their 35 nets are all ``u_demapper``: the
next-state logic of ``stored_im``, the ``est_din`` and ``est_addr``
registers on their way to hold cells in the channel, and two branches of
the demapper's gated clocks. The estimate memories span x = 1,440 to
2,037 um with their pins facing the channel between them, and much of the
averaging logic that those nets join stands north of ``u_est1``. ``u_est1``
blocks Metal2 to Metal4, so a vertical route goes round it, either west
through a column half blocked by a strap's via stacks (capacity 9) or east
through the 20 um strip between the macro and the die edge. That strip is
full along the macro's whole height in both releases, and in release 1.4
the router no longer frees a track there with one track less.

Not checked: the probe ran at four threads, where the flow runs eight. The
route of 1.4 was the same at one, two and four threads and equals the
stage's saved guides on every net. For 1.3 the probe's route differs from
the saved guides on 609 nets, for a cause not found, so margin-2 describes
the probe's own route of that placement.

Release 1.5 (margin-3)
----------------------

Run margin-3 is ``make route-margin`` at four threads on the global-route
stage's database of signoff-12, release 1.5's layout. The route equals the
stage's saved guides on all 34,761 nets. No gcell edge is over in the flow's
route, 322 edges are full (3 horizontal, 319 vertical), and with one track
less on every layer **no edge is over** (429 at or over capacity, none
above). The tightest area with the flow's capacity is (1497.6, 662.4) to
(1526.4, 691.2) at 96% of what detailed routing can fill, and 94% with one
track less at (1569.6, 676.8) to (1598.4, 705.6).

The strip between ``u_est1`` and the east edge is still full in the flow's
route: 34 vertical edges at x = 2,037.6 to 2,057.28 um, from y = 237.6 to
360.0 um, carry 20 of 20 and 36 of 36 tracks, as in release 1.4. With one
track less the router now frees a track on each of them. The placement of
release 1.5 differs from 1.4's, since the chains are stitched after the
tree and ``rst_n``'s buffer moved, and the route of the demapper's nets
round the macro changed with it; no setting was changed for this strip
(the region adjustment of clk15-7 was taken back, :doc:`clock_recovery`).
The strip stays without spare tracks in the flow's route, so a later change
that adds demapper nets there may overflow it.
