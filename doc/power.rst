Tobago-DFE power and supply at peak load
========================================

The block draws VDD and VSS through five taps a rail on TopMetal1, at the
four core corners and the core centre, where the chip's TopMetal2 straps drop
in. The grid below them (TopMetal1 straps, Metal5 straps over the logic and
across every SRAM, Metal1 follow-pins) is derived in :doc:`physical`. This note
gives the block's power, static IR drop, supply current density and tap
currents at peak load, as sign-off measured them on the routed layout.

Figures name their run (as in :doc:`../runs/README`) and the commit that the
run was made on. Run power-1 is ``signoff run --only power,ir`` on commit
93265bb, on the routed layout of signoff-3 (commit c6b636e, the same DEF,
netlist and parasitics). Power is taken at the typical corner (1.20 V, 25 C)
with the extracted parasitics and the workload's activity.

Peak window
-----------

Peak load is the workload run of the testbench: four 256-point symbols at
3.84 MS/s spanning a retune. Sign-off takes power over its peak window, which
runs from the hop that follows the first dwell's CRS symbol to that symbol's
last beat on ``m_axis``. In power-1 this is 156,661 to 172,074 ns, 15,413 ns
or 1,894 clk cycles. Within it:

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

.. list-table:: SRAM accesses in the peak window (power-1, 93265bb)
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
     - one a sample period after the guard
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

Every SRAM is at its busy count. The FFT banks see a read and a write in half
the issue cycles, because the block is built with one butterfly, whose two
reads and two writes a cycle fall in two of the four banks. Four reads of the
held packet fall before the window, while the stalled stream fills the output
registers. How the window was set up is in :doc:`../runs/power_window`.

Power
-----

.. list-table:: Power over the peak window (power-1, 93265bb), typical corner
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - SRAMs (estimate)
     - 9.15
     - 25.7%
   * - Clock network
     - 7.51
     - 21.1%
   * - Sequential cells
     - 15.69
     - 44.2%
   * - Combinational cells
     - 3.19
     - 9.0%
   * - Total
     - 35.54
     -
   * - 1.25 times the total
     - 44.42
     -

Leakage is 0.009 mW of the total. At 1.20 V the total is 29.6 mA a rail, and
37.0 mA at 1.25 times.

The SRAM figures rest on the macros' abstract power model (the kit's Liberty,
an energy per clock edge for each state of the enables), so they and every
total that includes them are estimates. The power run also counts fewer SRAM
accesses than happened. Taken at the Liberty's access energies, the accesses
above give 11.19 mW for the twelve SRAMs, not 9.15 mW. The difference is
largest on ``u_est0``, ``u_est1``, ``u_outbuf0`` and ``u_outbuf1``, whose
enables are high in few cycles and whose clocks are gated (0.17, 0.17, 0.41
and 0.92 mW from their accesses against 0.01, 0.01, 0.04 and 0.10 mW in the
power run). With the access figure in place of the run's, the block would draw
about 37.6 mW, which is still well inside 1.25 times the sign-off figure. IR
drop and current density below are sign-off's, at 35.54 mW.

Static IR drop
--------------

Sign-off solves the grid with the ten taps as ideal sources and every cell's
current from the power run. The drop is linear in the currents, so the figures
at 1.25 times peak power are the measured ones times 1.25.

.. list-table:: Static IR drop (power-1, 93265bb)
   :header-rows: 1

   * - Rail
     - Worst at peak power
     - At 1.25 times
     - Limit
     - Place of the worst (die um)
   * - VDD
     - 2.50 mV (0.208%)
     - 3.12 mV (0.26%)
     - 2% (24 mV)
     - ``clock_tap_north_east_buffer`` (1034.64, 696.03)
   * - VSS
     - 2.51 mV (0.209%)
     - 3.13 mV (0.26%)
     - 2% (24 mV)
     - ``_37225_`` (1403.15, 774.65)

Sign-off judges the drop at peak power against 1.6%, which is the same limit
taken at peak power, and passes it. The worst VDD drop lies 6 um from the
centre tap. Within 100 um of that tap no follow-pin stack joins the tap strap,
and the rails there are fed from further away. The worst VSS drop lies on the FFT's
registers between the bank rows east of the centre. The median pin sees
1.7 mV on either rail.

.. figure:: ../runs/power_ir_map.png
   :width: 640

   Static drop of VDD (left) and VSS (right) in power-1, worst pin in each
   10 um square, blue at no drop to red at 2.51 mV. White squares mark the
   taps, and grey areas have no cell pins (SRAMs and keep-outs). Drawn by
   ``scripts/ir_map.py``.

Current density
---------------

