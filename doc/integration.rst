Tobago-DFE integration notes
============================

Tobago-DFE is the LTE-M downlink front end, one flat hard block in IHP SG13G2
with twelve SRAMs, clocked by ``clk`` at 122.88 MHz and with a register port
on ``reg_clk``. Every figure below names the run that made it, as in the run
table. Release 1.1 adds fine clock gates and spare cells to release 1.0 on the
same outline, pin regions and supply taps. Its figures come from ``signoff-6``,
``make signoff`` on the layout of commit 557ee9c, which ends in SIGNOFF PASS
with 31 checks. The hand-off views of 1.1 are those committed in 557ee9c,
made from that layout. Release 1.0's figures, where they are given, come from
``signoff-4`` (commit ba93938, rebuilt by the release run release-1 on
9c25473) and ``views-2``, the ``make views`` step of that build. Release 1.2
is 1.1's layout with a metal-only patch, signed off in ``signoff-7``, whose
figures equal ``signoff-6``'s. Release 1.3 is a full implementation in 1.2's
slot, signed off in the release run ``release-5``. Release 1.4 adds clock
gates to 1.3 in 1.3's slot, signed off in the release run ``release-6``.
Release 1.5 recovers clock insertion, skew and hold cells in 1.4's slot,
signed off in the release run ``release-7``. Its hand-off views are those
committed for 1.5, which release-7 rebuilds byte for byte, and the next
section says what changed. Release 1.6 is 1.5's layout with a metal-only
patch (release-8), release 1.7 lays 1.6's RTL out afresh in a compact
outline, and release 1.8 mends three faults of that RTL and is laid out
afresh in 1.7's outline (the next two sections). Figures of 1.1 below stand
for 1.5 only where a section says so, and sections below that give the
outline, pins, taps or spare sites give releases up to 1.6 unless they name
1.7 or 1.8.

Taking release 1.8
------------------

Release 1.8 mends three faults of release 1.7's RTL and is laid out afresh
in 1.7's outline. Its ports, pin shapes, die, core and supply taps are
1.7's, and sign-off's ``frozen`` check holds the ports, pins and outline to
1.7's final layout, rebuilt from 2622214. It drops into 1.7's slot, but its
cells, wires, scan chains and timing models are new. Its figures come from
the release run named in the README and from signoff-19, on the same
layout.

The three mends change what is seen at the ports only in these cases, each
of which the specification now states:

- ``hop_ready`` is low after the edge at which a write that clears
  ``CTRL.run`` is performed, so a command raised after that edge waits on
  the link until run is set again. 1.7 could accept it one edge later. After
  a write that sets run, ``hop_ready`` rises at the edge of the write, one
  edge earlier than in 1.7.
- A write of AGC during settling applies to each settling sample whole,
  with both fields old or both new (Interface, Where requests meet).
- A core reset that falls close to the edge at which a state-memory write
  reaches the SRAM may leave at most the entry being written undefined. In
  1.7 it could also overwrite entry 0 or another entry whose address bits
  the live entry's include.

No register, reset value or port changes, and the ID register is unchanged.

