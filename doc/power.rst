Tobago-DFE power and supply at peak load
========================================

The block draws VDD and VSS through five taps a rail on TopMetal1, at the
four core corners and the core centre, where the chip's TopMetal2 straps drop
in. The grid below them (TopMetal1 straps, Metal5 straps over the logic and
across every SRAM, Metal1 follow-pins) is derived in :doc:`physical`. This note
gives the block's power, static IR drop, supply current density and tap
currents at peak load, as sign-off measured them on the final layout, and the
power at low load.

Release 1.1 adds 59 fine clock gates to the four unit gates of release 1.0
(:doc:`../runs/rtl_gating`), and its grid, outline and SRAMs are those of 1.0.
Its figures come from run signoff-6, ``make signoff SIGNOFF_FLAGS=--record``
on the layout of commit 557ee9c, which ended in SIGNOFF PASS with 31 checks
(:doc:`../runs/signoff_gated`). Release 1.0 stands beside it as the figures of
run release-1 on commit 9c25473. Release 1.2 is 1.1's layout with a
metal-only patch of the register port, and signoff-7 on it gives the same
power (27.799 mW against 27.798), drop and current density to the digits
below (:doc:`../runs/signoff_patched`), so 1.1's figures stand for it. Power is taken at the typical corner
(1.20 V, 25 C) with the extracted parasitics and the workload's activity.

Release 1.8
-----------

Release 1.8 mends three faults of 1.7's RTL and is laid out afresh in 1.7's
outline, with the same grid, taps and clock structure. Its figures come from
signoff-19, ``make signoff SIGNOFF_FLAGS=--record`` on its final layout,
whose low-load run is lowload-20, and the release run repeats them. The
SRAM figures are estimates, as below.

.. list-table:: Release 1.8 against 1.7, typical corner (mW)
   :header-rows: 1

   * - Group
     - 1.7 peak (signoff-16)
     - 1.8 peak (signoff-19)
     - 1.7 at 1.92 MS/s (lowload-17)
     - 1.8 at 1.92 MS/s (lowload-20)
   * - SRAMs (estimate)
     - 9.15
     - 9.15
     - 0.38
     - 0.38
   * - Clock network
     - 4.91
     - 4.86
     - 2.19
     - 2.18
   * - Sequential cells
     - 7.65
     - 7.67
     - 1.30
     - 1.30
   * - Combinational cells
     - 3.23
     - 3.16
     - 0.31
     - 0.31
   * - Total
     - 24.94
     - 24.84
     - 4.18
     - 4.17

With the SRAM accesses counted in simulation the 1.92 MS/s run draws
4.911 mW (lowload-20).

.. list-table:: Static IR drop and worst current density, release 1.8 (signoff-19)
   :header-rows: 1

   * - Figure
     - At peak power (24.84 mW)
     - At 1.25 times
     - Limit at 1.25 times
   * - VDD drop
     - 1.93 mV (0.161%)
     - 2.41 mV (0.201%)
     - 2% (24 mV)
   * - VSS drop
     - 2.26 mV (0.188%)
     - 2.83 mV (0.235%)
     - 2% (24 mV)
   * - Metal1 rail beside the centre VSS tap, (871.72, 676.62)
     - 0.220 mA/um
     - 0.275 mA/um (66% of the limit)
     - 0.420 mA/um
   * - Metal1 rail beside the centre VDD tap, (916.25, 680.40)
     - 0.178 mA/um
     - 0.223 mA/um (53%)
     - 0.420 mA/um
   * - Metal3 at a Via2 array's pad on the centre straps
     - 0.391 mA/um
     - 0.488 mA/um (58%)
     - 0.840 mA/um

The worst drop of each rail lies at a clock pad in the FFT band beside the
centre taps. The Metal1 rail beside the centre VSS tap carries the highest
density of the compact outline, 66% of the limit against 55% beside the
VDD tap in 1.7. Its cause was not traced. The drop maps and the paragraphs
below are 1.7's and earlier releases'.

Release 1.7
-----------

Release 1.7 lays release 1.6's RTL out afresh in the compact outline of
1,893.60 x 1,262.52 um, with the same grid recipe, five taps a rail at the
new core's corners and centre, and the clock structure of release 1.5
(:doc:`physical`, Compact outline of release 1.7). Its peak figures come from
signoff-16, ``make signoff`` on the layout of commit 42ecc2d, its low-load
figures from lowload-17 in the same command, and its IR drop and current
density from ir17-1, sign-off's IR check alone on that layout with the new
taps as sources. Release 1.6's figures are signoff-15 and lowload-15.

