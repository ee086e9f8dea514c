Flow constraints by mode, reset trees and tap balance
=====================================================

Release 1.3 left three things for release 1.4: the flow timed paths that
sign-off never times, ``scan_en`` and ``rst_n`` loaded the chip with 44 and
13.7 fF, and the shift-mode recovery from ``rst_n`` had fallen to +2.77 ns.
This record follows the runs that fixed them and the layout faults that the
new clock gates brought with them. Every run is ``make layout`` and ``make
views`` at eight layout threads, with ``make signoff-timing`` (sign-off's
``slack`` and ``electrical`` checks), the clock report on sign-off's
parasitics and ``make hold-cells``.

Constraints by mode
-------------------

``read_constraints`` set ``scan_paths_timed``, so every repair read
``func.sdc`` with ``scan_en`` and ``test_mode`` free. Setup repair then
worked on paths that sign-off never times. Before repair at the clock stage
the worst were ``test_mode`` to ``scan_out[7]`` (-0.44 ns) and ``test_mode``
through the reset synchronizers' bypass into the reset tree. It also timed
``scan_en`` against the 1.63 ns ``clk`` port budget of the functional file,
and that is what put an ``sg13g2_inv_16`` on the ``scan_en`` pin.

Every stage now reads ``func.sdc`` as sign-off does, with both controls held
at 0, and setup repair works in that mode alone. Hold repair adds
``shift.sdc`` as a second mode with a scene at each corner, so the chains
keep their hold cells. The timing models are still written with both
controls free, so that they hold the arcs of both modes. Under case analysis
``repair_design`` leaves a port's own net alone and ``buffer_ports`` passes
over constant ports, so the placement stage puts an ``sg13g2_buf_1`` at
``rst_n``, ``reg_rst_n``, ``scan_en``, ``test_mode`` and each ``scan_out``,
which no repair may size, remove or move.

Run modes-1 is that change on release 1.3's RTL (commit 6df7ac0):

.. list-table:: Input capacitance at the slow corner (fF)
   :header-rows: 1

   * - Port
     - Release 1.2
     - Release 1.3 (release-5)
     - modes-1
     - Release 1.4 (signoff-11)
   * - ``scan_en``
     - 5.4
     - 44.1
     - 3.5
     - 3.6
   * - ``test_mode``
     - 11.6
     - 22.8
     - 3.5
     - 3.5
   * - ``reg_rst_n``
     - 4.4
     - 4.4
     - 3.9
     - 3.7
   * - ``rst_n``
     - 4.7
     - 13.7
     - 11.9
     - 11.9

``rst_n`` stays above 1.2's figure. Its pin (x = 79.2 um on the south edge,
1 um east of ``clk``) lies under the clock trunk's channel, which is a hard
placement blockage since release 1.3 so that no logic stands beside the
trunk, and beside the halo of ``u_state0``. The nearest row site that the
port buffer can take is at (90.24, 98.28) um, about 110 um of wire from the
pin, and that wire is most of the 11.9 fF. In release 1.2 the channel's
blockage was soft and the buffer stood at the pin. A hole in the channel for
this one buffer, beside the trunk's first segment, was not tried.

modes-1 read +2.06 ns of shift-mode recovery, lower than 1.3's. No repair
sped up the reset tree for the bypass path any more, and the tree itself
was slow.

The new clock gates in the layout
---------------------------------

The RTL of release 1.4 (commit cddb89b) was laid out with the per-mode
constraints from here on.

- modes-2: global routing overflowed one vertical gcell edge by a track, at
  (1526.4, 684.0) to (1533.6, 691.2) um in the FFT band (capacity 9, usage
  10). The ten nets there are the FFT butterfly's multiplier logic. The
  router's summary put the tightest area at 100% of what detailed routing can
  fill, where release 1.3's had been (1,429 um, 600 um). Global placement is
  now routability-driven, with the router's own layer adjustments set before
  it, so that the placer spreads cells where its own route estimate fills
  up.
- modes-3: the clock stage failed on a clock pin slew of 0.278 ns (limit
  0.2) at the state memories' write-data gate. That gate's 128 registers lie
  along both memories' pin edges, so the tree builder hung the gate on the
  group tap's root, 900 um from the branch, which an ``sg13g2_buf_8`` pad
  drove. The pad that drives a tap's tree is now an ``sg13g2_buf_16``, and
  the slew fell to 0.186 ns. An SRAM clock pin now also passes over a net on
  which any sink would see a slow edge, since most of its interface
  registers now sit behind gates and the nets in its lead window can lie
  far from the macro.
- modes-4 passed every stage, and the 1.92 MS/s run drew 3.97 mW. Its
  shift-mode recovery from ``rst_n`` read +1.08 ns and the functional one
  +1.04 ns, with the path through 30 buffers after the synchronizer, most of
  them ``rebuffer`` cells of ``sg13g2_buf_1`` and ``sg13g2_buf_2``.

Reset trees
-----------

The ``rebuffer`` cells came from the placer. Its timing mode rebuffers
high-fanout nets by the slack that it sees with ideal clocks, and the global
placement database held 8,248 of them, a chain of them on the core reset.
The later repairs left the chain alone, since its paths met 0.5 ns.

- modes-5 kept the reset trees from repair only from the placement stage on.
  The chain was already there: +2.20 ns (shift) and +2.31 ns (functional).
