Tobago-DFE power and supply at peak load
========================================

The block draws VDD and VSS through five taps a rail on TopMetal1, at the
four core corners and the core centre, where the chip's TopMetal2 straps drop
in. The grid below them (TopMetal1 straps, Metal5 straps over the logic and
across every SRAM, Metal1 follow-pins) is derived in :doc:`physical`. This note
gives the block's power, static IR drop, supply current density and tap
currents at peak load, as sign-off measured them on the final layout.

Figures name their run (as in :doc:`../runs/README`) and the commit that the
run was made on. Run signoff-4 is ``make signoff`` on a clean build of commit
ba93938: the layout from synthesis to the GDS, the hand-off views, the whole
sign-off command (SIGNOFF PASS) and the project's scripts. The release run
release-1 on commit 9c25473 rebuilt the same layout and gave the same power,
IR and current figures. Power is taken at
the typical corner (1.20 V, 25 C) with the extracted parasitics and the
workload's activity.

Peak window
-----------

Peak load is the workload run of the testbench: four 256-point symbols at
3.84 MS/s spanning a retune. Sign-off takes power over its peak window, which
runs from the hop that follows the first dwell's CRS symbol to that symbol's
last beat on ``m_axis``. In signoff-4 this is 156,661 to 172,074 ns, 15,413 ns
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

.. list-table:: SRAM accesses in the peak window (signoff-4, ba93938)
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

Every SRAM is at its busy count, and the counts are those of power-1 on the
older layout. The FFT banks see a read and a write in half the issue cycles,
because the block is built with one butterfly, whose two reads and two writes
a cycle fall in two of the four banks. Four reads of the held packet fall
before the window, while the stalled stream fills the output registers. How
the window was set up is in :doc:`../runs/power_window`.

Power
-----

.. list-table:: Power over the peak window (signoff-4, ba93938), typical corner
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - SRAMs (estimate)
     - 9.14
     - 25.4%
   * - Clock network
     - 7.83
     - 21.8%
   * - Sequential cells
     - 15.69
     - 43.6%
   * - Combinational cells
     - 3.31
     - 9.2%
   * - Total
     - 35.98
     -
   * - 1.25 times the total
     - 44.97
     -

Leakage is 0.009 mW of the total, and the window's energy is 554.5 nJ. At
1.20 V the total is 29.98 mA a rail, and 37.47 mA at 1.25 times.

The SRAM figures rest on the macros' abstract power model (the kit's Liberty,
an energy per clock edge for each state of the enables), so they and every
total that includes them are estimates. The power run also counts fewer SRAM
accesses than happened, because it weights each state of a clock pin by the
product of the enables' duties over the whole window. The enables of one
access are high together, and a gated clock has edges only while its unit
works, so the reads and writes behind a gate nearly vanish. Taken at the
Liberty's access energies, the accesses above give 11.19 mW for the twelve
SRAMs, not 9.14 mW. With the clock energy of every SRAM taken from its counted
accesses (``scripts/sram_rates.py``), ``u_outbuf0``, ``u_outbuf1``, ``u_est0``
and ``u_est1`` draw 0.43, 0.93, 0.18 and 0.18 mW instead of 0.04, 0.10, 0.01
and 0.01 mW, each FFT bank 2.34 mW instead of 2.02 mW, and the block 38.83 mW.
IR drop, current density and tap currents below are sign-off's, at 35.98 mW.
Solved again at 38.83 mW, the drop is 0.25% on VDD and the worst current
density 76% of the limit, on the same Metal1 rail (:doc:`../runs/sram_power`).

Static IR drop
--------------

Sign-off solves the grid with the ten taps as ideal sources and every cell's
current from the power run. The drop is linear in the currents, so the figures
at 1.25 times peak power are the measured ones times 1.25.

.. list-table:: Static IR drop (signoff-4, ba93938)
   :header-rows: 1

   * - Rail
     - Worst at peak power
     - At 1.25 times
     - Limit
     - Place of the worst (die um)
   * - VDD
     - 2.80 mV (0.23%)
     - 3.50 mV (0.29%)
     - 2% (24 mV)
     - ``clkbuf_leaf_79__00620_`` (1103.50, 944.51)
   * - VSS
     - 2.50 mV (0.21%)
     - 3.12 mV (0.26%)
     - 2% (24 mV)
     - ``clkbuf_5_32__f__00620_`` (1393.88, 721.68)

Sign-off judges the drop at peak power against 1.6%, which is the same limit
taken at peak power, and passes it. The worst VDD pin lies in the row at the
north end of the 60 um channel between ``u_bank2`` and ``u_bank3``, 264 um
from the centre tap. The worst VSS pin lies in the band between the two bank
rows, 342 um east of the centre VSS tap. The median pin sees 1.75 mV on VDD
and 1.80 mV on VSS.

.. figure:: ../runs/power_ir_map.png
   :width: 640

   Static drop of VDD (left) and VSS (right) in signoff-4, worst pin in each
   10 um square, blue at no drop to red at 2.80 mV. White squares mark the
   taps, and grey areas have no cell pins (SRAMs and keep-outs). Drawn by
   ``scripts/ir_map.py`` from the run's voltage tables.

Current density
---------------

The limit is 70% of 60% of the technology LEF's DC figure at 1.25 times peak
power, that is 42% of the LEF figure at 1.25 times, or 33.6% of it at peak
power. A figure's share of the limit is therefore the same at both powers.
The table gives the worst segment of each layer and via class over both
rails, from ``scripts/current_density.py`` (commit ba93938) on the current
tables of signoff-4.