.. list-table:: Release 1.7 against 1.6, typical corner (mW)
   :header-rows: 1

   * - Group
     - 1.6 peak (signoff-15)
     - 1.7 peak (signoff-16)
     - 1.6 at 1.92 MS/s (lowload-15)
     - 1.7 at 1.92 MS/s (lowload-17)
   * - SRAMs (estimate)
     - 9.15
     - 9.15
     - 0.38
     - 0.38
   * - Clock network
     - 4.73
     - 4.91
     - 2.16
     - 2.19
   * - Sequential cells
     - 7.53
     - 7.65
     - 1.30
     - 1.30
   * - Combinational cells
     - 3.11
     - 3.23
     - 0.30
     - 0.31
   * - Total
     - 24.51
     - 24.94
     - 4.14
     - 4.18

Peak power rises by 0.43 mW (1.8%), within the record's 2%, and the
1.92 MS/s run by 0.04 mW, under its goal of 5.0 mW. The layout has the same
count of clock cells as 1.6 (1,209 against 1,223) and 1.8% more signal
wire (2.068 against 2.032 m), since the denser core puts more of the logic
beside macros where wires turn round them. The causes were not traced
further by unit or tap. With the SRAM accesses counted in simulation the
1.92 MS/s run draws 4.919 mW, 0.081 mW under the goal (lowload-17; 4.877 mW
in 1.6).

.. list-table:: Static IR drop and worst current density, release 1.7 (ir17-1)
   :header-rows: 1

   * - Figure
     - At peak power (24.94 mW)
     - At 1.25 times
     - Limit at 1.25 times
   * - VDD drop
     - 1.84 mV (0.153%)
     - 2.30 mV (0.192%)
     - 2% (24 mV)
   * - VSS drop
     - 2.36 mV (0.197%)
     - 2.95 mV (0.246%)
     - 2% (24 mV)
   * - Metal1 rail beside the centre VDD tap
     - 0.184 mA/um
     - 0.230 mA/um (55% of the limit)
     - 0.420 mA/um
   * - Worst figure of any layer
     - 0.410 mA/um
     - 0.513 mA/um on Metal3 (61%)
     - 0.840 mA/um

The drop is higher than 1.6's 0.158% at peak power, and higher than the
plan's estimate, which scaled 1.6's drop by current density and distance
alone. VSS is again the worse rail, and its worst pins lie in the FFT band
east of the centre taps, where the band's logic is densest. The worst
current density is a bound at a Via2 array's pad on the VDD centre strap,
110 um north of the tap (946.80, 740.88), where the table has no Metal3
segment. The Metal1 rail beside the centre VDD tap stands at 55% of the
limit, against 56% in release 1.1 and 58% in 1.6, though the cells along
it are denser (review item C17-4).

.. figure:: ../runs/power_ir_map_compact.png
   :width: 640

   Static drop of VDD (left) and VSS (right) in ir17-1, the compact layout
   of release 1.7, worst pin in each 10 um square, blue at no drop to red at
   2.36 mV. White squares mark the taps, and grey areas have no cell pins
   (SRAMs and keep-outs). Drawn by ``scripts/ir_map.py`` from the run's
   voltage tables.

.. figure:: ../runs/current_density_compact.png
   :width: 100%

   Current in the VDD Metal1 rail at y = 680.4 um, from x = 900 to 935 um,
   beside the centre VDD tap, in ir17-1: the table's segments in red with
   their current in uA, the rail in blue, the cells' VDD pins in green,
   drawn three times taller than it is by ``scripts/current_density.py
   --picture``. The worst segment, 0.184 mA/um at the workload's power,
   lies at x = 914.5 um.

Release 1.5
-----------