- modes-6 also kept the root nets from the placer. The placer then
  rebuffered the nets behind synthesis's own buffers: +1.55 and +1.54 ns.
- modes-7 keeps every net of the trees from the placer, from the reset ports
  and both synchronizers' multiplexers through every buffer behind them. The
  placement stage releases them, lets ``repair_design`` build them by fanout
  and keeps them from every later repair: +3.75 ns (shift) and +3.98 ns
  (functional), above release 1.2's +3.01.

Tap balance on global routes
----------------------------

modes-7 read a skew of 0.753 ns by the clock report on sign-off's
parasitics, over the limit of 0.6 ns (0.452 in release 1.3). On those
parasitics the group tap's sinks saw the edge at 2.63 to 2.69 ns on average
and the unit gates' at 2.37 to 2.44 ns, while the clock stage had balanced
them within 50 ps on placement estimates. Most of the group tap's sinks now
sit behind fine gates, and its tree spans the die. The gap already shows on
global routes (2.620 ns against 2.42 to 2.45 ns), so the global-route stage
now pads the early taps again with the clock stage's own rule before it
repairs hold. In modes-8 each unit gate's tap took one pad:

::

   Tap clock_tap_group_0            1552 sinks, mean arrival 2.620 ns, 2.620 ns after padding
   Tap clock_tap_gate_1              548 sinks, mean arrival 2.445 ns, 2.651 ns after padding
   Tap clock_tap_gate_2              421 sinks, mean arrival 2.442 ns, 2.649 ns after padding
   Tap clock_tap_gate_3              943 sinks, mean arrival 2.418 ns, 2.621 ns after padding
   Tap clock_tap_gate_4              634 sinks, mean arrival 2.442 ns, 2.649 ns after padding

On sign-off's parasitics the unit gates' taps then see the edge at 2.56 to
2.63 ns and the group tap at 2.64 to 2.69 ns, and the skew is 0.533 ns,
from an SRAM clock pin at 2.281 ns (its planned lead) to an FFT control
register at 2.814 ns. The whole clock comes about 0.29 ns later than in
release 1.3.

The skew of modes-7 was first read as 0.589 ns and that of modes-8 as
0.382 ns, which is what the commit message of 72a3499 gives. Those readings
took the flow's own extraction of the final layout, because the clock
report falls back to it where sign-off's extraction is older than the final
DEF. modes-7 was laid out again in a scratch build with the global-route
balance taken out, and it gave the same slack to the picosecond and the
0.753 ns above. modes-8's figures on sign-off's parasitics are those of
release-6, whose layout equals it byte for byte. In signoff-11 the clock
report also read the flow's extraction: a merge into the working tree
during that run changed ``tools/tools.mk``, so the layout stages ran again
(to the same result) and the final DEF came out newer than sign-off's
extraction.

Results
-------

.. list-table:: Layouts of release 1.4 (slow corner unless named)
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold, fast (ns)
     - Recovery, shift / functional (ns)
     - Skew (ns)
     - Hold cells
   * - Release 1.3 (release-5)
     - +0.657
     - +0.078
     - +2.77 / +2.56
     - 0.452
     - 1,082
   * - modes-1 (1.3's RTL)
     - +0.674
     - +0.094
     - +2.06 / +1.91
     - 0.505, on the flow's extraction
     - 1,309
   * - modes-4
     - +0.746
     - +0.057
     - +1.08 / +1.04
     - 0.429
     -
   * - modes-7
     - +0.651
     - +0.076
     - +3.75 / +3.98
     - 0.753
     - 1,583
   * - modes-8
     - +0.667
     - +0.071
     - +3.74 / +3.99
     - 0.533
     - 1,528

modes-8 is the layout of commit 72a3499, which signoff-11 and release-6
signed off. Skew is by the project's clock report on sign-off's parasitics.

.. list-table:: Hold cells by class at the fast corner (make hold-cells)
   :header-rows: 1

   * - Class
     - Release 1.3 (release-5)
     - modes-1
     - modes-8
   * - SRAM inputs
     - 888
     - 983
     - 981
   * - Scan shift
     - 77
     - 174
     - 391
   * - Output ports
     - 73
     - 127
     - 71
   * - Register port
     - 1
     - 1
     - 1
   * - Other functional paths
     - 43
     - 24
     - 84
   * - Reset, recovery and gate enables
     - 0
     - 0
     - 0
   * - Total
     - 1,082
     - 1,309
     - 1,528

The scan shift class grew most. In modes-1, on 1.3's RTL, the per-mode
reading put no more hold cells into the same databases than the free
reading had (clock stage 813 against 861, global route 236 against 240, ECO
stage 260 against 259), and the old flow with only ``place_density`` moved
from 0.60 to 0.601 gave 1,321, so that count follows the placement. In
release 1.4, 362 more flops sit behind gates, and a chain stitched by
location now crosses between gated trees more often, where the neighbours'
clocks differ. That was reasoned from the structure and not traced path by
path.

Not run or not traced
---------------------

- A hole in the trunk channel for the ``rst_n`` port buffer.
- The path-by-path cause of the scan shift hold cells.
- modes-2 to modes-7 were judged by the stage logs, the timing reports and
  the clock report, and no full sign-off was run on them.