The limit is 70% of 60% of the technology LEF's DC figure at 1.25 times peak
power, that is 42% of the LEF figure at 1.25 times, or 33.6% of it at peak
power. A figure's share of the limit is therefore the same at both powers.
The table gives the worst segment of each layer and via class on either
rail, from ``scripts/current_density.py`` on the current tables of power-1
(script as of commit 2ea9aea).

.. list-table:: Worst current density (power-1, 93265bb)
   :header-rows: 1

   * - Layer
     - LEF figure
     - Worst at peak power
     - At 1.25 times
     - Limit at 1.25 times
     - Share of the limit
     - Rail, place (die um)
   * - Metal1, VDD
     - 1 mA/um
     - 0.412 mA/um
     - 0.515 mA/um
     - 0.42 mA/um
     - **123%**
     - VDD, in the pin of ``_37986_`` (sg13g2_o21ai_1) at (981.51, 695.75), 47 um
       west of the centre tap
   * - Metal1, VSS
     - 1 mA/um
     - 0.187 mA/um
     - 0.234 mA/um
     - 0.42 mA/um
     - 56%
     - VSS, rail at (1013.75, 691.74), by the centre tap
   * - Via1, Via2, Via3
     - 0.4 mA a cut
     - 0.010 mA a cut
     - 0.013 mA a cut
     - 0.168 mA a cut
     - 7%
     - VDD, 8-cut follow-pin stack at (978.64, 695.52)
   * - Metal4, SRAM pin
     - 2 mA/um
     - 0.228 mA/um
     - 0.285 mA/um
     - 0.84 mA/um
     - 34%
     - VDD, pin of ``u_est0`` at (2031.30, 52.26)
   * - Via4
     - 0.4 mA a cut
     - 0.018 mA a cut
     - 0.023 mA a cut
     - 0.168 mA a cut
     - 14%
     - VDD, 54 cuts at (1029.19, 558.54)
   * - Metal5
     - 2 mA/um
     - 0.339 mA/um
     - 0.424 mA/um
     - 0.84 mA/um
     - 50%
     - VDD, 3 um SRAM strap at (2022.67, 45.18), by the south-east tap
   * - TopVia1
     - 1.4 mA a cut
     - 0.181 mA a cut
     - 0.226 mA a cut
     - 0.588 mA a cut
     - 39%
     - VDD, 8 cuts at (1028.64, 695.52), the centre tap
   * - TopMetal1
     - 15 mA/um
     - 0.677 mA/um
     - 0.846 mA/um
     - 6.3 mA/um
     - 13%
     - VDD, 8 um strap at (2028.64, 21.12), the south-east tap

VSS is at or below VDD on every layer. One figure misses the limit: the
current table routes up to 0.11 mA of centre-tap current through the narrow
Metal1 pins of two cells beside a rail, where no follow-pin stack feeds the
rail within 100 um of the tap. This stays open in the sign-off list, and
whether that current is real or follows from how the table joins a pin to its
rail has not been shown. Every other layer, and Metal1 of VSS, is at 56% of
the limit or less.

This table must be refreshed from the final sign-off run once the extended
current-density script is in, since that script will also give the figures
at 1.25 times directly.

Tap currents
------------

The chip's TopMetal2 straps are sized from the current of each tap. The grid
design in :doc:`physical` expects about half of each rail's current at the
centre tap and an eighth at each corner. The measured currents come from the
extended current-density script and are to be filled in from the final
sign-off run:

.. list-table:: Tap currents (to be filled from the final sign-off run)
   :header-rows: 1

   * - Tap
     - VDD place (die um)
     - VDD at peak power (mA)
     - VDD at 1.25 times (mA)
     - VSS place (die um)
     - VSS at peak power (mA)
     - VSS at 1.25 times (mA)
   * - south-west
     - 78.64, 16.34
     -
     -
     - 53.64, 16.34
     -
     -
   * - south-east
     - 2028.64, 16.34
     -
     -
     - 2003.64, 16.34
     -
     -
   * - north-west
     - 78.64, 1367.14
     -
     -
     - 53.64, 1367.14
     -
     -
   * - north-east
     - 2028.64, 1367.14
     -
     -
     - 2003.64, 1367.14
     -
     -
   * - centre
     - 1028.64, 691.74
     -
     -
     - 1053.64, 691.74
     -
     -
   * - all five
     -
     - 29.6 (power-1)
     - 37.0
     -
     - 29.6 (power-1)
     - 37.0

Not covered
-----------

- Power is taken at the typical corner only. Leakage at 125 C and dynamic
  power at the fast corner were not run.
- Glitch power is left out, because the activity comes from a simulation
  without cell delays.
- The SRAM power is an estimate from an abstract model, and the power run
  counts fewer accesses than the workload makes (see above).
- The IR drop is static. Dynamic drop over a clock cycle was not analysed.
- The gate-level runs, timing and the rest of sign-off were not repeated for
  power-1, since the layout is that of signoff-3 and only the workload's
  stimulus changed.