- **Abstract.** The pins of ``tobago_dfe.lef`` equal 1.7's, shape for shape.
  The obstructions and the antenna figures of 211 pins differ
  (``make view-changes``, against 1.7's committed views).
- **Scan chains are new.** Two more flops make 4,080 on the same eight
  chains and ports: 570 on each of chains 0 to 6 on ``clk`` and 90 on
  ``reg_clk``, in a new order. Test patterns must be generated again from
  1.8's netlist and ``views/tobago_dfe_scan_chains.txt``.
- **Spare sites.** The 76 sites keep 1.7's grid points and cells, and their
  cells lie within a few microns of 1.7's places. The table under Spare
  cells gives 1.8's.
- **Timing models are new.** Of 491 arcs in each model none was added or
  removed, and 480 to 488 moved by more than 1 ps. The table gives the
  largest move of each port group at the reference point of 0.1 ns
  transition and 0.01 pF load.

.. list-table:: Largest move of each port group, release 1.8 against 1.7 (ps, a positive figure is a longer setup or hold, or a later output)
   :header-rows: 1

   * - Arc
     - Slow
     - Typical
     - Fast
   * - ``hop_valid`` setup, hold to ``clk``
     - +380, -194
     - +225, -83
     - +160, -55
   * - ``hop_data`` setup, hold to ``clk``
     - -192, -210
     - -113, -126
     - -72, -85
   * - ``m_axis_tready`` setup, hold to ``clk``
     - -725, +112
     - -501, +93
     - -371, +80
   * - ``m_axis_tdata``, ``tuser``, ``tlast``, ``tvalid`` from ``clk``
     - +633
     - +403
     - +266
   * - ``rst_n`` recovery to ``clk``, to ``reg_clk``
     - -717, -287
     - -226, -169
     - +54, -106
   * - ``reg_rst_n`` recovery to ``reg_clk``
     - +211
     - +130
     - +82
   * - ``reg_addr``, ``reg_wdata``, ``reg_we``, ``reg_req`` setup, hold to ``reg_clk``
     - +209, -197
     - +123, -115
     - +72, -66
   * - ``s_axis_tdata`` setup, hold to ``clk``
     - -148, +118
     - -96, +78
     - -62, +52
   * - ``s_axis_tvalid`` setup, hold to ``clk``
     - -192, +77
     - -130, +64
     - -95, +59
   * - ``scan_en`` setup, hold to ``clk``
     - +2,398, -158
     - +1,319, -78
     - +698, -32
   * - ``scan_en`` setup, hold to ``reg_clk``
     - +2,232, -1,381
     - +1,303, -791
     - +750, -450
   * - ``scan_in`` setup, hold
     - -685, +592
     - -378, +322
     - -197, +186
   * - ``scan_out`` from ``clk``, from ``reg_clk``
     - -943, +576
     - -583, +320
     - -375, +169
   * - ``test_mode`` setup, hold to ``clk``
     - -295, +50
     - -98, +27
     - -38, +12

``reg_rdata`` and ``reg_ack`` moved by less than 60 ps. The output ports
are up to 0.63 ns later at the slow corner, and ``m_axis_tready``'s setup
0.73 ns shorter. The chip must take 1.8's models and time its paths to the
block again. Sign-off times every port against its budget in both modes at
every corner (signoff-19).

Taking release 1.7
------------------

Release 1.7 is release 1.6's RTL laid out afresh in a smaller outline, for a
chip floorplan that gives the front end less room. Its function, registers,
ports, pin edges and pin order are 1.6's, but its outline, pin and tap
coordinates, cells, wires, scan chains and timing models are new, so it does
not drop into 1.6's slot. Its figures come from the release run named in the
README and from signoff-17, on the same layout.

- **Outline.** The die is 1,893.60 x 1,262.52 um (2,390,708 um2, 1.4999:1),
  against 2,057.28 x 1,383.48 um (2,846,206 um2) for releases 1.0 to 1.6.
  The core is 1,873.44 x 1,239.84 um with its lower-left corner at
  (10.08, 11.34) um, the same margin as before. The SRAMs keep their
  orientations, with new places (:doc:`physical`, Compact outline of
  release 1.7).
- **Pins.** Every pin keeps its edge, layer and order along the edge, and
  sign-off's ``frozen`` check holds the ports and the pin order to release
  1.6's, rebuilt from 95da7a5. The south pins keep their coordinates:
  ``clk`` at x = 78.24 um and ``rst_n`` at 79.20 um, the hop pins from 895.20
  to 926.88 um and the register pins from 1,028.64 to 1,103.52 um. The 26
  sample pins on the west edge move 20.58 um south (y = 672.00 to
  693.00 um), the 75 output pins on the east edge 120.96 um south
  (y = 737.10 to 1,031.10 um), and the 18 scan and test pins on the north
  edge are packed in their order between x = 923.52 and 970.08 um. The
  exact rectangles are in ``views/tobago_dfe.lef`` and
  ``constraints/pins.tsv``.
- **Supply taps.** Five taps a rail on TopMetal1, 8 x 8 um, centred at:

  .. list-table::
     :header-rows: 1

     * - Tap
       - VDD (um)
       - VSS (um)
     * - South-west
       - 46.80, 16.34
       - 21.80, 16.34
     * - South-east
       - 1,846.80, 16.34
       - 1,871.80, 16.34
     * - North-west
       - 46.80, 1,246.18
       - 21.80, 1,246.18
     * - North-east
       - 1,846.80, 1,246.18
       - 1,871.80, 1,246.18
     * - Centre
       - 946.80, 631.26
       - 971.80, 631.26

  The chip's TopMetal2 straps must drop onto these ten points. Sign-off's
  IR check feeds the rails there and nowhere else.
- **Abstract.** ``tobago_dfe.lef`` has the new size, the moved pins (121
  pins including the two supplies), new obstructions on Metal1 to TopMetal1
  and new antenna figures on 224 pins (``make view-changes``).
- **Scan chains are new.** They are stitched after the clock tree, at the
  same lengths as in 1.6 (570, 570, 570, 570, 570, 569, 569 on ``clk`` and
  90 on ``reg_clk``, 4,078 flops) and on the same ports, with
  other flops in another order. Test patterns must be generated again from
  1.7's netlist and ``views/tobago_dfe_scan_chains.txt``.
- **Timing models are new.** Of 491 arcs in each model none was added or
  removed, and 488 to 490 moved by more than 1 ps (``make view-changes``
  on the views of signoff-16, which signoff-17 rebuilds). The table gives
  the largest move of each port group at the reference point of 0.1 ns
  transition and 0.01 pF load. The output ports are 0.4 ns earlier at the
  slow corner, since the output buffers and their registers now stand
  nearer the east edge's pins. The scan enable's arcs move most, by its new
  buffer tree, inside its 50 ns shift period.

.. list-table:: Largest move of each port group, release 1.7 against 1.6 (ps, a positive figure is a longer setup or hold, or a later output)
   :header-rows: 1

   * - Arc
     - Slow
     - Typical
     - Fast
   * - ``s_axis_tdata`` setup, hold to ``clk``
     - +175, -163
     - +119, -113
     - +80, -76
   * - ``s_axis_tvalid`` setup, hold to ``clk``
     - -642, +97
     - -319, -30
     - -158, -30
   * - ``hop_data`` setup, hold to ``clk``
     - -764, +630
     - -429, +334
     - -248, +154
   * - ``hop_valid`` setup, hold to ``clk``
     - -685, +461
     - -374, +242
     - -200, +144
   * - ``m_axis_tready`` setup, hold to ``clk``
     - +749, -196
     - +511, -124
     - +378, -84
   * - ``m_axis_tdata``, ``tuser``, ``tlast``, ``tvalid`` from ``clk``
     - -448
     - -281
     - -191
   * - ``reg_wdata`` setup, hold to ``reg_clk``
     - -296, +270
     - -174, +156
     - -103, +91
   * - ``reg_rdata`` from ``reg_clk``
     - -90
     - -58
     - -37
   * - ``rst_n`` recovery to ``clk``, to ``reg_clk``
     - +375, +396
     - -102, +239
     - -57, +150
   * - ``scan_en`` setup, hold to ``clk``
     - +1,626, -264
     - +1,142, -187
     - +810, -128
   * - ``scan_en`` setup, hold to ``reg_clk``
     - -3,790, +1,931
     - -2,144, +1,190
     - -1,209, +738
   * - ``test_mode`` setup, hold to ``clk``
     - +1,218, -188
     - +619, -97
     - +326, -44
   * - ``scan_out`` from ``clk``, from ``reg_clk``
     - -756, -596
     - -483, -328
     - -318, -169

Every other port group moved by less than 100 ps. The chip must take 1.7's
models and time its paths to the block again. Sign-off times every port
against its budget in both modes at every corner (signoff-17).

Taking release 1.6
------------------

Release 1.6 is release 1.5's layout with one metal-only change: STATUS bit 3,
``command_error``, which a hop command with a start_symbol of 7 or a
start_slot above 19 sets (the specification's subsection "Malformed
commands"). The command itself is still taken as given. Fifteen spare cells
of three sites make the logic, one of them the spare flop
``spare_7_2_dfrbpq_0``, and no cell was added, moved or resized. A chip
built on release 1.5 takes 1.6 as follows.

- The pins and the supply taps are unchanged. Sign-off's ``frozen`` check
  against release 1.5's final layout, rebuilt from commit fafe620, finds the
  ports, pin shapes, pin order and outline equal, every cell in its place
  with its master (``base_layers``, ``placement``), the clock tree equal but
  for the used flop and its three pads, and TopVia1 to TopMetal2 equal.
- The abstract ``tobago_dfe.lef`` equals 1.5's.
- The GDS differs from 1.5's on Metal1 to Metal5 and their vias alone, in
  the 40 nets that the patch rewired (:doc:`../runs/eco_patch`).
- **The scan chain view changed.** Chain 4 gains the used flop between
  ``u_hop_ctrl.write_data1[52]`` and ``u_hop_ctrl.write_data1[55]`` and now
  holds 570 flops, as chains 0 to 3 do, so no pattern shifts longer. The flop
  takes the chain through a MUX2 whose select is ``scan_en``. Test patterns
  must be generated again from 1.6's netlist and
  ``views/tobago_dfe_scan_chains.txt``. Patterns of 1.5 do not fit 1.6: they
  miss the flop in chain 4 and expect 0 from bit 3 of a STATUS read.
- The timing models are new only at the hop port. Of 491 timing groups in
  each model none was added or removed, and 43 (slow), 38 (typical) and 35
  (fast) moved by more than 1 ps (``make view-changes`` on the views of
  signoff-15). The arcs that moved by more than 15 ps are all in the table,
  at the reference point of 0.1 ns transition and 0.01 pF load. Every other
  arc moved by 14 ps or less, by coupling to the new wires. Input
  capacitance changed by 1 to 5% on six ``hop_data`` pins.
- Software that must tell release 1.6 from 1.5 cannot use the ID register,
  which is unchanged, and 1.5 reads bit 3 of STATUS as zero.

.. list-table:: Arcs that moved by more than 15 ps, release 1.6 against 1.5 (ps, a positive figure is a longer setup or hold)
   :header-rows: 1

   * - Arc
     - Slow
     - Typical
     - Fast
   * - ``hop_data[6]``, ``[7]``, ``[8]``, ``[11]``, ``[12]``, ``[13]``
       setup to ``clk``
     - +1,165 to +1,591
     - +665 to +942
     - +405 to +573
   * - the same, hold to ``clk``
     - -64 to -137
     - -40 to -75
     - -23 to -42
   * - ``hop_valid`` setup, hold to ``clk``
     - +95, -67
     - +58, -40
     - +39, -28

The six ``hop_data`` bits are start_symbol and start_slot bits 2 to 4, which
now also reach the flag through its site beside the hop port. Their setup at
the slow corner is 0.74 ns at most after the clock edge at the block's pin,
within the port budget of 3.7 ns that sign-off checks.

Taking release 1.5
------------------

Release 1.5 is a clock and hold-cell recovery of release 1.4 in 1.4's slot.
The RTL is 1.4's, and the final netlist is proved equal to 1.4's RTL with the
clock gates standing for enables (``make equivalence-1-4``). The clock tree
below the branch, the scan chains and most cells and wires are new. A chip
built on release 1.4 takes 1.5 as follows.

- The pins and the supply taps are unchanged. Sign-off's ``frozen`` check
  against release 1.4's final layout, rebuilt from commit a5e95c4, finds the
  ports, the pin shapes, their order on each edge and the outline equal, and
  the layers TopVia1, TopMetal1, TopVia2 and TopMetal2 equal, which carry the
  straps and the ten taps (signoff-12 and release-7).
- The abstract ``tobago_dfe.lef`` has the same pins, size and obstructions as
  1.4's. The antenna figures of 226 pins differ.
- The GDS is new below TopVia1.
- **The scan chains are new.** They are stitched after the clock tree, in the
  order of its branches, so each chain holds other flops in another order
  than in 1.4, at the same lengths (570, 570, 570, 570, 569, 569, 569 on
  ``clk`` and 90 on ``reg_clk``) and on the same ports. Test patterns must be
  generated again from 1.5's netlist and the chain view
  ``views/tobago_dfe_scan_chains.txt``, which lists each chain's flops in
  shift order from ``scan_in[N]`` to ``scan_out[N]``, traced on the final
  database.
- The timing models are new, and the chip must take 1.5's and time its paths
  to the block again. Of 491 timing groups in each model, all moved by more
  than 1 ps, none was added or removed, and 227 to 229 pins changed
  capacitance by more than 1% (``make view-changes`` on the views of layout
  clk15-20). The table gives the largest move of each port group at the
  reference point of 0.1 ns transition and 0.01 pF load.

.. list-table:: Largest move of each port group, release 1.5 against 1.4 (ps, a positive figure is later or longer)
   :header-rows: 1

   * - Arc
     - Slow
     - Typical
     - Fast
   * - ``hop_valid`` setup, hold to ``clk``
     - +583, -172
     - +260, -104
     - +106, -80
   * - ``hop_data`` setup, hold to ``clk``
     - +741, -671
     - +431, -391
     - +276, -251
   * - ``hop_ready`` from ``clk``
     - -13
     - -64
     - -86
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid`` from ``clk``
     - -589
     - -369
     - -237
   * - ``m_axis_tlast`` from ``clk``
     - -95
     - -71
     - -61
   * - ``m_axis_tready`` setup, hold to ``clk``
     - +394, -178
     - +209, -126
     - +117, -98
   * - ``s_axis_tdata``, ``s_axis_tvalid`` setup, hold to ``clk``
     - +656, -268
     - +350, -202
     - +221, -176
   * - ``s_axis_tready`` from ``clk``
     - +187
     - +35
     - -59
   * - ``rst_n`` setup to ``clk``
     - +1290
     - +629
     - +255
   * - ``reg_wdata`` setup, hold to ``reg_clk``
     - -180, +187
     - -125, +130
     - -89, +92
   * - ``reg_req``, ``reg_we``, ``reg_addr`` setup, hold to ``reg_clk``
     - -128, +141
     - -96, +103
     - -75, +79
   * - ``reg_rdata``, ``reg_ack`` from ``reg_clk``
     - +189
     - +117
     - +77
   * - ``scan_out`` from ``clk`` and ``reg_clk``, and from ``test_mode``
     - -796
     - -526
     - -355
   * - ``scan_en``, ``test_mode`` setup, hold to ``clk`` and ``reg_clk``
     - +1540, -340
     - +676, -251
     - +235, -213
   * - ``scan_in`` setup, hold to ``clk``
     - +604, -591
     - +321, -325
     - -179, -168

The clock reaches the registers about 0.4 ns earlier than in 1.4 (a trunk
of four buffers in place of seven, and no pads from placement estimates),
so the data inputs' setup arcs grow, their hold arcs shrink, and the outputs
come out earlier, all by a few hundred picoseconds. The scan ports move with
the new chains. ``scan_en`` must be stable 7.19 ns before a ``reg_clk`` edge
at the slow corner (5.86 ns in 1.4), which the 10 ns of the shift budget
still covers. ``rst_n``'s arc to ``clk`` grows by 1.29 ns to 4.08 ns at the
slow corner, since its buffer now stands at the pin and drives the wire to
the reset tree itself. The reset is asynchronous and its release is
synchronized inside the block, so the arc bounds the release's own timing
alone. Every port still meets its budget against the block's mean clock
arrival in both modes at every corner (signoff-12).

Input capacitance at the slow corner:

.. list-table:: Input capacitance of the reset and test ports, slow corner (fF)
   :header-rows: 1

   * - Port
     - Release 1.2
     - Release 1.3
     - Release 1.4
     - Release 1.5
   * - ``scan_en``
     - 5.4
     - 44.1
     - 3.6
     - 3.7
   * - ``test_mode``
     - 11.6
     - 22.8
     - 3.5
     - 3.7
   * - ``reg_rst_n``
     - 4.4
     - 4.4
     - 3.7
     - 4.3
   * - ``rst_n``
     - 4.7
     - 13.7
     - 11.9
     - 3.7

``rst_n``'s buffer now stands on the row site at its pin, in an opening of
the trunk channel's blockage (:doc:`../runs/rst_n_buffer`).

Taking release 1.4
------------------

Release 1.4 is a power release of release 1.3 in 1.3's slot: new clock
gates in the hop controller, the SRAM wrappers and the input buffers, and a
flow that reads its constraints by mode. The function is 1.3's, proved equal
with the gates standing for enables (:doc:`verification`). A chip built on
release 1.3 takes 1.4 as follows.

- The pins and the supply taps are unchanged. Sign-off's ``frozen`` check
  against release 1.3's final layout, rebuilt from commit 6012759, finds the
  ports, the pin shapes, their order on each edge and the outline equal, and
  the layers TopVia1, TopMetal1, TopVia2 and TopMetal2 equal, which carry the
  straps and the ten taps (signoff-11 and the release run). The pin
  positions below and the taps under Supply are those of 1.2 and 1.3.
- The abstract ``tobago_dfe.lef`` has the same pins, size and obstructions as
  1.3's, shape for shape. Only antenna figures differ.
- The GDS is new below TopVia1.
- The timing models are new, and the chip must take 1.4's and time its paths
  to the block again. Of 491 timing groups in each model, 490 (slow), 486
  (typical) and 483 (fast) moved by more than 1 ps, none was added or
  removed, and 224 pins changed capacitance by more than 1%
  (``make view-changes`` at 753b0be, on the views committed for 1.4, which
  also lists every arc). The table gives the largest move of each port group
  at the reference point of 0.1 ns transition and 0.01 pF load.

.. list-table:: Largest move of each port group, release 1.4 against 1.3 (ps, a positive figure is later or longer)
   :header-rows: 1

   * - Arc
     - Slow
     - Typical
     - Fast
   * - ``hop_valid`` setup, hold to ``clk``
     - +1053, -411
     - +630, -217
     - +410, -130
   * - ``hop_data`` setup, hold to ``clk``
     - +218, -183
     - +118, -98
     - -103, +107
   * - ``hop_ready`` from ``clk``
     - +197
     - +156
     - +128
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid`` from ``clk``
     - +732
     - +453
     - +290
   * - ``m_axis_tlast`` from ``clk``
     - +312
     - +197
     - +134
   * - ``m_axis_tready`` setup, hold to ``clk``
     - -194, +143
     - -124, +92
     - -87, +62
   * - ``s_axis_tdata``, ``s_axis_tvalid`` setup, hold to ``clk``
     - +209, +147
     - -159, +144
     - -141, +141
   * - ``s_axis_tready`` from ``clk``
     - +44
     - +72
     - +82
   * - ``rst_n`` setup to ``clk``
     - +280
     - +154
     - +108
   * - ``reg_rst_n`` setup to ``clk``
     - +279
     - +177
     - +109
   * - ``reg_wdata`` setup, hold to ``reg_clk``
     - +214, -196
     - +135, -122
     - +86, -76
   * - ``reg_req``, ``reg_we``, ``reg_addr`` setup, hold to ``reg_clk``
     - +47, -42
     - +31, -28
     - +19, -17
   * - ``reg_rdata``, ``reg_ack`` from ``reg_clk``
     - +56
     - +38
     - +24
   * - ``reg_clk`` minimum period
     - -435
     - -294
     - -222
   * - ``scan_out`` from ``clk``, and from ``test_mode``
     - -618, +368
     - -377, +234
     - -221, +150
   * - ``scan_en``, ``test_mode`` setup, hold to ``clk`` and ``reg_clk``
     - +4852, -3017
     - +3022, -1879
     - +1928, -1202
   * - ``scan_in`` setup, hold to ``clk``
     - -338, +367
     - -227, +244
     - -137, +150

The test controls move most. Release 1.3's flow timed ``scan_en`` against
the functional port budget of ``clk`` and sped up its tree, although
sign-off holds it still in the functional mode and gives it 10 ns while
shifting. Release 1.4 repairs by mode, so the ``scan_en`` tree is built for
slew and load alone: ``scan_en`` must now be stable 5.86 ns before a
``reg_clk`` edge at the slow corner (1.01 ns in 1.3), which the 10 ns of the
shift budget covers. The hop inputs move back towards release 1.2's
figures, and the output stream's clock-to-output grows by up to 0.73 ns at
the slow corner. Every port still meets its budget against the block's mean
clock arrival in both modes at every corner (signoff-11).

The reset and test inputs now meet a fixed ``sg13g2_buf_1`` at the pin, and
the scan outputs are driven by one, so their loads fell and the scan outputs'
``max_capacitance`` is that cell's 0.3 pF (``scan_out[7]`` had 1.2 pF in
1.3). Input capacitance at the slow corner:

.. list-table:: Input capacitance of the reset and test ports, slow corner (fF)
   :header-rows: 1

   * - Port
     - Release 1.2
     - Release 1.3
     - Release 1.4
   * - ``scan_en``
     - 5.4
     - 44.1
     - 3.6
   * - ``test_mode``
     - 11.6
     - 22.8
     - 3.5
   * - ``reg_rst_n``
     - 4.4
     - 4.4
     - 3.7
   * - ``rst_n``
     - 4.7
     - 13.7
     - 11.9

``rst_n`` keeps a wire of about 110 um to its buffer, because its pin lies
under the clock trunk's channel, which holds no logic, and beside
``u_state0``'s halo (:doc:`../runs/flow_modes`). The chip's reset driver
must drive 12.2 fF at the fast corner.

Taking release 1.3
------------------

Release 1.3 is a full implementation of release 1.2's RTL in 1.2's slot
(:doc:`physical`, released slot). A chip built on release 1.2 takes 1.3
as follows.

- The pins and the supply taps are unchanged. Sign-off's ``frozen`` check
  against 1.2's final layout, rebuilt from its commit, finds the ports, the
  pin shapes, their order on each edge and the outline equal, and the layers
  TopVia1, TopMetal1, TopVia2 and TopMetal2 equal, which carry the straps and
  the ten taps (release-5). The pin positions below and the taps under
  Supply are therefore those of 1.2.
- The abstract ``tobago_dfe.lef`` has the same pins, size and obstructions as
  1.2's, shape for shape. Only the antenna figures of 220 of its 236 pins
  differ, since the cells and wires behind the pins are new
  (``make view-changes`` at 6012759, against 1.2's views).
- The GDS is new below TopVia1: cells, fill, clock tree, signal wires and the
  spare sites. Nothing is on TopMetal2.
- The timing models are new, and the chip must take 1.3's and time its paths
  to the block again. The table gives the largest move of each port group at a
  reference point of 0.1 ns transition and 0.01 pF load, from
  ``make view-changes`` at 6012759 on the committed views of release 1.3
  (release-5), which also lists every arc. Of 491 timing groups in each model, 489 (slow),
  483 (typical) and 475 (fast) moved by more than 1 ps, none was added or
  removed, and 229 pins changed capacitance by more than 1%.

.. list-table:: Largest move of each port group, release 1.3 against 1.2 (ps, a positive figure is later or longer)
   :header-rows: 1

   * - Arc
     - Slow
     - Typical
     - Fast
   * - ``hop_valid`` setup, hold to ``clk``
     - -1290, +697
     - -764, +439
     - -484, +308
   * - ``hop_data`` setup, hold to ``clk``
     - -204, +165
     - -134, +110
     - -103, +86
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid`` from ``clk``
     - -322
     - -197
     - -118
   * - ``m_axis_tlast`` from ``clk``
     - -178
     - -111
     - -69
   * - ``m_axis_tready`` setup to ``clk``
     - +230
     - +148
     - +94
   * - ``s_axis_tdata``, ``s_axis_tvalid`` setup, hold to ``clk``
     - +99, -92
     - +53, -44
     - +29, -21
   * - ``rst_n`` setup to ``clk``
     - +172
     - +112
     - +77
   * - ``reg_rst_n`` setup to ``clk``
     - +210
     - +133
     - +82
   * - ``reg_wdata`` setup, hold to ``reg_clk``
     - -171, +149
     - -107, +93
     - -68, +60
   * - ``reg_req``, ``reg_addr`` setup, hold to ``reg_clk``
     - -109, +98
     - -68, +61
     - -45, +41
   * - ``reg_clk`` minimum period
     - +141
     - +111
     - +118
   * - ``scan_out`` from ``clk``
     - +705
     - +433
     - +260
   * - ``scan_en``, ``test_mode`` setup, hold to ``clk``
     - -250, +308
     - -151, +198
     - -110, +134
   * - ``scan_in`` setup, hold to ``clk``
     - -190, +172
     - -129, +117
     - -78, +70

The hop inputs and the output stream move most, because release 1.2 padded
their paths with hold cells at a margin of 0.1 ns and release 1.3 repairs
hold at 0.05 ns outside the SRAMs, and their registers now sit elsewhere.
``hop_valid`` may now arrive up to 0.76 ns after the clock edge at the pin at
the slow corner, and must hold for 1.48 ns. Every port still meets its budget
against the block's mean clock arrival in both modes at every corner
(release-5). The ``scan_en`` input capacitance rose from 5.4 to 44.1 fF at
the slow corner. The flow times ``scan_en`` against ``clk`` with its port
budget, and its setup repair gave the port buffer a larger cell, although
sign-off holds ``scan_en`` still in functional mode and gives it 10 ns while
shifting. The chip's scan driver must drive that load.

Hand-off views
--------------

``make views`` writes every view from the final layout database into
``build/views``. The abstract, the timing models and the scan chain order
are also committed under ``views/``, and sign-off holds the committed copies
equal to the rebuilt ones.
In ``signoff-6`` the committed LEF equals the rebuilt one byte for byte, and
no entry of the three committed Liberty files differs from the rebuilt ones.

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
   * - Scan chain order, traced on the final database (Test below)
     - ``tobago_dfe_scan_chains.txt``
     - yes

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
     - 895.20 to 926.88
   * - south
     - Metal4
     - ``reg_addr[9:0]``, ``reg_rdata[31:0]``, ``reg_wdata[31:0]``,
       ``reg_req``, ``reg_we``, ``reg_ack``, ``reg_rst_n``, ``reg_clk``
     - 1028.64 to 1103.52 (``reg_clk`` at 1090.08)
   * - west
     - Metal3
     - ``s_axis_tdata[23:0]``, ``s_axis_tvalid``, ``s_axis_tready``
     - 692.58 to 713.58
   * - east
     - Metal3
     - ``m_axis_tdata[63:0]``, ``m_axis_tuser[7:0]``, ``m_axis_tlast``,
       ``m_axis_tvalid``, ``m_axis_tready``
     - 858.06 to 1152.06
   * - north
     - Metal4
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``, ``scan_en``
     - 933.60 to 1123.68

The positions are those of the LEF of 1.1, which 1.2 and 1.3 keep. Up to 1.1 the
pins were placed again with each layout, so 196 of the 234 signal pins stand
elsewhere in their regions than in release 1.0, and the ``m_axis`` and north
ranges and the place of ``reg_clk`` changed. Release 1.3 and every later
build place every pin from a table taken from 1.2's final layout, so they
keep these positions, and sign-off's frozen check holds them. The LEF gives each pin's exact shape and its antenna figures.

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

The workload's busiest window draws 27.80 mW (``signoff-6``, typical
corner), 23.17 mA a rail at 1.2 V. Its static IR drop inside the block is
0.17% on VDD and 0.19% on VSS with the taps as ideal sources, and 0.21% and
0.24% at 1.25 times that power. The chip's own drop up to the taps adds to
it, and the two levels share the specification's 2%. :doc:`power` gives the
figures, with those of release 1.0 (35.98 mW, 0.23% and 0.21%).

The chip joins its TopMetal2 straps to the pins with TopVia2 (0.9 um cuts at
1.96 um pitch). The specification's current limit is 70% of 60% of the LEF's
10 mA a cut at 1.25 times peak power, so 4.2 mA a cut. The table gives each
tap's current as the current-density script reads it from sign-off's tables,
the least number of cuts at 1.25 times, and the share of the limit that a
4 x 4 array carries. The currents include the SRAMs' current from their
abstract power model, so they are estimates.

.. list-table:: Tap currents and TopVia2 at each tap (``signoff-6``)
   :header-rows: 1

   * - Tap
     - VDD at peak power (mA)
     - VSS at peak power (mA)
     - VDD, VSS at 1.25 times (mA)
     - Least cuts, VDD and VSS
     - Share of the limit with 4 x 4 cuts, VDD and VSS
   * - south-west
     - 1.400
     - 1.488
     - 1.750, 1.860
     - 1, 1
     - 3%, 3%
   * - south-east
     - 4.315
     - 4.119
     - 5.394, 5.149
     - 2, 2
     - 8%, 8%
   * - north-west
     - 2.830
     - 3.374
     - 3.538, 4.217
     - 1, 2
     - 5%, 6%
   * - north-east
     - 3.640
     - 4.497
     - 4.550, 5.621
     - 2, 2
     - 7%, 8%
   * - centre
     - 10.980
     - 9.686
     - 13.726, 12.107
     - 4, 3
     - 20%, 18%

We ask for a 4 x 4 array of TopVia2 at every tap. It is 7.78 um square with
the enclosure, so it fits the 8 um pin, and it keeps the busiest tap at 20% of
the limit. The same limit on TopMetal2 (16 mA/um in the LEF, so 6.72 mA/um)
asks for a chip strap at least 2.05 um wide at the centre VDD tap where the
whole tap current flows one way, 1.81 um at the centre VSS tap and 0.84 um at
any corner tap. In release 1.0 these were 2.63, 2.31 and 1.07 um.

Sign-off's power run under-counts the SRAMs behind clock gates. With their
clock energy taken from the counted accesses the block draws about 30.65 mW
(``signoff-6``, ``scripts/sram_rates.py``), and release 1.0 38.83 mW. The grid
was solved at the counted power for 1.0 only (``sram-1``,
:doc:`../runs/sram_power`). There the centre taps carried 18.67 mA (VDD) and
16.38 mA (VSS) at 1.25 times and the busiest corner tap 8.14 mA (north-east
VSS), so the chip straps must be at least 2.78 um wide at the centre VDD tap,
2.44 um at the centre VSS tap and 1.21 um at any corner tap. The SRAM current
that the count adds is the same in 1.1, and every tap of 1.1 carries less
than in 1.0, so these widths also cover 1.1. Added to the currents of
``signoff-6``, the increments of ``sram-1`` give 14.76 mA and 13.03 mA at the
centre taps at 1.25 times, or 2.20 um and 1.94 um of strap. We keep asking for
the straps of 1.0's counted power, so a chip that is sized for 1.0 needs no
change, and a 4 x 4 array of TopVia2 is enough at every tap.

Clocks
------

``clk`` enters on the south edge at x = 78.24 um, at the foot of the clock
trunk, and ``reg_clk`` on the south edge at x = 1090.08 um, beside the
register port. The insertion delay from each pin is written into the timing
models as the clock-tree path of the pin. The figures below are those paths at
zero input slew in the models of 1.1. For release 1.0 they equalled an ideal
edge at the pin without derates, on the flow's extraction, within 1 ps
(``views-2``), and that comparison was not repeated for 1.1. By the clock
report the minimum of ``clk`` is an SRAM clock pin (``u_outbuf0``), which is
clocked ahead of its interface registers by design, and the maximum is a
register.

.. list-table:: Insertion delay from the pin (ns), models of 1.1
   :header-rows: 1

   * - Pin
     - Slow, min
     - Slow, max
     - Typical, min
     - Typical, max
     - Fast, min
     - Fast, max
   * - ``clk``
     - 1.906
     - 2.379
     - 1.224
     - 1.549
     - 0.837
     - 1.088
   * - ``reg_clk``
     - 0.563
     - 0.579
     - 0.354
     - 0.374
     - 0.243
     - 0.253

Against release 1.0 (1.760 to 2.189 ns for ``clk`` and 0.203 to 0.205 ns for
``reg_clk`` at the slow corner) the clock gates add 0.15 to 0.19 ns to ``clk``.
``reg_clk`` now passes the register bridge's two clock gates and gains
0.37 ns. The project's clock report on sign-off's slow parasitics in
``signoff-6`` gives 2.042 to 2.611 ns for ``clk`` and 0.644 to 0.663 ns for
``reg_clk``, because it also counts the ``sg13g2_buf_4`` that drives the pin,
and sign-off's extraction reads the tree slower than the flow's.
The same report gives 2.281 to 2.814 ns for ``clk`` and 0.658 to 0.678 ns
for ``reg_clk`` in release 1.4 (release-6), against 2.073 to 2.525 ns for
``clk`` in release 1.3. The group tap's sinks now sit mostly behind fine
gates and see the edge later, and the global-route stage delays the unit
gates' taps to meet them (:doc:`../runs/flow_modes`). The chip must take the
clock paths of 1.4's timing models.

What the block expects of the clock source:

- ``clk`` at 8.138 ns and ``reg_clk`` at 20 ns or slower, with no phase
  relation between them.
- Jitter and the chip's skew to the block's partner registers within the
  block's uncertainty of 0.25 ns for setup and 0.05 ns for hold.
- A clock pulse of at least 0.67 ns high and low at the slow corner, which
  any duty cycle near 50% meets. For ``clk`` that is the models' minimum
  pulse width at any clock slew. For ``reg_clk`` it holds up to a slew of
  0.33 ns, and the models' figure grows with the slew past that (1.06 ns at
  0.64 ns, 4.14 ns at 2.5 ns), which it did not in release 1.0. The
  ``reg_clk`` slew at the pin must therefore stay under 0.33 ns.
