Clock trunk at twice minimum width and spacing
==============================================

The trunk runs from the ``clk`` pin through seven ``sg13g2_buf_16``, north in
the channel west of the state memories and east along the FFT band, to the
branch buffer at the middle of the core. Its nets carry the rule
``clock_trunk`` at twice the minimum width and spacing. The project's trunk
check (``scripts/trunk_check.py``) reads the final DEF and now measures two
things on every net from the pin to the branch:

- the width of every wire, against twice the layer's minimum (0.4 um on
  Metal2 to Metal4), and
- the gap from every trunk wire and via to the wires, vias and ports of all
  other signal nets, against twice the minimum spacing (0.42 um).

Supply metal is not in the spacing figure. The DRC deck holds it to the LEF's
spacing, and the trunk is drawn clear of the rails (see below).

Cause
-----

On the layout of ``signoff-3`` (commit c6b636e) the router had routed the
trunk under the rule, but narrowed it to default width where it enters each
buffer pin, and kept only the LEF's spacing to other nets there:

::

   FAIL clock_trunk_6 (clock_trunk): 10 of 24 segments (3.96 of 90.8 um) below the rule, 1 Metal2 tapered to the default width (0.84 um, longest 0.84); 9 Metal3 tapered to the default width (3.12 um, longest 0.72)
   FAIL trunk width: 10.80 of 1850.8 um in 25 pieces below the rule
   FAIL trunk spacing: Metal2 0.275 um from clock_trunk_6 to u_fft.pipe\[56\], below 0.42

The check now sums the whole trunk, Metal2 included, which gives 25 pieces
in 1,851 um where the earlier record counted 23 in 1,845 um.

The router narrows a rule's wire within a few tracks of every pin it enters,
and its options set nothing about this. We read all of them; the only ones
that bear on pin access move vias into or out of pins, for every net at once.

Attempts
--------

Each attempt changed the clock settings or stage and ran the layout flow to
the final DEF on 4 threads. Insertion and skew are over every register and SRAM clock pin at the
slow corner without derates. The figures of ``signoff-3`` are on sign-off's
own parasitics, the rest on the flow's extraction, except where marked.

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk
     - Below the rule
     - Closest other metal
     - Branch reached, slew (ns)
     - Insertion, skew (ns)
   * - signoff-3
     - routed, 2x on Metal3 and Metal4, 7 buffers
     - 25 pieces, 10.80 of 1,851 um
     - 0.275 um (Metal2)
     - 0.879, 0.078
     - 2.317, 0.481
   * - clock-1
     - routed as in signoff-3, buffers flipped, taps by location (:doc:`clock_taps`)
     - 22 pieces, 9.66 of 1,797 um
     - 0.275 um (Metal2)
     - not measured
     - 2.128, 0.413
   * - clock-3
     - routed, rule also on Metal2, where the router reaches the pins
     - 20 pieces, 9.12 of 1,797 um
     - 0.275 um (Metal2)
     - 0.833, 0.062
     - 2.137, 0.418
   * - clock-4
     - routed, 3x on Metal3 and Metal4, 5 buffers 500 um apart
     - 23 pieces, 22.32 of 1,842 um
     - 0.235 um (Metal3)
     - 0.710, 0.061 (placement estimate)
     - 2.146, 0.534 (placement estimate)
   * - clock-2
     - drawn by the clock stage at 2x, off the routing tracks
     - none, 1,761 um
     - 0.270 um (Metal3), 80 shapes
     - 0.832, 0.063
     - 2.154, 0.436
   * - clock-6
     - drawn at 2x on the routing tracks
     - none, 1,768 um
     - none within 0.42 um
     - 0.835, 0.062
     - 2.137, 0.418
   * - clock-8
     - as clock-6, vias on input pins on Metal2 tracks (kept)
     - none, 1,770 um
     - none within 0.42 um
     - 0.833, 0.062
     - 2.137, 0.425

The kit's slew limit is 2.507 ns, so every attempt meets it at the branch by
a wide margin.

Fewer pins on a wider trunk (clock-4) reached the branch 0.12 ns earlier, but
the router tapered the 3x wire over longer pieces, so more length fell below
the rule. Global routing also overflowed on three gcell edges at the east
mouth of the hop controller's channel, one more than the stage allows. That
is the channel's known crowding, not the trunk, but the attempt could not be
kept. Its detailed route was run outside ``build/`` for the figure.

Extending the rule to Metal2 (clock-3) removed the narrow Metal2 pieces and
left the tapers on Metal3. Neither setting of the router reaches the pieces
next to the pins.

Trunk drawn by the clock stage
------------------------------

The clock stage now draws the trunk itself (``trunk_wires`` in the settings)
and the router takes it as fixed wire:

- The trunk and tap buffers are flipped (MY, R180) so that each input faces
  the driver of the eastward trunk.
- Each net leaves its driver by a via stack on one finger of the output pin
  and ends on a via stack over each input pin. Via2 stands on the first
  Metal3 track above Via1, and the Metal2 between them is drawn at the rule's
  width, which also meets the layer's minimum area.
- Vertical runs are on a Metal4 track and horizontal runs on a Metal3 track,
  inside the buffers' rows and clear of the rails, where the grid's via
  stacks stand.
- The branch net runs up to the row above the branch buffer and along it
  through the input pins of all taps.

