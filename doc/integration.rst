Tobago-DFE integration notes
============================

Tobago-DFE is the LTE-M downlink front end, one flat hard block in IHP SG13G2
with twelve SRAMs, clocked by ``clk`` at 122.88 MHz and with a register port
on ``reg_clk``. Every figure below names the run that made it, as in the run
table. ``views-1`` is ``make views`` at commit 2725b83 on the routed
layout of ``signoff-3``, rebuilt unchanged from commit 2ea9aea, and
``signoff-3`` is the last full sign-off run.

Hand-off views
--------------

``make views`` writes every view from the final layout database into
``build/views``. The abstract and the timing models are also committed under
``views/``, and sign-off holds the committed copies equal to the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Committed
   * - Abstract (LEF)
     - ``tobago_dfe.lef``
     - yes
   * - Timing models, slow 1.08 V 125 C, typical 1.2 V 25 C, fast 1.32 V -40 C
     - ``tobago_dfe_slow.lib``, ``tobago_dfe_typ.lib``, ``tobago_dfe_fast.lib``
     - yes
   * - Layout with the kit's cell and SRAM layouts merged
     - ``tobago_dfe.gds``
     - no
   * - Netlist without fill, routed DEF
     - ``tobago_dfe.v``, ``tobago_dfe.def``
     - no
   * - Parasitics, one file a corner
     - ``tobago_dfe_slow.spef``, ``_typ``, ``_fast``
     - no
   * - Functional and shift constraints as signed off
     - ``tobago_dfe_func.sdc``, ``tobago_dfe_shift.sdc``
     - no

The fast models use the SRAMs' fast view, which the kit gives at -55 C, with
the cells at -40 C.

Outline
-------

The block is meant to be placed in R0, so that ``clk`` comes in at its south-west corner
beside the clock generator. The LEF origin is the lower-left corner of the
die.

.. list-table::
   :header-rows: 1

   * - Box
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - Die
     - 0, 0
     - 2057.28, 1383.48
     - 2057.28 x 1383.48
   * - Core
     - 10.08, 11.34
     - 2047.20, 1372.14
     - 2037.12 x 1360.80

The abstract blocks Metal1 to TopMetal1 over the whole die, except a notch of
the layer's minimum spacing round each pin. TopMetal2 is free over the block
and belongs to the chip. The chip must keep a placement halo of 10 um round
the die, the same halo that the block keeps round its own SRAMs, so that the
dense pin groups on the south edge can be reached on Metal3 and Metal4.

Pins
----

Every signal pin is 0.2 um wide and reaches 0.72 um in from the die edge. Pins on the south and
north edges are on Metal4, and pins on the west and east edges are on Metal3.
Positions are the pin centres along the edge, in um from the die's lower-left
corner (x on the south and north edges, y on the west and east edges).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - south
     - Metal4
     - ``clk``, ``rst_n``
     - 78.24, 79.20
   * - south
     - Metal4
     - ``hop_data[31:0]``, ``hop_valid``, ``hop_ready``
     - 895.20 to 931.68
   * - south
     - Metal4
     - ``reg_addr[9:0]``, ``reg_rdata[31:0]``, ``reg_wdata[31:0]``,
       ``reg_req``, ``reg_we``, ``reg_ack``, ``reg_rst_n``, ``reg_clk``
     - 1028.64 to 1103.52 (``reg_clk`` at 1099.68)
   * - west
     - Metal3
     - ``s_axis_tdata[23:0]``, ``s_axis_tvalid``, ``s_axis_tready``
     - 692.58 to 717.78
   * - east
     - Metal3
     - ``m_axis_tdata[63:0]``, ``m_axis_tuser[7:0]``, ``m_axis_tlast``,
       ``m_axis_tvalid``, ``m_axis_tready``
     - 989.10 to 1148.70
   * - north
     - Metal4
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``, ``scan_en``
     - 934.56 to 1123.68

The LEF gives each pin's exact shape and its antenna figures.

Supply
------

The block has one supply, VDD and VSS at 1.2 V nominal. Its grid ends on
TopMetal1 (8 um straps at 50 um), and TopMetal2 is the chip's. The chip's
TopMetal2 straps must drop in at exactly the ten taps below, which are the
sources that sign-off's IR and current-density checks were given. The LEF
shows each rail's supply pins only there, as 8 x 8 um squares on TopMetal1
centred on each point, and blocks the rest of TopMetal1.

.. list-table:: Tap points (die coordinates, um)
   :header-rows: 1

   * - Tap
     - VDD
     - VSS
   * - south-west
     - 78.64, 16.34
     - 53.64, 16.34
   * - south-east
     - 2028.64, 16.34
     - 2003.64, 16.34
   * - north-west
     - 78.64, 1367.14
     - 53.64, 1367.14
   * - north-east
     - 2028.64, 1367.14
     - 2003.64, 1367.14
   * - centre
     - 1028.64, 691.74
     - 1053.64, 691.74