- The chip's partner registers clocked at the block's mean register arrival,
  2.44 ns for ``clk`` and 0.65 ns for ``reg_clk`` at the slow corner
  (``signoff-6``, pin driver included, against 2.24 and 0.36 ns in release
  1.0). The port budgets count from that arrival, so the chip's clock tree
  must treat the block's clock pin as a sink with the models' clock-tree
  delay and balance it with the partners. Partners clocked at the pin's own
  arrival would instead see the block's inputs hold for up to 1.66 ns after
  the edge at the slow corner (``m_axis_tready``, the slow model at zero
  slew).
- A driver no weaker than ``sg13g2_buf_4`` near each clock pin. The ``clk``
  pin loads the driver with 21 fF and ``reg_clk`` with 28 fF.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the register port's
``reg_clk`` side. Both are asserted asynchronously, and each is released
inside the block through a two-stage synchronizer on its own clock, so the
chip needs no synchronizer of its own. No port accepts a transfer while the
logic behind it is in reset. The specification's Reset section states the
rule, and in short:

- ``rst_n`` alone returns the whole ``clk`` domain to its reset state. The
  SRAM contents are kept. A reset that falls close to the edge at which a
  state-memory write reaches the SRAM may leave at most the entry being
  written undefined. ``s_axis_tready``, ``hop_ready`` and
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

