Clock and hold cells of release 1.4, by cause
============================================

Run causes-1 read release-6's final database (the release 1.4 layout,
a5e95c4) with sign-off's own extraction of it, slow and fast, through
``make clock-causes`` at the commit that adds that target. Clock figures are
at the slow corner without derates, as the clock report takes them. The
figures below are from that run unless another run is named. Nothing in the
flow had changed when it ran.

Release 1.4 ends at an insertion of 2.814 ns and a skew of 0.533 ns. Four
causes add up to that, and one of them also explains why the flow saw only
2.591 ns and 0.382 ns.

Taps
----

The trunk reaches the branch at 0.850 ns through seven buffers. Below it
stand one group tap for the ungated registers and the small gates, and one
tap for each of the four large unit gates.

.. list-table:: Taps of release 1.4 (causes-1). Levels gives the number of
   clock gates between the tap and a sink, with the count of sinks.
   :header-rows: 1

   * - Tap
     - Sinks
     - Levels
     - Span (um)
     - Earliest
     - Mean
     - Latest
   * - ``clock_tap_group_0``
     - 1,552
     - 0: 123, 1: 1,429
     - 72-1794 by 48-1280
     - 2.488
     - 2.646
     - 2.814
   * - ``clock_tap_gate_1`` (realigner)
     - 548
     - 1: 524, 2: 24
     - 418-1155 by 388-1227
     - 2.606
     - 2.627
     - 2.676
   * - ``clock_tap_gate_2`` (output buffer)
     - 421
     - 1: 107, 2: 314
     - 1346-1965 by 731-1168
     - 2.281
     - 2.595
     - 2.648
   * - ``clock_tap_gate_3`` (FFT)
     - 943
     - 1: 770, 2: 173
     - 585-1827 by 373-1060
     - 2.355
     - 2.558
     - 2.615
   * - ``clock_tap_gate_4`` (demapper)
     - 634
     - 1: 303, 2: 331
     - 907-2000 by 70-822
     - 2.523
     - 2.628
     - 2.710

The delay from the branch, averaged over each tap's sinks (ns):

.. list-table::
   :header-rows: 1

   * - Tap
     - Buffers
     - Pads
     - Gates
     - Wires
     - Pads on the path
   * - group
     - 0.979
     - 0.316
     - 0.233
     - 0.268
     - 3
   * - realigner
     - 1.238
     - 0.210
     - 0.193
     - 0.136
     - 2
   * - output buffer
     - 0.992
     - 0.308
     - 0.372
     - 0.074
     - 3
   * - FFT
     - 0.926
     - 0.480
     - 0.248
     - 0.055
     - 5
   * - demapper
     - 1.113
     - 0.217
     - 0.314
     - 0.133
     - 2

Causes
------

**Every tap carries 0.21 to 0.48 ns of pads.** The clock stage padded the
group tap and the FFT tap by three pads each on placement estimates, and the
global-route stage padded all four unit taps by two more. The group's three
pads were never needed. The clock stage's log of release-6 read the group
at 2.125 ns before its pads, and the global-route stage read it at 2.620 ns
with them, so placement estimates had put the group's die-wide tree 0.2 ns
too early against its routes, and the other taps were then padded to meet
the group. Without pads the taps of release-6 would stand between about
2.08 ns (FFT) and 2.42 ns (realigner, demapper).

**The group's die-wide tree is uneven.** Its 1,552 sinks span the whole
core from one tap. The tap's last pad drives three loads across the die
through 0.222 ns of wire, and the first buffer behind it takes 0.285 ns on
that slow edge. The 123 ungated control flops are balanced against the
gated registers by buffers that wander: the path to the latest sink,
``u_fft.drain_count[1]``, runs from (508, 624) to (304, 454), (451, 767),
(618, 1119), (576, 1085) and back to (669, 643) um, through two buf_2 cells.
The group sized its one tap by its ungated sinks, each small gate counting
once, so 1,552 registers shared one tap against the 600 that a tap is meant
to take.