.. list-table:: Worst current density (signoff-4, ba93938)
   :header-rows: 1

   * - Layer
     - LEF figure
     - Worst at peak power
     - At 1.25 times
     - Limit at 1.25 times
     - Share of the limit
     - Rail, place (die um)
   * - Metal1
     - 1 mA/um
     - 0.247 mA/um
     - 0.309 mA/um
     - 0.420 mA/um
     - 74%
     - VDD, 0.44 um rail at (978.66, 695.52), 50 um west of the centre tap
   * - Via1
     - 0.4 mA a cut
     - 0.009 mA a cut
     - 0.011 mA a cut
     - 0.168 mA a cut
     - 7%
     - VDD, 8-cut follow-pin stack at (978.64, 695.52)
   * - Metal2, pad bound
     - 2 mA/um
     - 0.247 mA/um
     - 0.309 mA/um
     - 0.840 mA/um
     - 37%
     - VDD, the same stack
   * - Via2
     - 0.4 mA a cut
     - 0.009 mA a cut
     - 0.011 mA a cut
     - 0.168 mA a cut
     - 7%
     - VDD, the same stack
   * - Metal3, pad bound
     - 2 mA/um
     - 0.358 mA/um
     - 0.447 mA/um
     - 0.840 mA/um
     - 53%
     - VDD, the same stack
   * - Via3
     - 0.4 mA a cut
     - 0.009 mA a cut
     - 0.011 mA a cut
     - 0.168 mA a cut
     - 7%
     - VDD, the same stack
   * - Metal4, SRAM pin
     - 2 mA/um
     - 0.226 mA/um
     - 0.283 mA/um
     - 0.840 mA/um
     - 34%
     - VDD, pin of ``u_est0`` at (2031.30, 52.26)
   * - Via4
     - 0.4 mA a cut
     - 0.019 mA a cut
     - 0.024 mA a cut
     - 0.168 mA a cut
     - 14%
     - VDD, 54 cuts at (1029.19, 558.54)
   * - Metal5
     - 2 mA/um
     - 0.337 mA/um
     - 0.421 mA/um
     - 0.840 mA/um
     - 50%
     - VDD, 3 um SRAM strap at (2022.67, 45.18), by the south-east tap
   * - TopVia1
     - 1.4 mA a cut
     - 0.181 mA a cut
     - 0.227 mA a cut
     - 0.588 mA a cut
     - 39%
     - VDD, 8 cuts at (1028.64, 695.52), the centre tap
   * - TopMetal1
     - 15 mA/um
     - 0.673 mA/um
     - 0.842 mA/um
     - 6.300 mA/um
     - 13%
     - VDD, 8 um strap at (2028.64, 21.12), the south-east tap

Every layer passes, and VSS is at or below VDD on each of them. Its highest
figures are 61% on Metal1 (a rail at (1004.70, 699.30), by the centre tap)
and 47% on the Metal3 bound. The highest rail currents lie within 100 um of
the centre taps, where no follow-pin stack joins the tap strap, so the cells
there are fed along the rails from the stacks 50 um to either side.

Metal2 and Metal3 carry no segment of the current table, since the grid
holds them only as landing pads in the follow-pin stacks. Their figure is a
bound, the whole current of the stack run along the pad's short side.

Sign-off's own current table can run rail current through the cells' narrow
pin stubs over the rail, as it did beside the centre tap on the layout of
signoff-3, so the script judges current that touches a grid wire against that
wire instead, and :doc:`../runs/current_density` gives the case. On the
tables of signoff-4 the script's earlier treatment, which judged every segment
against the metal at its midpoint, also passes (74% on VDD Metal1), so no
stub reads over the limit there and ``signoff/pending`` is empty.

Tap currents
------------

The chip's TopMetal2 straps are sized from the current of each tap, which the
current-density script takes from the current tables. The grid design in
:doc:`physical` expects about half of each rail's current at the centre tap
and an eighth at each corner.

.. list-table:: Tap currents (signoff-4, ba93938), mA
   :header-rows: 1

   * - Tap
     - VDD place (die um)
     - VDD at peak power
     - VDD at 1.25 times
     - VSS place (die um)
     - VSS at peak power
     - VSS at 1.25 times
   * - south-west
     - 78.64, 16.34
     - 1.985
     - 2.482
     - 53.64, 16.34
     - 2.139
     - 2.674
   * - south-east
     - 2028.64, 16.34
     - 5.387
     - 6.734
     - 2003.64, 16.34
     - 5.115
     - 6.394
   * - north-west
     - 78.64, 1367.14
     - 3.839
     - 4.799
     - 53.64, 1367.14
     - 4.613
     - 5.766
   * - north-east
     - 2028.64, 1367.14
     - 4.657
     - 5.821
     - 2003.64, 1367.14
     - 5.743
     - 7.179
   * - centre
     - 1028.64, 691.74
     - 14.110
     - 17.638
     - 1053.64, 691.74
     - 12.369
     - 15.461
   * - all five
     -
     - 29.978
     - 37.473
     -
     - 29.980
     - 37.475

The centre taps carry 47% (VDD) and 41% (VSS) of their rail's current, and
the five taps of each rail add up to the power run's 35.98 mW at 1.2 V. The
corner taps carry 7% to 19% each, more on the east side, where the estimate
and output memories lie.

Not covered
-----------

- Power is taken at the typical corner only. Leakage at 125 C and dynamic
  power at the fast corner were not run.
- Glitch power is left out, because the activity comes from a simulation
  without cell delays.
- The SRAM power is an estimate from an abstract model, and the power run
  counts fewer accesses than the workload makes (see above). The figures at
  the counted power come from a grid solve outside sign-off.
- The IR drop is static. Dynamic drop over a clock cycle was not analysed.
- The script shares a via array's current evenly between its cuts. A cut at
  the edge of an array may carry more.
