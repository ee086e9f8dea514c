SRAM power behind the unit clock gates
======================================

In release-1 the power run gives ``u_outbuf0`` and ``u_outbuf1`` 0.035 and
0.095 mW and each of ``u_est0`` and ``u_est1`` 0.013 mW, while their counted
accesses at the Liberty's access energies come to 0.411, 0.915 and 0.168 mW.
The four memories sit behind the clock gates of the output unit and the
demapper. The input buffers and the state memories run on the free-running
``clk``, and the FFT banks on the FFT's own gate, which is open in 85% of the
window's cycles.

Run sram-1 took the release-1 sign-off folder as it is (final database,
typical parasitics, ``ports.sdc``, the workload's activity and the SRAM
Liberty copies) and did the following on it:

- a power session in OpenROAD with the power run's own inputs, which gives
  ``power/instances.tsv`` to the last digit, once with the engine's debug
  output of every internal_power group, and once with the activity of
  ``u_outbuf0``'s pins changed,
- ``scripts/sram_rates.py`` at commit 91ed7a7, which rebuilds each SRAM's
  figure by hand and gives it again with the counted accesses,
- the static grid solve of sign-off's IR check (``analyze_power_grid`` with
  the same layer resistances and tap boxes), first with the power run's
  instance powers, which gives sign-off's voltage and current tables of both
  rails byte for byte, then with the four SRAMs, and then all twelve, at their
  counted power,
- ``scripts/current_density.py`` on each of those current tables.

Cause
-----

The kit's Liberty gives each SRAM clock pin one internal_power group for each
state of its memory, write and read enables, for example::

   when : "A_MEN  & !A_WEN & A_REN";   rise_power 36.0099   (pJ, a read of the 512x32)
   when : "A_MEN  & A_WEN  & !A_REN";  rise_power 42.3165   (a write)
   when : "!A_MEN & !A_WEN & A_REN";   rise_power 0.3230

The activity that sign-off derives from the workload holds one toggle rate
and one duty for each pin, over the whole window::

   u_out_buffer.u_outbuf0.u_macro.A_CLK  {1.09775e+08 0.223337}
   u_out_buffer.u_outbuf0.u_macro.A_MEN  {5.70933e+06 0.092925}
   u_out_buffer.u_outbuf0.u_macro.A_REN  {5.70933e+06 0.092925}
   u_out_buffer.u_outbuf0.u_macro.A_WEN  {0 0}

Each figure is right for its own pin. The clock pin toggled 1,692 times, so
the gate let 846 of the window's 1,894 edges through, and the memory enable
was high in 176 cycles, each a read. The power engine multiplies each group's
energy by the pin's toggle rate and by the product of the duties in the
``when`` condition, as if the enables were independent of each other and of
the clock's edges. Its debug output for the read state of ``u_outbuf0``::

   A_CLK (A_MEN*!A_WEN)*A_REN  0.11  0.01  1.80e-11  1.71e-05

By hand: 0.092925 x 1 x 0.092925 = 0.008635 of the 846 edges is 7.3 reads,
and 36.0099 pJ x 7.3 over 15,413 ns is 17.1 uW. The idle state with the read
enable high adds 1.5 uW, the data pins 15.0 uW and the address and enable
pins 0.5 uW, which makes the table's 33.98 uW of internal power. With switching
and leakage that is the run's 0.035 mW. The 176 reads are worth 0.411 mW.

Two assumptions lose the reads, and they multiply:

- The enables' duties are shares of all 1,894 cycles, but every read falls on
  one of the 846 edges that the gate passes. That loses a factor of 2.24.
- The output unit raises the read enable exactly with the memory enable, so
  both are high in the same 9.3% of cycles, not in 9.3% of 9.3%. That loses a
  factor of 10.8.

For ``u_est0`` and ``u_est1`` the gate passes 308 edges, and the read and
write enables each hold half of the accesses, so the engine weights 0.2 reads
and 0.2 writes for 30 of each. Changing only the activity of ``u_outbuf0``
in the same session moves the engine's figure although the accesses stay the
same:

.. list-table:: The engine's figure for ``u_outbuf0`` (mW)
   :header-rows: 1

   * - Activity
     - Figure
   * - as in release-1
     - 0.035
   * - clock free-running
     - 0.058
   * - read enable held high
     - 0.216
   * - both
     - 0.464, the 0.411 mW of the reads plus idle edges with the read enable high

The other memories agree only where the two assumptions happen to hold:

- ``u_inbuf1`` runs on ``clk`` and holds its read enable high except for one
  write, so the engine weights 259.7 reads for 259.
- ``u_inbuf0`` also runs on ``clk``, but its 54 writes come out as 51.0 reads
  and 1.5 read-writes and no write, so they are counted at the read energy.
- The FFT banks tie their read and write enables, so only the memory enable
  counts, but the FFT gate passes 1,616 edges. The engine weights 474 of 556
  reads and 492 of 576 writes, and each bank is 14% low.

Whose fault
-----------

The design does what the specification asks: clock gating in every idle unit,
each SRAM on its interface registers' gate, and the memory enable low when
idle. The workload is at the busy count in every port
(:doc:`power_window`), and the SDC plays no part in the annotated clock pins'
activity. Sign-off's description of its power check says that the activity
covers the clock pins so that gating and stopped clocks count. That holds for
flops and clock buffers, whose clock energy does not depend on other pins,
but not for a macro whose clock energy depends on its enables' state at each
edge. Sign-off's activity keeps no such state and its power engine assumes
independence, so the fault is the command's.