Each tap needs at least a 4 x 4 array of TopVia2 (0.9 um cuts at 1.96 um
pitch, 7.78 um square with the enclosure), which fits the 8 um pin. The array
follows from the specification's current limit, 70% of 60% of the LEF's
10 mA a cut at 1.25 times peak power, so 4.2 mA a cut, and from the grid's
sizing estimate of 44.4 mA at the centre tap and 7.7 mA at each corner tap
at 90 mW. The centre tap then carries 55.5 mA at 1.25 times that power,
which takes 14 cuts. The same limit on TopMetal2 (16 mA/um in the LEF) asks
for a chip strap at least 8.3 um wide where the whole centre-tap current
flows one way.

The workload's busiest window draws 35.7 mW (``signoff-3``, typical corner),
29.8 mA a rail at 1.2 V. Its static IR drop inside the block is 0.21% with
the taps as ideal sources, so the chip's own drop up to the taps adds to it.

.. list-table:: Tap currents at the workload's power (from the current-density script's tap report)
   :header-rows: 1

   * - Tap
     - VDD (mA)
     - VSS (mA)
     - Share of the 4.2 mA a cut limit with 16 cuts
   * - south-west
     - to be filled
     - to be filled
     - to be filled
   * - south-east
     - to be filled
     - to be filled
     - to be filled
   * - north-west
     - to be filled
     - to be filled
     - to be filled
   * - north-east
     - to be filled
     - to be filled
     - to be filled
   * - centre
     - to be filled
     - to be filled
     - to be filled

The table is filled from the current-density script's per-tap figures on the
final run. Until then, the via array above rests on the sizing estimate only.

Clocks
------

``clk`` enters on the south edge at x = 78.24 um, at the foot of the clock
trunk, and ``reg_clk`` on the south edge at x = 1099.68 um, beside the
register port. The insertion delay from each pin is written into the timing
models as the clock-tree path of the pin. The figures below are from an ideal
edge at the pin, without derates, on the flow's extraction (``views-1``).
The minimum of ``clk`` is an SRAM clock pin, which is clocked ahead of its
interface registers by design, and the maximum is a register.

.. list-table:: Insertion delay from the pin (ns)
   :header-rows: 1

   * - Pin
     - Slow, min
     - Slow, max
     - Typical, min
     - Typical, max
     - Fast, min
     - Fast, max
   * - ``clk``
     - 1.709
     - 2.138
     - 1.094
     - 1.385
     - 0.750
     - 0.984
   * - ``reg_clk``
     - 0.202
     - 0.206
     - 0.131
     - 0.133
     - 0.092
     - 0.094

Sign-off's own extraction reads ``clk`` at 1.78 to 2.26 ns (slow) and 0.79 to
1.05 ns (fast) on the same layout. ``signoff-3`` gives 2.317 ns at most,
because it also counts the ``sg13g2_buf_4`` that drives the pin.

What the block expects of the clock source:

- ``clk`` at 8.138 ns and ``reg_clk`` at 20 ns or slower, with no phase
  relation between them.
- Jitter and the chip's skew to the block's partner registers within the
  block's uncertainty of 0.25 ns for setup and 0.05 ns for hold.