Every flop of the design is a scan flop, and only the spare flops (Spare
cells below) are on no chain. There are eight chains, ``scan_in[i]`` to
``scan_out[i]``, and no chain crosses a clock domain, so the block has no
lockup latch. The chain lengths are from the stitch of the final layout
(``signoff-6``, the same as in release 1.0), whose scan shift simulation
shifted every chain through in order and through all 63 clock gates.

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

``tobago_dfe_scan_chains.txt`` gives the order of every chain. After two
comment lines that start with ``#``, each line names one flop by three
fields separated by spaces: the chain number, the chain's clock port and
the flop's instance name as in the DEF (brackets escaped with a
backslash). Each chain's lines run in shift order, from the flop that
``scan_in[i]`` feeds to the flop that drives ``scan_out[i]``, and chain 0
comes first.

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

On the models of release 1.0 we compared four port arcs of each model with
flat timing of the routed block at the same corner, both with the same
constraints (an ideal edge at the clock pin, zero port delays, 20 fF loads
and 5% derates). A setup figure is the time before the clock edge at the pin
that the input must be stable, and a negative one means after it. Model and
flat timing agree within 2 ps (``views-2``). The models of 1.1 are written by
the same step, and this comparison was not repeated on them.

.. list-table:: Port arcs, model against flat timing, release 1.0 (ns)
   :header-rows: 1

   * - Arc
     - Slow, flat
     - Slow, model
     - Typical, flat
     - Typical, model
     - Fast, flat
     - Fast, model
   * - Setup of ``s_axis_tdata[0]``
     - -1.097
     - -1.097
     - -0.712
     - -0.712
     - -0.518
     - -0.518
   * - Setup of ``hop_valid``
     - 0.645
     - 0.645
     - 0.348
     - 0.348
     - 0.198
     - 0.198
   * - ``clk`` to ``m_axis_tvalid``, latest
     - 3.111
     - 3.111
     - 1.982
     - 1.982
     - 1.332
     - 1.332
   * - ``reg_clk`` to ``reg_ack``, latest
     - 0.873
     - 0.874
     - 0.552
     - 0.552
     - 0.369
     - 0.369