Release 1.5 has release 1.4's RTL, outline, macros, grid and taps, with a
new clock structure: a trunk with four buffers to the branch, one group tap,
trees that start with an ``sg13g2_buf_16``, taps balanced on the extracted
wires, and 868 hold cells in place of 1,528 (:doc:`physical`, "Clock plan of
release 1.5"; :doc:`../runs/clock_recovery`). Its peak figures come from
signoff-12, ``make signoff SIGNOFF_FLAGS=--record`` on the layout of commit
1abf8c7, and its 1.92 MS/s figures from lowload-12, the low-load run that
the same command makes after the sign-off command, with the window's goal of
5.0 mW. Release 1.4's come from signoff-11 and lowload-5.

.. list-table:: Release 1.5 against 1.4, typical corner (mW)
   :header-rows: 1

   * - Group
     - 1.4 peak (signoff-11)
     - 1.5 peak (signoff-12)
     - 1.4 at 1.92 MS/s (lowload-5)
     - 1.5 at 1.92 MS/s (lowload-12)
   * - SRAMs (estimate)
     - 9.14
     - 9.15
     - 0.38
     - 0.38
   * - Clock network
     - 4.80
     - 4.73
     - 2.28
     - 2.16
   * - Sequential cells
     - 7.51
     - 7.52
     - 1.29
     - 1.29
   * - Combinational cells
     - 3.16
     - 3.11
     - 0.31
     - 0.30
   * - Total
     - 24.61
     - 24.50
     - 4.26
     - 4.13
   * - Energy over the window (nJ)
     - 379.4
     - 377.7
     - 716.3
     - 694.7

The clock network at 1.92 MS/s falls by 0.12 mW. The trunk's four buffers
draw 0.13 mW, the group tap 1.49 mW (its tree 1.32 mW), the four unit taps
0.48 mW and the ``reg_clk`` tree 0.06 mW, each tap with its gates and pads;
the twelve pads among them draw 0.22 mW (``make clock-power`` on
lowload-12). At peak the clock network falls by
0.07 mW and the combinational cells by 0.05 mW, with 660 fewer hold cells.

.. list-table:: Power at 1.92 MS/s by unit, clock shared by clock pins (mW)
   :header-rows: 1

   * - Unit
     - 1.4 (lowload-5)
     - 1.5 (lowload-12)
   * - ``u_hop_ctrl``
     - 0.431
     - 0.422
   * - ``u_in_buffer``
     - 0.595
     - 0.580
   * - ``u_fft``
     - 0.999
     - 0.967
   * - ``u_demapper``
     - 0.281
     - 0.270
   * - ``u_loops``
     - 0.243
     - 0.239
   * - ``u_realigner``
     - 0.208
     - 0.164
   * - ``u_regs``
     - 0.202
     - 0.198
   * - the seven other units and both synchronizers
     - 0.937
     - 0.937
   * - no unit (logic, repair buffers, spare flops)
     - 0.364
     - 0.358
   * - Total
     - 4.261
     - 4.133

With each SRAM's clock energy taken from the accesses counted in the same
1.92 MS/s run (``make power-lowload``), the twelve SRAMs draw 1.12 mW
instead of 0.38 mW and release 1.5 draws 4.870 mW, 0.130 mW under the goal
of 5.0 mW, against 4.998 mW for release 1.4 (lowload-6). Over the peak
window the counted accesses give the SRAMs 12.00 mW instead of 9.15 mW and
the block 27.36 mW (signoff-12, ``make sram-rates``). The goal stays on
sign-off's figure.

The static drop at peak power is 1.78 mV (0.15%) on VDD and 1.90 mV
(0.158%) on VSS (signoff-12). The worst current density is 58% of the
limit, on the VDD Metal1 rail at (1010.49, 695.52), 18 um west of the
centre VDD tap. The centre taps carry 9.61 mA (VDD) and 8.48 mA (VSS) of
the rails' 20.4 mA.

Release 1.4
-----------

Release 1.4 is release 1.3 with 17 more clock gates, for registers that
loaded the same value on almost every edge at low load
(:doc:`../runs/low_load_gating`). The layout is new, on the same outline,
macros, grid and taps. Its peak figures come from signoff-11, ``make signoff
SIGNOFF_FLAGS=--record`` on the layout of commit 753b0be, and the release
run release-6 on a5e95c4 gives the same layout. The 1.92 MS/s figures come
from lowload-5, the low-load run that ``make signoff`` makes after the
sign-off command on that layout, with the window's goal of 5.0 mW. Release
1.3's come from release-5 and lowload-4.

.. list-table:: Release 1.4 against 1.3, typical corner (mW)
   :header-rows: 1

   * - Group
     - 1.3 peak (release-5)
     - 1.4 peak (signoff-11)
     - 1.3 at 1.92 MS/s (lowload-4)
     - 1.4 at 1.92 MS/s (lowload-5)
   * - SRAMs (estimate)
     - 9.14
     - 9.14
     - 0.38
     - 0.38
   * - Clock network
     - 5.72
     - 4.80
     - 3.09
     - 2.28
   * - Sequential cells
     - 9.85
     - 7.51
     - 3.17
     - 1.29
   * - Combinational cells
     - 3.24
     - 3.16
     - 0.31
     - 0.31
   * - Total
     - 27.96
     - 24.61
     - 6.94
     - 4.26
   * - Energy over the window (nJ)
     - 431.0
     - 379.4
     - 1,166.4
     - 716.3

At 1.92 MS/s the 362 newly gated flops drew 1.84 mW in release 1.3 and draw
0.01 mW, and the group tap's tree falls from 2.28 to 1.32 mW because most
of its leaves now sit behind the new gates. At peak the SRAM output
registers of the FFT banks, which load in under a third of the window's
edges, are gated too, and the sequential cells fall by 2.34 mW.

.. list-table:: Power at 1.92 MS/s by unit, clock shared by clock pins (mW)
   :header-rows: 1

   * - Unit
     - 1.3 (lowload-4)
     - 1.4 (lowload-5)
   * - ``u_hop_ctrl``
     - 2.621
     - 0.431
   * - ``u_in_buffer``
     - 1.331
     - 0.595
   * - ``u_fft``
     - 0.985
     - 0.999
   * - ``u_demapper``
     - 0.268
     - 0.281
   * - ``u_loops``
     - 0.213
     - 0.243
   * - ``u_realigner``
     - 0.173
     - 0.208
   * - ``u_regs``
     - 0.143
     - 0.202
   * - the seven other units and both synchronizers
     - 0.850
     - 0.937
   * - no unit (logic, repair buffers, spare flops)
     - 0.354
     - 0.364
   * - Total
     - 6.939
     - 4.261

The units that gained no gate draw 0.02 to 0.06 mW more than in 1.3, in
their share of the clock. The global-route stage adds a pad above each unit
gate's tap so that the unit gates' trees meet the group tap on the routes
(:doc:`../runs/flow_modes`), and every tap's pads switch on every edge. The
11 pads above the four unit gates draw 0.22 mW at 1.92 MS/s.

The SRAM figures at 1.92 MS/s are the power run's, which loses most of the
accesses behind a clock gate (see below). The FFT banks, the output buffers
and the estimate memories sit behind unit gates that are open in under 8% of
the cycles there. With each SRAM's clock energy taken from the accesses
counted in the same run, the twelve SRAMs draw 1.12 mW instead of 0.38 mW,
and the FFT banks account for 0.65 mW of the difference. The run then draws
4.998 mW (lowload-6, :doc:`../runs/sram_power_lowload`). That is 0.002 mW
under the goal, far less than the uncertainty of the SRAM model. The goal is
judged on sign-off's figure, and ``make power-lowload`` prints the counted
total beside it.

The static drop at peak power is 1.74 mV (0.145%) on VDD and 1.95 mV
(0.163%) on VSS (signoff-11), and the worst current density is 61% of the
limit, on the VDD Metal1 rail at (994.14, 695.52), 34 um west of the centre
tap. The centre taps carry 9.66 mA (VDD) and 8.52 mA (VSS) of the rails'
20.5 mA. The sections below give release 1.1's figures and those of earlier
releases.

Peak window
-----------

Peak load is the workload run of the testbench: four 256-point symbols at
3.84 MS/s spanning a retune. Sign-off takes power over its peak window, which
runs from the hop that follows the first dwell's CRS symbol to that symbol's
last beat on ``m_axis``. In signoff-6, as in release-1, this is 156,661 to
172,074 ns, 15,413 ns or 1,894 clk cycles. Within it:

- the hop controller writes the outgoing state back and reads the new entry,
- the realigner reads the CRS symbol (symbol 4 of slot 7) from ``u_inbuf1``
  and loads it into the FFT banks,
- the FFT transforms it (1,024 issue cycles with one butterfly),
- the demapper unloads it, updates both ports' estimates and writes the
  packet into ``u_outbuf1``, which is then sent,
- the packet of the symbol before, held back by the stalled stream, is read
  out of ``u_outbuf0``,
- the new dwell's samples arrive every 32 cycles and are written into
  ``u_inbuf0`` after a guard of four samples.

Each SRAM's accesses in the window were counted from the activity of its
enable pins (``scripts/sram_rates.py``). The busy count is what the
memory's unit does in one such pass.

.. list-table:: SRAM accesses in the peak window (signoff-6, the same in release-1)
   :header-rows: 1

   * - SRAM, port
     - Job in the window
     - Reads
     - Writes
     - Accesses a cycle
     - Busy count (reads, writes)
   * - ``u_state0``, ``u_state1``
     - write-back and restore at the hop
     - 1
     - 1
     - 0.001
     - 1, 1
   * - ``u_inbuf0``
     - a write at every sample of the new dwell
     - 0
     - 54
     - 0.029
     - 0, 53 (one a sample period after the guard)
   * - ``u_inbuf1``
     - the realigner's read of the CRS symbol (N + 3 words)
     - 259
     - 1
     - 0.137
     - 259, 0
   * - ``u_bank0`` to ``u_bank3``, port A
     - half the issue cycles, and the demapper's unload
     - 556 to 558
     - 0
     - 0.294 to 0.295
     - 512, 0
   * - ``u_bank0`` to ``u_bank3``, port B
     - a quarter of the load, and half the issue cycles
     - 0
     - 576
     - 0.304
     - 0, 576
   * - ``u_est0``, ``u_est1``
     - a read and a write for each of 30 pilots
     - 30
     - 30
     - 0.032
     - 30, 30
   * - ``u_outbuf0``
     - the held packet read out
     - 176
     - 0
     - 0.093
     - 176, 0
   * - ``u_outbuf1``
     - the CRS symbol's packet written and read out
     - 180
     - 180
     - 0.190
     - 180, 180

Every SRAM is at its busy count. The clock gates of 1.1 moved no access, so
the counts are those of release-1 and of power-1 on the older layout. The FFT
banks see a read and a write in half the issue cycles, because the block is
built with one butterfly, whose two reads and two writes a cycle fall in two
of the four banks. Four reads of the held packet fall before the window, while
the stalled stream fills the output registers. How the window was set up is
in :doc:`../runs/power_window`.

Power
-----

.. list-table:: Power over the peak window, typical corner (mW)
   :header-rows: 1

   * - Group
     - Release 1.0 (release-1)
     - Release 1.1 (signoff-6)
     - Share in 1.1
   * - SRAMs (estimate)
     - 9.14
     - 9.14
     - 32.9%
   * - Clock network
     - 7.83
     - 5.59
     - 20.1%
   * - Sequential cells
     - 15.69
     - 9.86
     - 35.5%
   * - Combinational cells
     - 3.31
     - 3.21
     - 11.5%
   * - Total
     - 35.98
     - 27.80
     -
   * - 1.25 times the total
     - 44.97
     - 34.75
     -
   * - Current a rail at 1.20 V, and at 1.25 times (mA)
     - 29.98, 37.47
     - 23.17, 28.96
     -
   * - Energy over the window (nJ)
     - 554.5
     - 428.5
     -

Leakage is 0.009 mW of the total in both releases. The gates save 8.18 mW,
of which 5.83 mW is in the sequential cells and 2.24 mW in the clock network.
The goal of release 1.1, at most 30.0 mW by sign-off's figure, is met at
27.80 mW (sign-off's ``goals`` check).

The SRAM figures rest on the macros' abstract power model (the kit's Liberty,
an energy per clock edge for each state of the enables), so they and every
total that includes them are estimates. The power run also counts fewer SRAM
accesses than happened, because it weights each state of a clock pin by the
product of the enables' duties over the whole window. The enables of one
access are high together, and a gated clock has edges only while its unit
works, so the reads and writes behind a gate nearly vanish
(:doc:`../runs/sram_power`). Taken at the Liberty's access energies, the
accesses above give 11.19 mW for the twelve SRAMs, not 9.14 mW.

With the clock energy of every SRAM taken from its counted accesses
(``scripts/sram_rates.py``, run in every ``make signoff``), ``u_outbuf0``,
``u_outbuf1``, ``u_est0`` and ``u_est1`` draw 0.43, 0.93, 0.18 and 0.18 mW
instead of 0.04, 0.10, 0.01 and 0.01 mW, and each FFT bank 2.34 mW instead of
2.02 mW. The twelve SRAMs then draw 12.00 mW in both releases, and the block:

.. list-table:: Power over the peak window by the counted SRAM accesses (mW)
   :header-rows: 1

   * - Count
     - Release 1.0
     - Release 1.1
     - Saving
   * - Sign-off's power run
     - 35.98
     - 27.80
     - 8.18
   * - SRAM clock energy from the counted accesses
     - 38.83
     - 30.65
     - 8.18

By the counted SRAM energies release 1.1 draws about 30.65 mW and release 1.0
38.83 mW, so the gating saves the same 8.2 mW either way. The goal of 30.0 mW
was set against 1.0's 35.98 mW, which carries the same under-count. On the
counted basis the same goal would be 32.85 mW, and 1.1 meets it, but 30.65 mW
itself is above 30.0 mW. No sign-off check fails on the under-count, so it
has no row in ``signoff/pending``.

Power by unit
-------------

``make clock-power`` gives each cell of sign-off's instance table to the unit
that its name starts with, and shares each clock cell's power over the
register and SRAM clock pins below it, by their count
(:doc:`../runs/power_baseline`).

.. list-table:: Power by unit over the peak window, typical corner (mW)
   :header-rows: 1

   * - Unit
     - Sequential, 1.0
     - Sequential, 1.1
     - Clock, 1.0
     - Clock, 1.1
     - SRAM (estimate)
     - Total, 1.0
     - Total, 1.1
   * - ``u_fft``
     - 5.601
     - 5.363
     - 2.221
     - 2.077
     - 8.099
     - 15.922
     - 15.539
   * - ``u_hop_ctrl``
     - 1.882
     - 1.497
     - 0.994
     - 0.960
     - 0.073
     - 2.949
     - 2.530
   * - ``u_in_buffer``
     - 1.052
     - 0.625
     - 0.828
     - 0.525
     - 0.815
     - 2.696
     - 1.965
   * - ``u_out_buffer``
     - 1.053
     - 0.589
     - 0.526
     - 0.428
     - 0.130
     - 1.709
     - 1.148
   * - ``u_realigner``
     - 0.798
     - 0.771
     - 0.293
     - 0.293
     - 0
     - 1.091
     - 1.064
   * - ``u_demapper``
     - 0.718
     - 0.563
     - 0.466
     - 0.404
     - 0.026
     - 1.210
     - 0.993
   * - ``u_regs``
     - 1.525
     - 0.032
     - 0.743
     - 0.136
     - 0
     - 2.268
     - 0.167
   * - ``u_loops``
     - 1.102
     - 0.046
     - 0.598
     - 0.154
     - 0
     - 1.700
     - 0.200
   * - ``u_nco``
     - 0.556
     - 0.025
     - 0.323
     - 0.069
     - 0
     - 0.879
     - 0.094
   * - ``u_reg_bridge``
     - 0.454
     - 0.065
     - 0.233
     - 0.092
     - 0
     - 0.687
     - 0.157
   * - ``u_framing``, ``u_rotator``, ``u_gain``, ``u_sample_in``
     - 0.936
     - 0.216
     - 0.592
     - 0.281
     - 0
     - 1.528
     - 0.496
   * - both reset synchronizers
     - 0.015
     - 0.015
     - 0.008
     - 0.015
     - 0
     - 0.023
     - 0.031
   * - spare flops
     -
     - 0.056
     -
     - 0.154
     - 0
     -
     - 0.210
   * - combinational, no unit
     -
     -
     -
     -
     -
     - 3.313
     - 3.205
   * - Total
     - 15.692
     - 9.863
     - 7.826
     - 5.588
     - 9.142
     - 35.975
     - 27.798

The SRAM column differs by at most 1 uW between the releases. The units that
1.0 left ungated draw 5.61 mW in 1.1 against 12.71 mW. Most of what is left
in them is the SRAM interface registers of ``u_hop_ctrl`` and ``u_in_buffer``,
which share their memory's ungated clock. The FFT datapath loads on every edge
of its unit gate and is not gated finer, so ``u_fft`` keeps 15.5 mW, 56% of
the block.

Clock network by tap
--------------------

``make clock-power`` also sums the clock cells by tap. In release-1 two
location groups fed the 1,496 ungated flops and four taps fed the unit gates.
In signoff-6 one location group (``clock_tap_group_0``) feeds the ungated
registers and the 40 fine gates on ``clk``, and the four unit-gate taps feed
the unit gates and the 17 fine gates behind them.

.. list-table:: Clock power by tap, typical corner (mW)
   :header-rows: 1

   * - Tap (release-1, signoff-6)
     - 1.0, peak window
     - 1.0, 1.92 MS/s (lowload-1)
     - 1.1, peak window
     - 1.1, 1.92 MS/s (lowload-2)
   * - Location groups (``clock_tap_group_0`` and ``_1``, ``clock_tap_group_0``)
     - 4.370
     - 4.370
     - 2.387
     - 2.337
   * - ``u_fft`` gate (``clock_tap_gate_4``, ``clock_tap_gate_3``)
     - 2.048
     - 0.216
     - 2.024
     - 0.213
   * - ``u_out_buffer`` gate (``clock_tap_gate_3``, ``clock_tap_gate_2``)
     - 0.498
     - 0.079
     - 0.392
     - 0.079
   * - ``u_demapper`` gate (``clock_tap_gate_5``, ``clock_tap_gate_4``)
     - 0.343
     - 0.061
     - 0.297
     - 0.073
   * - ``u_realigner`` gate (``clock_tap_gate_2``, ``clock_tap_gate_1``)
     - 0.258
     - 0.056
     - 0.246
     - 0.056
   * - trunk above the taps
     - 0.192
     - 0.192
     - 0.190
     - 0.190
   * - ``reg_clk`` tree
     - 0.117
     - 0.117
     - 0.052
     - 0.052
   * - Total
     - 7.826
     - 5.091
     - 5.588
     - 3.000

The rows add up to sign-off's clock power in every run. The location group
of 1.1 still draws 2.39 mW at peak and 2.34 mW at low load. Its tree has 407
buffers, counting those behind its 40 fine gates, and most of it lies above
those gates or over the ungated registers, so it switches on every edge. The
``reg_clk`` tree draws less than half of 1.0's, since the register bridge's
two gates stop most of it between accesses.

Low load
--------

Low load is the testbench's ``size128`` run: one dwell of 128-point symbols
at 1.92 MS/s, counted from the release of ``rst_n`` at 95.947 ns to the end of
the run at 168,196 ns (:doc:`../runs/power_lowload`). Run lowload-2 is ``make
power-lowload`` on the layout of signoff-6. The run passed on the final
netlist (72 of 72 beats compared, no error, 20,668 clk cycles), and every one
of the 126,229 pins was annotated. Run lowload-1 is the same on the layout of
release-1.

.. list-table:: Power of the 1.92 MS/s run, typical corner (mW)
   :header-rows: 1

   * - Group
     - Release 1.0 (lowload-1)
     - Release 1.1 (lowload-2)
   * - SRAMs (estimate)
     - 0.379
     - 0.379
   * - Clock network
     - 5.091
     - 3.000
   * - Sequential cells
     - 8.356
     - 3.157
   * - Combinational cells
     - 0.320
     - 0.305
   * - Total
     - 14.146
     - 6.839
   * - Energy over the 168,100 ns (nJ)
     - 2,377.9
     - 1,149.7

Low-load power falls by 7.31 mW, more than half, because most of it was in
registers that 1.0 clocked on every edge. What is left is mainly the location
group's tree (2.34 mW), ``u_hop_ctrl`` (2.52 mW with its share of the clock),
``u_in_buffer`` (1.28 mW) and ``u_fft`` (1.02 mW). The SRAM figures are the
power run's and were not recounted, because ``scripts/sram_rates.py`` holds
the peak window's access counts only.

Static IR drop
--------------

Sign-off solves the grid with the ten taps as ideal sources and every cell's
current from the power run. The drop is linear in the currents, so the figures
at 1.25 times peak power are the measured ones times 1.25.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Rail
     - 1.0 at peak power (release-1)
     - 1.1 at peak power (signoff-6)
     - 1.1 at 1.25 times
     - Limit at 1.25 times
     - Place of the worst in signoff-6 (die um)
   * - VDD
     - 2.80 mV (0.234%)
     - 2.04 mV (0.170%)
     - 2.55 mV (0.213%)
     - 2% (24 mV)
     - ``u_fft.u_banks.write_data[98]`` (1112.69, 794.29)
   * - VSS
     - 2.50 mV (0.208%)
     - 2.29 mV (0.191%)
     - 2.86 mV (0.239%)
     - 2% (24 mV)
     - ``_35599_`` (1039.20, 707.15)

Sign-off judges the drop at peak power against 1.6%, which is the same limit
taken at peak power, and passes it. VSS is now the worse rail. Its worst pin
lies 21 um from the centre VSS tap, inside the 100 um where the stacks under
the tap strap are removed. The worst VDD pin lies at the north edge of the FFT
band, below the 60 um channel between ``u_bank2`` and ``u_bank3``, 133 um from
the centre VDD tap. The median pin sees 1.36 mV on VDD and 1.40 mV on VSS
(1.75 and 1.80 mV in release-1).

.. figure:: ../runs/power_ir_map.png
   :width: 640

   Static drop of VDD (left) and VSS (right) in signoff-6, the gated layout
   of release 1.1, worst pin in each 10 um square, blue at no drop to red at
   2.29 mV. White squares mark the taps, and grey areas have no cell pins
   (SRAMs and keep-outs). Drawn by ``scripts/ir_map.py`` from the run's
   voltage tables.

Current density
---------------

The limit is 70% of 60% of the technology LEF's DC figure at 1.25 times peak
power, that is 42% of the LEF figure at 1.25 times, or 33.6% of it at peak
power. A figure's share of the limit is therefore the same at both powers.
The table gives the worst segment of each layer and via class over both
rails, from ``scripts/current_density.py`` on the current tables of each run,
taken to 1.25 times. VDD is the worse rail on every layer in both releases.

.. list-table:: Worst current density at 1.25 times peak power
   :header-rows: 1

   * - Layer
     - LEF figure
     - Limit
     - Release 1.0 (release-1)
     - Release 1.1 (signoff-6)
     - Place in signoff-6, VDD (die um)
   * - Metal1
     - 1 mA/um
     - 0.420 mA/um
     - 0.309 mA/um (74%)
     - 0.235 mA/um (56%)
     - 0.44 um rail at (979.14, 695.52), 50 um west of the centre tap
   * - Via1
     - 0.4 mA a cut
     - 0.168 mA a cut
     - 0.011 mA a cut (7%)
     - 0.010 mA a cut (6%)
     - 8-cut follow-pin stack at (978.64, 695.52)
   * - Metal2, pad bound
     - 2 mA/um
     - 0.840 mA/um
     - 0.309 mA/um (37%)
     - 0.276 mA/um (33%)
     - the same stack
   * - Via2
     - 0.4 mA a cut
     - 0.168 mA a cut
     - 0.011 mA a cut (7%)
     - 0.010 mA a cut (6%)
     - the same stack
   * - Metal3, pad bound
     - 2 mA/um
     - 0.840 mA/um
     - 0.447 mA/um (53%)
     - 0.400 mA/um (48%)
     - the same stack
   * - Via3
     - 0.4 mA a cut
     - 0.168 mA a cut
     - 0.011 mA a cut (7%)
     - 0.010 mA a cut (6%)
     - the same stack
   * - Metal4, SRAM pin
     - 2 mA/um
     - 0.840 mA/um
     - 0.283 mA/um (34%)
     - 0.226 mA/um (27%)
     - pin of ``u_est0`` at (2031.30, 52.26)
   * - Via4
     - 0.4 mA a cut
     - 0.168 mA a cut
     - 0.024 mA a cut (14%)
     - 0.019 mA a cut (11%)
     - 54 cuts at (1029.19, 558.54)
   * - Metal5
     - 2 mA/um
     - 0.840 mA/um
     - 0.421 mA/um (50%)
     - 0.337 mA/um (40%)
     - 3 um SRAM strap at (2022.67, 45.18), by the south-east tap
   * - TopVia1
     - 1.4 mA a cut
     - 0.588 mA a cut
     - 0.227 mA a cut (39%)
     - 0.179 mA a cut (30%)
     - 8 cuts at (1028.64, 695.52), the centre tap
   * - TopMetal1
     - 15 mA/um
     - 6.300 mA/um
     - 0.842 mA/um (13%)
     - 0.674 mA/um (11%)
     - 8 um strap at (2028.64, 21.12), the south-east tap

Every layer passes, with the worst places of release-1. The highest VSS
figures of signoff-6 are 46% on the Metal3 bound, in the stack at
(1003.64, 699.30) beside the centre tap, and 37% on Metal1 (a rail at
(1099.37, 706.86)). The highest rail currents lie within 100 um of the centre
taps, where no follow-pin stack joins the tap strap, so the cells there are
fed along the rails from the stacks 50 um to either side.

Metal2 and Metal3 carry no segment of the current table, since the grid
holds them only as landing pads in the follow-pin stacks. Their figure is a
bound, the whole current of the stack run along the pad's short side.

Sign-off's own current table can run rail current through the cells' narrow
pin stubs over the rail, as it did beside the centre tap on the layout of
signoff-3, so the script judges current that touches a grid wire against that
wire instead (:doc:`../runs/current_density`). The script's earlier
treatment, which judged every segment against the metal at its midpoint, also
passed on the tables of signoff-4 (74% on VDD Metal1). It was not run on
those of signoff-6. ``signoff/pending`` is empty.

Tap currents
------------

The chip's TopMetal2 straps are sized from the current of each tap, which the
current-density script takes from the current tables. The taps are placed as
in :doc:`physical`, whose grid design expects about half of each rail's
current at the centre tap and an eighth at each corner.

.. list-table:: Tap currents (mA)
   :header-rows: 1

   * - Tap
     - VDD, 1.0 (release-1)
     - VDD, 1.1 (signoff-6)
     - VDD, 1.1 at 1.25 times
     - VSS, 1.0 (release-1)
     - VSS, 1.1 (signoff-6)
     - VSS, 1.1 at 1.25 times
   * - south-west
     - 1.985
     - 1.400
     - 1.750
     - 2.139
     - 1.488
     - 1.860
   * - south-east
     - 5.387
     - 4.315
     - 5.394
     - 5.115
     - 4.119
     - 5.149
   * - north-west
     - 3.839
     - 2.830
     - 3.538
     - 4.613
     - 3.374
     - 4.217
   * - north-east
     - 4.657
     - 3.640
     - 4.550
     - 5.743
     - 4.497
     - 5.621
   * - centre
     - 14.110
     - 10.980
     - 13.726
     - 12.369
     - 9.686
     - 12.107
   * - all five
     - 29.978
     - 23.166
     - 28.958
     - 29.980
     - 23.164
     - 28.955

In signoff-6 the centre taps carry 47% (VDD) and 42% (VSS) of their rail's
current, as in release-1, and the five taps of each rail add up to the power
run's 27.80 mW at 1.2 V. The corner taps carry 6% to 19% each, more on the
east side, where the estimate and output memories lie.

The grid was not solved again at 1.1's counted SRAM power. The current that
the count adds is the same as in release 1.0, at the same macros on the same
grid. In 1.0 it raised the VDD drop by 0.14 mV to 0.25% and the worst rail
from 74% to 76% of the limit, and added 0.83 mA at the centre VDD tap
(:doc:`../runs/sram_power`). Every tap of 1.1 carries less than 1.0's, so at
the counted power it stays below 1.0's counted figures as well.

Not covered
-----------

- Power is taken at the typical corner only. Leakage at 125 C and dynamic
  power at the fast corner were not run.
- Glitch power is left out, because the activity comes from a simulation
  without cell delays.
- The SRAM power is an estimate from an abstract model, and the power run
  counts fewer accesses than the workload makes (see above). The counted
  figures replace only the SRAM clock pins' energy, and the grid was solved at
  the counted power for release 1.0 alone (sram-1).
- IR drop and current density at low load were not run.
- The IR drop is static. Dynamic drop over a clock cycle was not analysed.
- The script shares a via array's current evenly between its cuts. A cut at
  the edge of an array may carry more.