**The flow's own extraction read the clock 0.22 ns early.** The platform's
estimate settings write a tenth of the LEF's cut resistance into the
database (2 against 20 ohms a cut), and the flow extracted at nominal
capacitance, while sign-off extracts with the LEF's cuts and takes the slow
corner at 1.12 times the capacitance (its SPEF's C_UNIT) and the fast one at
0.88. On the same layout the flow's extraction gave 2.591 ns and 0.382 ns.
Extracted by the same rules with the LEF's cuts and sign-off's scale, every
clock pin came within 4 to 36 ps of sign-off's arrival, later in each case.

**The SRAMs lead by up to 0.29 ns.** ``u_outbuf0`` is the earliest pin of
the clock at 2.281 ns. The read paths need no lead at all: the worst read
path of every memory has 1.08 ns of setup slack or more at its present lead.
The lead serves only the inputs' hold, which the kit's memories ask 0.34 to
0.40 ns of at the fast corner.

Scan shift hold cells
---------------------

The 391 cells counted by ``make hold-cells`` in the scan class, traced from
each cell to the flop that captures through it and back to the flop or port
that launches its path. The clock difference is at the fast corner.

.. list-table::
   :header-rows: 1

   * - Launching tap
     - Capturing tap
     - Cells
     - Capture later by (ns, mean)
   * - group
     - group
     - 187
     - 0.081
   * - FFT
     - realigner
     - 68
     - 0.067
   * - realigner
     - group
     - 52
     - 0.122
   * - group
     - demapper
     - 24
     - 0.025
   * - FFT
     - group
     - 17
     - 0.161
   * - FFT
     - demapper
     - 13
     - 0.045
   * - group
     - realigner
     - 9
     - 0.052
   * - group
     - FFT
     - 8
     - -0.027
   * - output buffer
     - demapper
     - 5
     - 0.054
   * - ``scan_in[6]``, ``scan_in[5]``
     - realigner, FFT
     - 5
     - port
   * - others (three pairs)
     - 
     - 3
     - 

By branch, 335 of the cells sit on paths between two different gates, 48
between an ungated flop and a gated one, 3 between ungated flops on
different leaf nets and 5 on paths from a port. None sits between two flops
of one leaf net. The chains were stitched by location before the tree was
built, so neighbours on a chain often hang on different gates, and a
capturing gate whose tree is later than the launching one asks for a cell.

SRAM inputs
-----------

.. list-table:: Hold cells at each SRAM's inputs, its clock, its lead over
   the mean of its interface registers, the worst read path's setup slack,
   the lead that its read paths need, and the worst input hold slack at the
   fast corner (ns)
   :header-rows: 1

   * - SRAM
     - Hold cells
     - Clock
     - Lead
     - Read slack
     - Lead needed
     - Input hold
   * - ``u_state0``
     - 151
     - 2.535
     - 0.199
     - 2.240
     - 0
     - 0.231
   * - ``u_state1``
     - 177
     - 2.515
     - 0.207
     - 2.115
     - 0
     - 0.157
   * - ``u_inbuf0``
     - 66
     - 2.604
     - 0.076
     - 1.079
     - 0
     - 0.148
   * - ``u_inbuf1``
     - 75
     - 2.589
     - 0.120
     - 1.194
     - 0
     - 0.151
   * - ``u_outbuf0``
     - 28
     - 2.281
     - 0.290
     - 1.217
     - 0
     - 0.162
   * - ``u_outbuf1``
     - 63
     - 2.423
     - 0.149
     - 1.255
     - 0
     - 0.154
   * - ``u_bank0``
     - 115
     - 2.355
     - 0.210
     - 1.940
     - 0
     - 0.150
   * - ``u_bank1``
     - 67
     - 2.379
     - 0.184
     - 1.659
     - 0
     - 0.153
   * - ``u_bank2``
     - 114
     - 2.357
     - 0.195
     - 2.053
     - 0
     - 0.156
   * - ``u_bank3``
     - 68
     - 2.368
     - 0.183
     - 1.669
     - 0
     - 0.160
   * - ``u_est0``
     - 17
     - 2.523
     - 0.125
     - 2.310
     - 0
     - 0.175
   * - ``u_est1``
     - 40
     - 2.524
     - 0.128
     - 2.327
     - 0
     - 0.174

Every memory's worst input ends 0.148 ns or more above its hold limit on
sign-off's parasitics, where the flow aims at 0.10 (a hold margin of 0.05
and 0.05 of extra uncertainty on the SRAM clock pins). The 981 cells are
more than the inputs need, for two reasons. The flow's fast corner read the
data paths slower than sign-off does, since its extraction kept the nominal
capacitance. And hold repair chose the smallest buffers: 717 of release-6's
1,528 hold cells are buf_1 cells, which give a few tens of picoseconds each,
so an input needing 0.2 ns took several. The 658 SRAM inputs that end a
repaired path have 981 cells, 1.5 for each.

What was not read
-----------------

The hold cells of the output ports (71) and of other paths (84) were not
traced by tap. The breakdown of a path's delay counts a tree buffer's delay
from its input pin's arrival, so a slow edge on the wire before it counts as
buffer delay.