- A clock pulse of at least 0.66 ns high and low at the slow corner (the
  models' minimum pulse width at any clock slew), which any duty cycle near
  50% meets.
- The chip's partner registers clocked at the block's mean register arrival,
  2.18 ns for ``clk`` and 0.36 ns for ``reg_clk`` at the slow corner
  (``signoff-3``, pin driver included). The port budgets count from that
  arrival, so the chip's clock tree must treat the block's clock pin as a
  sink with the models' clock-tree delay and balance it with the partners.
  Partners clocked at the pin's own arrival would instead see the block's
  inputs hold for up to 1.55 ns after the edge at the slow corner.
- A driver no weaker than ``sg13g2_buf_4`` near each clock pin. The ``clk``
  pin loads the driver with 20 fF and ``reg_clk`` with 66 fF.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the register port's
``reg_clk`` side. Both are asserted asynchronously, and each is released
inside the block through a two-stage synchronizer on its own clock, so the
chip needs no synchronizer of its own. No port accepts a transfer while the
logic behind it is in reset. The specification's Reset section states the
rule, and in short:

- ``rst_n`` alone returns the whole ``clk`` domain to its reset state. The
  SRAM contents are kept, ``s_axis_tready``, ``hop_ready`` and
  ``m_axis_tvalid`` stay low until release, and a packet in progress on
  ``m_axis`` ends without ``m_axis_tlast``. A register access in progress is
  still completed on the register port, at most once.
- ``reg_rst_n`` alone resets only the register port's side. ``reg_ack`` falls,
  ``reg_rdata`` clears and the ``clk`` domain runs on. An access that had
  reached the core is performed once, and the port takes a new request only
  when both sides of the internal handshake are idle.

Each reset input is timed to every flop it reaches within one ``clk`` period
(8.138 ns) and has no hold check.

Test
----

Every flop is a scan flop. There are eight chains, ``scan_in[i]`` to
``scan_out[i]``, and no chain crosses a clock domain, so the block has no
lockup latch. The chain lengths are from the stitch of the routed layout
(``views-1``, the same as ``signoff-3``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0, 1, 2, 3
     - ``clk``
     - 570 each
   * - 4, 5, 6
     - ``clk``
     - 569 each
   * - 7
     - ``reg_clk``
     - 90

While shifting, ``scan_en`` and ``test_mode`` are both 1 and both clocks run at
20 MHz (50 ns). ``scan_en`` selects the chain input of every flop and opens
every clock gate. ``test_mode`` bypasses the reset synchronizers, so the
tester drives the flops' resets straight from ``rst_n`` and ``reg_rst_n`` and
must hold them inactive while shifting. In functional use both are 0, and each
``scan_out`` is held low by an AND with ``test_mode``. A full load takes 570
shift cycles, 28.5 us at 20 MHz. Chain 7 can shift together with the others,
since the two clocks are never compared in a chain.

Port budgets
------------

Every port is registered inside the block. A budget is the share of the
cycle that the chip may use outside the block, counted from the block's mean
register arrival of the port's clock. For an input it covers the chip's
launch and wire, and for an output the wire and capture. The minimum outside
delay is 0 ns on every port, so the block holds with no delay outside it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional (ns)
     - Shift (ns)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``
     - ``clk``
     - 3.3
     - 3.3
   * - ``hop_data``, ``hop_valid``, ``hop_ready``
     - ``clk``
     - 3.7
     - 3.7
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``,
       ``m_axis_tready``
     - ``clk``
     - 4.1
     - 4.1
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 10.0
     - 10.0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 1.63
     - 10.0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 4.0
     - 10.0

The block was timed with an ``sg13g2_buf_4`` driving every input, clocks
included, and 20 fF on every output.

Timing models
-------------

The models are written from the functional constraints without the input
drivers, with ``scan_en`` and ``test_mode`` free, so each model holds the
arcs of both modes. The setup and hold arcs already include the sign-off
derates of 5%, while the delay arcs do not. The chip should therefore time
the block with its usual 5% cell derates, as for any other cell.

We compared four port arcs of each model with flat timing of the routed block
at the same corner, both with the same constraints (an ideal edge at the
clock pin, zero port delays, 20 fF loads and 5% derates). A setup figure is
the time before the clock edge at the pin that the input must be stable, and
a negative one means after it. Model and flat timing agree within 1 ps
(``views-1``):

.. list-table:: Port arcs, model against flat timing (ns)
   :header-rows: 1

   * - Arc
     - Slow, flat
     - Slow, model
     - Typical, flat
     - Typical, model
     - Fast, flat
     - Fast, model
   * - Setup of ``s_axis_tdata[0]``
     - -1.089
     - -1.089
     - -0.713
     - -0.713
     - -0.521
     - -0.521
   * - Setup of ``hop_valid``
     - 0.610
     - 0.611
     - 0.355
     - 0.356
     - 0.196
     - 0.197
   * - ``clk`` to ``m_axis_tvalid``, latest
     - 2.895
     - 2.896
     - 1.845
     - 1.845
     - 1.245
     - 1.245
   * - ``reg_clk`` to ``reg_ack``, latest
     - 0.837
     - 0.838
     - 0.529
     - 0.529
     - 0.354
     - 0.355

Both columns rest on the flow's extraction. Sign-off extracts each corner
itself, and on its extraction the clock tree reads slower at every corner. At
the slow corner the flat outputs then come up to 0.1 ns later (``clk`` to
``m_axis_tvalid`` 2.993 ns) and the input hold grows by up to 0.11 ns
(``s_axis_tdata[0]`` 1.608 ns against 1.511), while input setup shrinks by up
to 0.09 ns. The chip should keep 0.11 ns in hand on the block's outputs and on
input hold.

Left to the chip
----------------

These items were not checked at block level, and the chip's own sign-off must
cover them:

- Metal density after fill. The block's sign-off did not run the kit's
  density rules, and the block has no metal fill.
- The SRAMs inside the block. They are black boxes in the block's DRC and
  LVS, since the kit gives no layout for their bit cells.
- Parasitics by corner. The flow's extraction rules hold one process corner,
  so the three SPEF files and the models rest on one extraction. Sign-off
  extracted each corner itself, and its figures are the ones quoted as
  ``signoff-3``.
- The open items of the block's sign-off: the clock trunk is tapered to
  default width at its buffers' pins for 10.8 of 1,845 um, and one Metal1
  cell pin 47 um from the centre VDD tap carries 123% of the current-density
  limit in sign-off's current table.
- The abstract was read back into OpenROAD (234 signal pins and five supply
  pins a rail) but has not been placed or routed in a chip.
