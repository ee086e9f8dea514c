Port buffer of rst_n at its pin
===============================

Every reset and test port meets a fixed ``sg13g2_buf_1`` in the placement
stage, so that the chip sees a small input load. The pin of ``rst_n`` lies
at x = 79.2 um on the south edge, 1 um east of ``clk`` and under the clock
trunk's channel, which has been a hard placement blockage since release 1.3.

Cause
-----

In release 1.4 the legalizer moved the buffer out of the channel to the
nearest free row site, at (90.24, 98.28) um above the halo of ``u_state0``.
The port drove about 110 um of wire to it, and ``rst_n`` loaded the chip
with 11.9 fF at the slow corner against release 1.2's 4.7 fF.

Fix
---

rstn-1 is the layout of 68356e3, built with ``make layout`` on 8 threads.

- The placement stage finds, for each control port's buffer, the row site
  nearest its pin. Where that site lies in a hard placement blockage, the
  buffer is placed and fixed there and the blockage is cut round it. Only
  ``rst_n`` is affected, and its buffer stands at (78.24, 11.34) um in row 0,
  12.9 um from the pin. The trunk's first segment rises on Metal4 at
  x = 78.24 um from the ``clk`` pin to that row and turns west on Metal3 to
  the first trunk buffer, so it passes over the buffer's west edge.
- The clock stage softens every piece of the channel's blockage while the
  tree is built and rebuilds it, hard, round every fixed cell in the channel.
  The log reads ``Trunk channel blockage cut round 4 fixed cells into 10
  pieces and made hard`` (three trunk buffers and the port buffer).
- The floorplan check first failed on the placed DEF with ``FAIL keep-outs:
  clock trunk channel: 1 netlist cells, first port_buffer_rst_n4030``. It
  now counts the port buffers with the trunk and taps as cells that the flow
  places.

The router takes the port on Metal4, jogs on Metal3 at the pin and runs up
Metal2 at x = 78.72 um to the buffer's input. That Metal2 run lies beside the
trunk's Metal4 for 12.6 um, on another layer. The buffer's output leaves east
on Metal3 at y = 14.28 um, clear of the trunk and of the grid's via stack
over the row's upper rail, and runs about 100 um north to the reset tree.

::

   rst_n ( PIN rst_n ) ( port_buffer_rst_n4030 A )
     + ROUTED Metal4 ( 79200 420 ) ( * 840 )
     NEW Metal3 ( 78720 840 ) ( 79200 * )
     NEW Metal2 ( 78720 840 ) ( * 13440 )

   Net rst_n
    Pin capacitance: 0.00208-0.00215
    Wire capacitance: 0.00138
    Total capacitance: 0.00346-0.00353

Results
-------

The load is the input capacitance of ``rst_n`` in the timing models of
``make views``. Slack and power are from sign-off's timing and layout
groups on the final layout (``--only timing,layout``), and release 1.4's
from signoff-11.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - rstn-1
   * - ``rst_n`` input capacitance, slow, typical, fast (fF)
     - 11.9, 12.0, 12.2
     - 3.5, 3.7, 3.8
   * - Recovery from ``rst_n``, shift mode, slow (ns)
     - +3.74
     - +3.68
   * - Recovery, functional mode, slow (ns)
     - +3.99
     - +3.90
   * - Setup, slow (ns)
     - +0.667
     - +0.715
   * - Hold, fast (ns)
     - +0.071
     - +0.064
   * - Power, peak window (mW)
     - 24.61
     - 24.50
   * - Hold cells (``make hold-cells``)
     - 1,528
     - 1,312

The shift-mode recovery from ``rst_n`` is 60 ps lower, because the port
buffer now drives the 100 um of wire to the reset tree, where the chip's
driver drove it before. No removal check starts at ``rst_n`` in either mode,
since the constraints bound it by ``set_max_delay`` alone. The block's worst
removal is +1.16 ns (slow) and +0.41 ns (fast), from the register port's
reset synchronizer. The other figures moved with the placement, which
changed from the placement stage on. The scan shift hold cells fell from 391
to 180. That follows the placement and was not traced.

Checks
------

- ``make trunk-check``: self-test 5 of 5, and every trunk net at the rule's
  width and spacing. The spacing line reads ``PASS trunk spacing: no other
  signal metal within Metal2 0.42 um, Metal3 0.42 um, Metal4 0.42 um of 65
  trunk shapes``.
- ``make check-floorplan`` and ``make early`` on the placed DEF: the
  self-test and every check pass.
- Sign-off's placement, grid, antenna, electrical, parasitics, slack,
  corners, constrained, clocks, exceptions, sdc, routing (0 violations of the
  LEF's rules), macros, power and ir checks pass. The routing check holds
  the trunk to the LEF's spacing, so the trunk check is the one that shows
  the 0.42 um rule.
- Sign-off's DRC check on the views' GDS passes. The kit's deck ran 862
  rules and found nothing, with the SRAMs as black boxes and density not
  checked.

Not run: the rest of sign-off (bench, gate simulation, equivalence, frozen,
rebuilt, record, LVS) and the project's other scripts. The committed views
are release 1.4's, so the ``rebuilt`` check will fail until they are written
again from this layout.