Both columns rest on the flow's extraction. Sign-off extracts each corner
itself, and on its extraction the clock tree reads slower at every corner. At
the slow corner the flat outputs then come up to 0.10 ns later (``clk`` to
``m_axis_tvalid`` 3.215 ns) and the input hold grows by up to 0.08 ns
(``hop_valid`` 1.432 ns against 1.355), while input setup shrinks by up to
0.09 ns (``hop_valid`` at the fast corner). The chip should keep 0.11 ns in
hand on the block's outputs and on input hold. That margin was measured on
release 1.0 only.

OpenSTA on the same netlist and parasitics reads the hold of ``hop_valid``
up to 30 ps lower than the model (1.325 against 1.355 ns at the slow corner),
because it takes another of the state-dependent arcs of one
``sg13g2_a22oi_1`` on that path. The model is the more cautious of the two
there, and every other arc agrees within 3 ps.

Spare cells
-----------

The block carries 95 sites of spare cells for metal-only fixes, on a grid of
130 x 110 um over the logic. Each site holds twelve cells in two rows, about
19 um wide:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Connections
   * - ``sg13g2_nand2_1``
     - 2
     - inputs tied low, output open
   * - ``sg13g2_nor2_1``
     - 2
     - inputs tied low, output open
   * - ``sg13g2_inv_1``
     - 1
     - input tied low, output open
   * - ``sg13g2_buf_2``
     - 1
     - input tied low, output open
   * - ``sg13g2_mux2_1``
     - 1
     - inputs tied low, output open
   * - ``sg13g2_a21oi_1``
     - 1
     - inputs tied low, output open
   * - ``sg13g2_dfrbpq_1``
     - 1
     - ``D`` and ``RESET_B`` tied low, ``CLK`` on the gated clock of a fine
       clock gate near it, ``Q`` open
   * - ``sg13g2_tielo``
     - 3
     - six inputs each