No sign-off check fails on it. No limit applies to the power figure, and the
fault makes the IR check optimistic rather than failing (it still passes at
the counted power, below). The row that names the fault, under the power
check's total, is::

   tobago_dfe:power:total  tool: the power run weights each SRAM clock state by the product of its enables' duties over the window, as if they were independent of each other and of the gated clock's edges, so u_outbuf0, u_outbuf1, u_est0 and u_est1 get 0.035, 0.095, 0.013 and 0.013 mW against 0.428, 0.931, 0.180 and 0.180 mW from their counted accesses; scripts/sram_rates.py stands in

It cannot stand in ``signoff/pending`` while that item passes, because
sign-off asks for a row under which nothing fails to be removed. The fault is
written down in :doc:`../doc/power` and the README instead, and
``scripts/sram_rates.py`` is the check that stands in. It rebuilds every
SRAM's figure from the Liberty and the activity as the engine does and fails
where that no longer matches the run (a mended engine, for example). It then
prints each SRAM's figure with its clock energy from the counted accesses,
and the block's total.

::

   PASS u_out_buffer.u_outbuf0: power run 0.035 mW, internal 0.0340 mW and 0.0340 mW by hand, clock pins 0.0186 mW; with the clock pins' energy from the counted accesses 0.428 mW
   PASS u_out_buffer.u_outbuf1: power run 0.095 mW, internal 0.0943 mW and 0.0943 mW by hand, clock pins 0.0786 mW; with the clock pins' energy from the counted accesses 0.931 mW
   SRAMs with the counted accesses: 12.00 mW against 9.14 mW, so the block draws 38.83 mW, not 35.98 mW

Supply at the counted power
---------------------------

The extra current enters at the SRAMs' supply pins on Metal4, from the Metal5
straps across each memory. The output buffers lie at the north edge (x 1144
to 2037 um, y 1168 to 1359 um) and the estimate memories at the south-east
(x 1440 to 2037 um, y 23 to 361 um). The worst current density of release-1
is on the VDD Metal1 rail at (978.66, 695.52), beside the centre tap, 500 um
from ``u_outbuf0`` and 570 um from ``u_est1``. Of the 1.31 mA that the four
memories add on each rail, the north-east VDD tap takes 0.50 mA, the
south-east 0.38 mA and the centre 0.32 mA. The worst rail rises by 3%, from
108.7 to 112.4 uA, and to 112.9 uA with the banks counted as well.

.. list-table:: Supply figures of release-1 and at the counted SRAM power
   :header-rows: 1

   * - Figure
     - Power run (release-1)
     - Four SRAMs counted
     - Twelve SRAMs counted
   * - Power over the window (mW)
     - 35.98
     - 37.54
     - 38.83
   * - ``u_outbuf0``, ``u_outbuf1`` (mW)
     - 0.035, 0.095
     - 0.428, 0.931
     - 0.428, 0.931
   * - ``u_est0``, ``u_est1`` (mW each)
     - 0.013
     - 0.180
     - 0.180
   * - ``u_bank0`` to ``u_bank3`` (mW each)
     - 2.021 to 2.027
     - 2.021 to 2.027
     - 2.338 to 2.344
   * - Static IR drop, VDD (mV)
     - 2.802 (0.234%)
     - 2.878 (0.240%)
     - 2.942 (0.245%)
   * - Static IR drop, VSS (mV)
     - 2.497 (0.208%)
     - 2.617 (0.218%)
     - 2.702 (0.225%)
   * - VDD drop at 1.25 times (limit 2%)
     - 0.29%
     - 0.30%
     - 0.31%
   * - VDD Metal1 rail by the centre tap, share of the limit at 1.25 times
     - 74%
     - 76%
     - 76%
   * - VDD Metal5 SRAM strap by the south-east tap
     - 50%
     - 54%
     - 56%
   * - VDD Metal4 pin of ``u_est0``
     - 34%
     - 36%
     - 37%
   * - VDD TopVia1 at the centre tap
     - 39%
     - 40%
     - 41%
   * - VSS Metal1 rail by the centre tap
     - 61%
     - 63%
     - 64%
   * - Centre tap, VDD and VSS (mA)
     - 14.110, 12.369
     - 14.434, 12.656
     - 14.937, 13.106
   * - North-east tap, VDD and VSS (mA)
     - 4.657, 5.743
     - 5.155, 6.298
     - 5.330, 6.511
   * - All five taps, VDD (mA)
     - 29.978
     - 31.281
     - 32.358

The worst VDD pin stays where sign-off found it, in the channel between
``u_bank2`` and ``u_bank3``, and the worst VSS pin within 20 um of it. Every
current-density check passes in all three cases, and the drop stays far
inside the specification's 2%. The centre VDD tap carries 18.67 mA at 1.25
times the counted power, so the chip's strap there must be at least 2.78 um
wide instead of 2.63 um (:doc:`../doc/integration`).

What is left
------------

- Sign-off's own figures are unchanged, and its power and IR checks were not
  rerun. ``power.macro_mw`` could add the shortfall in sign-off itself, but
  only one figure for each macro type, so it would also load the input
  buffers, by about 4.9 mW in all. That was not run.
- The counted figure replaces only the clock pins' energy. The data, address
  and enable pins keep the engine's figure, which rests on the same
  independence (15 uW on each output buffer).
- The idle edges take their state from the enables' high time outside the
  accesses, with the write and read enables independent. Every memory of
  release-1 holds both steady while idle, so this costs nothing here.
- The access energies are the kit's abstract model at the typical corner, so
  every SRAM figure here stays an estimate.
- The four SRAMs' own supply pins and the Metal5 straps across them were not
  looked at beyond the current-density script's worst segment per layer.
