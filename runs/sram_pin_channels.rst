Hold cells at the SRAM pins
===========================

Every SRAM has all its signal pins on one edge, in Metal2, behind a 10 um
halo. The plan puts the hold cells of the SRAM inputs in the channels in
front of these pins. We looked at the three rows past the halo on each pin
edge (the pin band, 10 um deep), where every pin's wire enters the rows, and
counted what stands there. The counts come from ``reports/eco.rpt`` of run
eco-4 (commit b664a49, tie cells counted from 4312d92 on the same layout).

Where the hold cells stand
--------------------------

The hold cells do sit in the pin channels, right behind the halo. Before the
ECO, 412 of the design's 712 hold cells stood in the twelve pin bands. They
are not the largest group there. Each SRAM input that the wrappers tie off
has its own tie cell, placed at its pin, and these outnumber the hold cells
in every band.

.. list-table:: Pin bands before and after the ECO stage (eco-4)
   :header-rows: 1

   * - Macro
     - Cells
     - Hold cells
     - Tie cells
     - Other buffers
     - Density
   * - ``u_state0``
     - 343 to 398
     - 87 to 142
     - 140
     - 27
     - 0.551 to 0.602
   * - ``u_state1``
     - 393 to 419
     - 85 to 111
     - 140
     - 49
     - 0.649 to 0.673
   * - ``u_bank0``
     - 424 to 427
     - 53 to 56
     - 256
     - 27
     - 0.694 to 0.676
   * - ``u_bank1``
     - 373 to 387
     - 49 to 63
     - 256
     - 15
     - 0.622 to 0.628
   * - ``u_bank2``
     - 389 to 406
     - 43 to 60
     - 256
     - 35
     - 0.552 to 0.569
   * - ``u_bank3``
     - 390 to 405
     - 32 to 47
     - 256
     - 19
     - 0.573 to 0.585
   * - ``u_inbuf0``
     - 198 to 189
     - 12 to 3
     - 108
     - 5
     - 0.604 to 0.589
   * - ``u_inbuf1``
     - 189 to 193
     - 4 to 8
     - 108
     - 8
     - 0.573 to 0.580
   * - ``u_outbuf0``
     - 203 to 205
     - 10 to 12
     - 103
     - 3
     - 0.593 to 0.596
   * - ``u_outbuf1``
     - 226 to 221
     - 7 to 2
     - 110
     - 7
     - 0.736 to 0.719
   * - ``u_est0``
     - 166 to 169
     - 5 to 8
     - 158
     - 2
     - 0.203 to 0.207
   * - ``u_est1``
     - 310 to 316
     - 25 to 31
     - 158
     - 51
     - 0.529 to 0.537

"Other buffers" are buffers and delay cells outside the clock tree that are
not hold cells. Density is cell area over band area.

Do they crowd the channels
--------------------------

We take a band as crowded where its cells stand denser than the placer's
target of 0.60. Crowding along a pin edge is local, so the ECO stage judges
each band in pieces about 100 um long, after its own repair has added its
cells. A crowded piece gives up its hold cells, and the cells that the stage
added or resized there, to the 20 um of rows behind it, dealt out over those
rows, but only where these rows stay under 0.60 with them. Otherwise the
cells stay, since moving them would only crowd the rows behind.

In eco-4, 41 pieces were over the target after the repair (the figures count
new cells before legalization, so a piece can read over 1.0):

::

   u_fft.u_banks.u_bank0.u_macro/3      0.604,  18 cells to go, rows behind 0.146 with them, moved
   u_fft.u_banks.u_bank0.u_macro/6      1.102,  14 cells to go, rows behind 0.621 with them, kept
   u_hop_ctrl.u_state1.u_macro/2        0.751,   8 cells to go, rows behind 0.958 with them, kept
   u_in_buffer.u_inbuf0.u_macro/1       0.695,   6 cells to go, rows behind 0.202 with them, moved

Twelve pieces, on ``u_bank0``, ``u_bank1``, ``u_bank3``, ``u_inbuf0`` and
``u_outbuf1``, had room behind and gave up 75 cells. The other 29 kept
theirs, with the rows behind at 0.61 to 0.96.

- **State memories.** The hop controller's channel between ``u_state0`` and
  ``u_state1`` is full through its depth, and none of its crowded pieces had
  room behind. The ECO's own hold repair added 81 more hold cells to its two
  bands. A scratch trace of the state memory inputs on ``10_detail_route``
  (not kept) found chains of up to 13 setup repair buffers in series on
  them. These buffers, the interface registers and the tie cells fill the
  channel. Relief needs a change before the ECO, a
  wider channel at the floorplan or fewer repair buffers on these inputs.
- **FFT banks.** The band of each bank holds 256 tie cells. Hold cells cluster
  at the pins of the write data and address, where the rows behind are often
  full too. ``u_bank0`` and ``u_bank1`` stay over the target on average.
- **Input and output buffers.** ``u_inbuf0`` and ``u_outbuf1`` gave up most
  of their hold cells. ``u_outbuf1`` stays at 0.72 without them, from its
  registers and tie cells.
- **Estimate memories.** Both bands are under the target.

The router closes on the ECO layout without a marker, as it did before, so at
this size the crowding costs no DRC. Routing margin in these bands was not
measured.

Picture
-------

.. image:: pin_bands.png
   :width: 720

Left is ``10_detail_route``, right ``10_1_eco``. The rows show the state
memory channel (x 90 to 500 um and y 80 to 200 um of the die, ``u_state1``
above), the pin edge of ``u_bank0`` (x 370 to 780 um, y 560 to 680 um) and
that of ``u_outbuf1`` (x 1620 to 2030 um, y 1050 to 1170 um). SRAMs are dark grey,
the pin bands are framed in black, hold cells are red, other buffers orange,
tie cells blue, flops green and other logic light grey. The west end of the
state memory channel, up to about x = 280 um, holds little but its pin bands.
The ECO looks only at the rows right behind each piece, so it does not use
that room.

The picture is made by ``flow/pin_band_picture.py``::

   klayout -zz -r flow/pin_band_picture.py -rd before=$PWD/build/pnr/10_detail_route.def \
      -rd after=$PWD/build/pnr/10_1_eco.def -rd picture=$PWD/runs/pin_bands.png