A fix cuts an input from its tie net and connects it on metal. The flop is
held in reset and is a plain flop on no scan chain, so a fix that takes it
into use must also release ``RESET_B``, and can stitch it into a chain
through the site's MUX2 as release 1.6 did. Its
clock pin hangs on the tree of the fine clock gate named in the table below,
so that the idle flop costs no clock power. That gate passes an edge only when
its own registers load, so a fix that needs the flop every cycle, or on
another gate's edges, moves its clock pin by metal onto a leaf net of the
right clock and times the change again.
Release 1.2 used ten spare cells of sites 8, 0 and 7, 0. Release 1.3 lays
every site in again, and all 95 are free. A spare flop that hangs near the
root of its gate's tree sees the edge early, so the clock stage puts one to
four ``sg13g2_buf_2`` (``clock_spare_pad_*``) in front of its clock pin until
it is within 0.1 ns of the mean of the ``clk`` registers. A fix that moves
such a flop's clock pin cuts those buffers off, as :doc:`physical` (Spare
cells, Re-clocking a used flop) describes.

Release 1.6 uses 15 cells of sites 7, 0, 7, 2 and 7, 3, among them the flop
of site 7, 2, and ties off the three pads of that flop (:doc:`physical`,
Metal-only patch of release 1.6). The table's last column names the cells
in use. The other 94 flops remain, each on the tree of the fine gate in
the table, 46 gates in all. None of them is on an ungated net, so the next
fix that needs a flop on every edge must re-clock it as release 1.6 did.
The nearest to the STATUS bits are those of sites 7, 3 (on
``u_fft.u_gate_context``) and 6, 2 (on ``u_hop_ctrl.u_gate_request``). Site
7, 0 has only its buffer and flop left, site 7, 2 its buffer, inverter and
one NOR2, and site 7, 3 all but one NAND2 and its MUX2.

Release 1.7 lays the grid in afresh on the compact core, at 1.6's pitch of
130 x 110 um and with the same twelve cells a site. Its free grid points
number 76, all of them free. Each flop hangs on the tree of the fine gate
in the table, and ``make spare-clock-trial`` on this tree moved the rule's
near and far spares onto the leaf net of ``u_sample_in.s_axis_tready`` with
a 0.082 ns edge at the slow corner (spare-clock-5). Release 1.8 keeps the
76 grid points, whose cells lie within a few microns of 1.7's, and the same
trial on 1.8's tree re-clocked the rule's spares with a 0.113 ns edge
(signoff-19). The paragraphs above describe releases up to 1.6, and the
table is 1.8's.

Instances are named ``spare_COLUMN_ROW_CELL`` after their site (for example
``spare_7_0_mux2_0``), and ``spares.txt`` of the layout stages lists each instance with
its master and lower-left corner as the spare stage placed it. Later stages
can move a spare by a few microns, so the table below gives the sites as in
the final DEF. It is written by ``scripts/spare_table.py``
(``make spare-table RUN=NAME``). The grid point is the centre of the site's
grid cell, and the last two columns give the box that holds its twelve cells.