The first version put a Metal2 pad across the middle of each stack, and the
stage's wiring check failed on 40 loose ends. Via2 then moved off Via1, so
that the Metal2 runs from one via to the other. The next version (clock-2)
had no piece below the rule, but the router keeps only the LEF's spacing
from fixed wire and used the next free track 0.27 um away in 80 places. On
the tracks (clock-6) the nearest track that the LEF allows lies 0.54 um from
a Metal3 run and 0.66 um from a Metal4 run, and no other metal comes closer
than 0.42 um:

::

   PASS clock_trunk_3: 3 segments, 318.2 um, with clock_trunk (width/spacing Metal2 0.4/0.42 um, Metal3 0.4/0.42 um)
   PASS trunk width: 0.00 of 1767.9 um in 0 pieces below the rule
   PASS trunk spacing: no other signal metal within Metal2 0.42 um, Metal3 0.42 um, Metal4 0.42 um of 67 trunk shapes
   PASS clk trunk: 7 buffers to the branch (clock_trunk_6, 6 loads), which the edge reaches at 0.835 ns with a slew of 0.062 ns (limit 2.507)

A trial with three ungated taps (clock-7, :doc:`clock_taps`) then showed
other Metal2 0.365 um from the Metal2 of a stack on a tap's input, which
stood between two Metal2 tracks. The input pins are wide enough to hold the
via on a Metal2 track, so the stage now puts it there (clock-8). A first
version searched every shape of a pin for a track and moved a Metal4 run
onto the grid's via stacks in the channel (91 shorts at detailed routing), so
only the shape nearest to the other end is searched. The fingers of the
output pins are too narrow to reach a track, and their stacks keep their
place.

::

   PASS trunk width: 0.00 of 1770.1 um in 0 pieces below the rule
   PASS trunk spacing: no other signal metal within Metal2 0.42 um, Metal3 0.42 um, Metal4 0.42 um of 67 trunk shapes

The stage repeats exactly. A second run of clock-6 gave a byte-identical
DEF.

What sign-off sees
------------------

We ran ``signoff run signoff/tobago_dfe.toml --only
routing,lvs,drc,antenna,parasitics,power,slack,clocks,electrical -j 4`` on the
layouts of clock-6 (flow of commit f5c45fa) and clock-8 (commit 19ef927,
``build/signoff_clock``). All nine checks passed on both. The drawn trunk is
ordinary wiring of its nets in the database and the DEF (``+ FIXED`` with
the rule), so every tool reads it as it reads routed wire:

- Extraction. Sign-off's SPEF of clock-8 gives ``clock_trunk_3`` a
  resistance of 40.3 + 140.0 + 40.3 ohm, the two via stacks and the 318 um
  of 0.4 um Metal3, and 36 fF.
- The router's checker and the routing trace. ``routing`` passed with no
  marker, open or short. Its note says that it holds nets with a rule to the
  LEF's spacing only, which is why the trunk check measures the rule's
  spacing itself.
- LVS. ``lvs`` passed, so the trunk nets are connected in the GDS from the
  ``clk`` pin to every tap.
- DRC. ``drc`` passed with no violation of the kit's deck, so the wide
  wires and via stacks break no rule. Density was not checked, and the SRAMs
  are black boxes, as in every run.

::

   PASS  routing      6 of 6 items passed, 243 s
   PASS  lvs          13 of 13 items passed, 380 s
   PASS  drc          3 of 3 items passed, 1192 s
   figures: wire_length_um=2.0758e+06 power_mw=35.623 period_ns=8.138 setup_slack_ns=0.523013 hold_slack_ns=0.068233
   SIGNOFF PARTIAL tobago_dfe (not signed off): 9 passed; not run: lock, design, bench, ...

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - signoff-3
     - clock-6
     - clock-8
   * - Trunk below twice minimum width
     - 10.80 of 1,851 um
     - none of 1,768 um
     - none of 1,770 um
   * - Closest other signal metal to the trunk
     - 0.275 um
     - 0.42 um or more
     - 0.42 um or more
   * - Branch reached, slew at the branch (ns)
     - 0.879, 0.078
     - 0.856, 0.065
     - 0.854, 0.065
   * - clk insertion, skew, registers and SRAM pins (ns)
     - 2.317, 0.481
     - 2.200, 0.423
     - 2.198, 0.425
   * - SRAM clock pins ahead of their interface registers (ns)
     - 0.14 to 0.33
     - 0.14 to 0.34
     - 0.14 to 0.35
   * - Setup slack, func, slow (ns)
     - +0.446
     - +0.565
     - +0.523
   * - Hold slack, worst (ns)
     - +0.057
     - +0.062
     - +0.068

The trunk figures are the project's trunk check on the final DEF. Insertion
and skew are from the project's clock report on sign-off's slow parasitics,
without derates. The slack of the clock runs in the run table is
the flow's own, on its extraction with the 5% derates, for the ``clk``
group. The flow reads the set_max_delay paths of the crossings at -0.02 to
-0.03 ns, against -0.11 ns on the layout of ``signoff-3``, which sign-off
passed at +0.446.

Not covered
-----------

- The spacing figure leaves out supply metal. The trunk runs inside its
  rows, away from the rails, and the DRC deck checks the LEF's spacing to
  the grid.
- An ECO stage that reroutes nets after detailed routing must leave the trunk
  nets alone. The trunk check on its output shows whether it did.
- The self-test of the branch slew (``tests/cases/signoff_scripts/clock/slow_branch.def``)
  was run by hand and fails as it should (``FAIL clk trunk: ... slew of
  11.620 ns (limit 2.507)``). ``make clock-report`` does not run it yet.