.. spare sites begin

.. list-table:: Spare sites, die coordinates in um (signoff-19)
   :header-rows: 1

   * - Site (column, row)
     - Grid point
     - Cells, lower left
     - Cells, upper right
     - Flop's clock gate
     - Cells in use
   * - 7, 0
     - 985.08, 66.34
     - 972.48, 56.70
     - 998.88, 75.60
     - ``u_regs.u_gate_read_data``
     - -
   * - 8, 0
     - 1115.08, 66.34
     - 1105.44, 60.48
     - 1124.64, 71.82
     - ``u_reg_bridge.u_gate_access``
     - -
   * - 1, 1
     - 205.08, 176.34
     - 195.36, 173.88
     - 214.08, 181.44
     - ``u_nco.u_gate_phase``
     - -
   * - 8, 1
     - 1115.08, 176.34
     - 1105.44, 173.88
     - 1124.16, 181.44
     - ``u_reg_bridge.u_gate_access``
     - -
   * - 9, 1
     - 1245.08, 176.34
     - 1235.52, 173.88
     - 1254.24, 181.44
     - ``u_demapper.u_est0.u_gate_read``
     - -
   * - 10, 1
     - 1375.08, 176.34
     - 1364.16, 173.88
     - 1385.28, 185.22
     - ``u_demapper.u_gate_stored_estimate``
     - -
   * - 11, 1
     - 1505.08, 176.34
     - 1486.56, 170.10
     - 1519.20, 185.22
     - ``u_demapper.u_gate_stored_estimate``
     - -
   * - 12, 1
     - 1635.08, 176.34
     - 1624.80, 170.10
     - 1647.84, 185.22
     - ``u_demapper.u_est1.u_gate_read``
     - -
   * - 13, 1
     - 1765.08, 176.34
     - 1752.48, 173.88
     - 1775.52, 185.22
     - ``u_demapper.u_est1.u_gate_read``
     - -
   * - 1, 2
     - 205.08, 286.34
     - 195.36, 283.50
     - 216.00, 291.06
     - ``u_loops.u_gate_first_product``
     - -
   * - 2, 2
     - 335.08, 286.34
     - 324.96, 283.50
     - 347.52, 294.84
     - ``u_loops.u_gate_first_product``
     - -
   * - 3, 2
     - 465.08, 286.34
     - 455.52, 275.94
     - 477.60, 294.84
     - ``u_loops.u_gate_timing_accumulator``
     - -
   * - 4, 2
     - 595.08, 286.34
     - 578.88, 279.72
     - 604.80, 291.06
     - ``u_hop_ctrl.u_state1.u_gate_read``
     - -
   * - 5, 2
     - 725.08, 286.34
     - 710.40, 279.72
     - 740.64, 294.84
     - ``u_hop_ctrl.u_state1.u_gate_read``
     - -
   * - 6, 2
     - 855.08, 286.34
     - 842.40, 279.72
     - 868.80, 298.62
     - ``u_regs.u_gate_configuration``
     - -
   * - 7, 2
     - 985.08, 286.34
     - 972.00, 283.50
     - 1003.68, 294.84
     - ``u_regs.u_gate_configuration``
     - -
   * - 8, 2
     - 1115.08, 286.34
     - 1104.00, 275.94
     - 1126.56, 294.84
     - ``u_demapper.u_gold.u_gate_product``
     - -
   * - 1, 3
     - 205.08, 396.34
     - 193.44, 389.34
     - 216.96, 400.68
     - ``u_loops.u_gate_current``
     - -
   * - 2, 3
     - 335.08, 396.34
     - 325.44, 393.12
     - 344.16, 400.68
     - ``u_loops.u_gate_previous``
     - -
   * - 3, 3
     - 465.08, 396.34
     - 450.24, 385.56
     - 478.56, 404.46
     - ``u_loops.u_gate_magnitude``
     - -
   * - 4, 3
     - 595.08, 396.34
     - 585.60, 393.12
     - 604.32, 400.68
     - ``u_in_buffer.u_gate_context1``
     - -
   * - 5, 3
     - 725.08, 396.34
     - 709.92, 385.56
     - 732.00, 400.68
     - ``u_in_buffer.u_gate_context1``
     - -
   * - 6, 3
     - 855.08, 396.34
     - 837.60, 389.34
     - 873.60, 404.46
     - ``u_fft.u_gate_context``
     - -
   * - 7, 3
     - 985.08, 396.34
     - 972.48, 389.34
     - 1002.24, 404.46
     - ``u_regs.u_gate_configuration``
     - -
   * - 8, 3
     - 1115.08, 396.34
     - 1099.20, 389.34
     - 1132.32, 404.46
     - ``u_demapper.u_gold.u_gate_remaining``
     - -
   * - 9, 3
     - 1245.08, 396.34
     - 1232.64, 389.34
     - 1259.04, 404.46
     - ``u_demapper.u_gate_launch``
     - -
   * - 10, 3
     - 1375.08, 396.34
     - 1360.32, 389.34
     - 1390.56, 404.46
     - ``u_demapper.u_gate_launch``
     - -
   * - 11, 3
     - 1505.08, 396.34
     - 1491.84, 389.34
     - 1515.36, 400.68
     - ``u_demapper.u_gate_stored_estimate``
     - -
   * - 12, 3
     - 1635.08, 396.34
     - 1623.84, 393.12
     - 1647.84, 400.68
     - ``u_demapper.u_gate_stored_estimate``
     - -
   * - 13, 3
     - 1765.08, 396.34
     - 1749.60, 389.34
     - 1776.48, 400.68
     - ``u_demapper.u_gate_stored_estimate``
     - -
   * - 1, 4
     - 205.08, 506.34
     - 194.40, 495.18
     - 216.00, 510.30
     - ``u_rotator.u_gate_product``
     - -
   * - 2, 4
     - 335.08, 506.34
     - 319.20, 502.74
     - 344.16, 514.08
     - ``u_gain.u_gate_product``
     - -
   * - 1, 5
     - 205.08, 616.34
     - 192.00, 612.36
     - 215.52, 627.48
     - ``u_rotator.u_gate_product``
     - -
   * - 2, 5
     - 335.08, 616.34
     - 325.44, 616.14
     - 344.16, 623.70
     - ``u_gain.u_gate_scaled``
     - -
   * - 3, 5
     - 465.08, 616.34
     - 455.52, 616.14
     - 474.24, 623.70
     - ``u_realigner.u_gate_context``
     - -
   * - 4, 5
     - 595.08, 616.34
     - 582.72, 616.14
     - 608.16, 627.48
     - ``u_framing.u_gate_index``
     - -
   * - 5, 5
     - 725.08, 616.34
     - 715.68, 616.14
     - 736.32, 627.48
     - ``u_fft.u_gate_context``
     - -
   * - 6, 5
     - 855.08, 616.34
     - 845.28, 612.36
     - 870.24, 627.48
     - ``u_fft.u_banks.u_bank0.u_gate_read``
     - -
   * - 7, 5
     - 985.08, 616.34
     - 974.40, 612.36
     - 996.48, 627.48
     - ``u_fft.u_banks.u_bank0.u_gate_read``
     - -
   * - 8, 5
     - 1115.08, 616.34
     - 1099.20, 612.36
     - 1134.72, 623.70
     - ``u_fft.u_banks.u_bank1.u_gate_read``
     - -
   * - 9, 5
     - 1245.08, 616.34
     - 1229.76, 612.36
     - 1262.88, 631.26
     - ``u_fft.u_banks.u_bank1.u_gate_read``
     - -
   * - 10, 5
     - 1375.08, 616.34
     - 1362.72, 612.36
     - 1386.72, 627.48
     - ``u_fft.u_banks.u_bank1.u_gate_read``
     - -
   * - 11, 5
     - 1505.08, 616.34
     - 1490.40, 616.14
     - 1518.24, 623.70
     - ``u_demapper.u_gate_stored_estimate``
     - -
   * - 12, 5
     - 1635.08, 616.34
     - 1620.00, 616.14
     - 1646.88, 627.48
     - ``u_out_buffer.u_gate_packet``
     - -
   * - 13, 5
     - 1765.08, 616.34
     - 1749.12, 612.36
     - 1779.84, 627.48
     - ``u_out_buffer.u_gate_packet``
     - -
   * - 0, 6
     - 75.08, 726.34
     - 65.28, 725.76
     - 84.00, 733.32
     - ``u_sample_in.u_gate_sample``
     - -
   * - 1, 6
     - 205.08, 726.34
     - 193.44, 721.98
     - 221.76, 737.10
     - ``u_sample_in.u_gate_sample``
     - -
   * - 2, 6
     - 335.08, 726.34
     - 323.52, 721.98
     - 346.56, 733.32
     - ``u_sample_in.u_gate_sample``
     - -
   * - 3, 6
     - 465.08, 726.34
     - 453.60, 721.98
     - 478.08, 733.32
     - ``u_in_buffer.u_gate_scaled``
     - -
   * - 4, 6
     - 595.08, 726.34
     - 576.96, 718.20
     - 613.44, 737.10
     - ``u_in_buffer.u_gate_previous``
     - -
   * - 5, 6
     - 725.08, 726.34
     - 713.76, 721.98
     - 740.64, 737.10
     - ``u_fft.u_banks.u_bank2.u_gate_read``
     - -
   * - 6, 6
     - 855.08, 726.34
     - 840.48, 725.76
     - 868.80, 733.32
     - ``u_fft.u_banks.u_bank2.u_gate_read``
     - -
   * - 7, 6
     - 985.08, 726.34
     - 973.44, 725.76
     - 996.96, 737.10
     - ``u_fft.u_banks.u_bank2.u_gate_read``
     - -
   * - 8, 6
     - 1115.08, 726.34
     - 1094.88, 721.98
     - 1128.48, 733.32
     - ``u_fft.u_banks.u_bank2.u_gate_read``
     - -
   * - 9, 6
     - 1245.08, 726.34
     - 1228.32, 721.98
     - 1259.04, 733.32
     - ``u_fft.u_banks.u_bank3.u_gate_read``
     - -
   * - 10, 6
     - 1375.08, 726.34
     - 1363.20, 721.98
     - 1386.72, 737.10
     - ``u_fft.u_banks.u_bank3.u_gate_read``
     - -
   * - 11, 6
     - 1505.08, 726.34
     - 1491.84, 721.98
     - 1517.28, 733.32
     - ``u_out_buffer.u_gate_low_word``
     - -
   * - 12, 6
     - 1635.08, 726.34
     - 1624.32, 721.98
     - 1647.36, 737.10
     - ``u_out_buffer.u_gate_bounds``
     - -
   * - 13, 6
     - 1765.08, 726.34
     - 1750.56, 725.76
     - 1782.72, 733.32
     - ``u_out_buffer.u_gate_bounds``
     - -
   * - 0, 7
     - 75.08, 836.34
     - 65.28, 835.38
     - 84.00, 842.94
     - ``u_in_buffer.u_inbuf0.u_gate_read``
     - -
   * - 1, 7
     - 205.08, 836.34
     - 191.52, 835.38
     - 216.00, 842.94
     - ``u_in_buffer.u_inbuf0.u_gate_read``
     - -
   * - 2, 7
     - 335.08, 836.34
     - 323.04, 835.38
     - 349.92, 842.94
     - ``u_in_buffer.u_inbuf0.u_gate_read``
     - -
   * - 0, 8
     - 75.08, 946.34
     - 65.28, 945.00
     - 84.00, 952.56
     - ``u_in_buffer.u_inbuf0.u_gate_read``
     - -
   * - 1, 8
     - 205.08, 946.34
     - 195.36, 941.22
     - 214.56, 956.34
     - ``u_in_buffer.u_inbuf0.u_gate_read``
     - -
   * - 2, 8
     - 335.08, 946.34
     - 316.80, 941.22
     - 358.08, 956.34
     - ``u_in_buffer.u_inbuf0.u_gate_read``
     - -
   * - 3, 8
     - 465.08, 946.34
     - 450.72, 941.22
     - 476.16, 952.56
     - ``u_in_buffer.u_gate_write_data``
     - -
   * - 4, 8
     - 595.08, 946.34
     - 581.76, 945.00
     - 606.72, 952.56
     - ``u_in_buffer.u_gate_write_data``
     - -
   * - 5, 8
     - 725.08, 946.34
     - 713.28, 941.22
     - 737.28, 952.56
     - ``u_in_buffer.u_gate_address1``
     - -
   * - 6, 8
     - 855.08, 946.34
     - 845.28, 945.00
     - 864.00, 952.56
     - ``u_in_buffer.u_gate_write_data``
     - -
   * - 7, 8
     - 985.08, 946.34
     - 975.36, 945.00
     - 994.08, 952.56
     - ``u_in_buffer.u_inbuf1.u_gate_read``
     - -
   * - 8, 8
     - 1115.08, 946.34
     - 1105.44, 945.00
     - 1124.16, 952.56
     - ``u_fft.u_banks.u_bank3.u_gate_read``
     - -
   * - 9, 8
     - 1245.08, 946.34
     - 1235.52, 945.00
     - 1254.24, 952.56
     - ``u_out_buffer.u_outbuf0.u_gate_read``
     - -
   * - 10, 8
     - 1375.08, 946.34
     - 1365.60, 945.00
     - 1384.32, 952.56
     - ``u_out_buffer.u_outbuf0.u_gate_read``
     - -
   * - 11, 8
     - 1505.08, 946.34
     - 1485.60, 945.00
     - 1521.12, 952.56
     - ``u_out_buffer.u_outbuf1.u_gate_read``
     - -
   * - 12, 8
     - 1635.08, 946.34
     - 1620.96, 937.44
     - 1644.96, 956.34
     - ``u_out_buffer.u_gate_low_word``
     - -
   * - 13, 8
     - 1765.08, 946.34
     - 1755.36, 945.00
     - 1774.08, 952.56
     - ``u_out_buffer.u_gate_output``
     - -

.. spare sites end

Left to the chip
----------------

These items were not checked at block level, and the chip's own sign-off must
cover them:

- Metal density after fill. The block has no fill. The kit's density rules,
  run by hand on the GDS of release 1.0 (extra-1,
  :doc:`../runs/density_antenna`) and not again on that of 1.1,
  find every layer below its global minimum of 35% (Metal2 16.5%, Activ
  31.6%) and below 25% in some 800 um windows, so the chip's fill must bring
  them up over the block. A diode-blind copy of the antenna deck found no
  fault, and the kit's full deck with its extra rules found none outside
  the kit's SRAM layouts.
- The SRAMs inside the block. The sign-off command treats them as black
  boxes in DRC and LVS.
- Parasitics by corner. The flow's extraction rules hold one process corner,
  so the three SPEF files and the models rest on one extraction. Sign-off
  extracted each corner itself, and its figures are the ones quoted as
  ``signoff-6`` and ``signoff-4``.
- The abstract was read back into OpenROAD (234 signal pins and five supply
  pins a rail) but has not been placed or routed in a chip.

Open items
----------

``signoff-6`` passes every check of the sign-off command (SIGNOFF PASS, 31
checks), and ``signoff/pending`` is empty. In the same run every project
script passed but the proof against release 1.0, which failed on a fault of
its recipe and not of the netlist (:doc:`../runs/signoff_gated`).
