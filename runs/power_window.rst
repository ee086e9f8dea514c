Peak-power window with every SRAM busy
======================================

Sign-off takes power, IR drop and the current tables over the workload's peak
window, which the testbench opens at the hop after the first dwell's CRS
symbol and closes at that symbol's last beat on ``m_axis``. The window is
meant to hold one full pass of the CRS symbol through the realigner, the FFT
and the demapper, the first samples of the new dwell, the hop's state
accesses and the packet that the stalled stream held back.

We counted each SRAM's accesses in the window of signoff-3 from the activity
of its enable pins (``scripts/sram_rates.py``, which reads sign-off's
``activity/activity.tcl``) and compared them with what each memory's unit does
in such a pass. The counts agree with the enables that a traced RTL run of the
workload shows cycle by cycle (a probe kept outside the repository).

Cause
-----

The hop was accepted 32 cycles after the CRS symbol's last sample, while the
realigner had already started on that symbol. The window therefore missed 19
of the realigner's 259 reads of ``u_inbuf1`` and one or two of the 64 load
writes of each FFT bank:

::

   FAIL u_in_buffer.u_inbuf1 port A: reads 240, writes 0, 0.129 a cycle ...; busy is reads 259, writes 0
   FAIL u_fft.u_banks.u_bank0 port B: reads 0, writes 574, 0.308 a cycle ...; busy is reads 0, writes 576
   FAIL SRAM rates: 5 of 16 ports below their busy count

The register read of the FFT cycle count also fell inside the window and held
up one sample of the new dwell by about 20 cycles.

Fix
---

The workload (``model/gen_cases.py``, case ``workload``) now sends the hop in
the cycle after the CRS symbol's last sample, as the ``inflight`` run does,
and waits 31 cycles before the first guard sample so that the samples keep
their 32-cycle spacing. The cycle-count register is read after 64 samples of
the new dwell instead of 40, once the window has closed. The expected beats
are unchanged, and the throughput figure stays at 1,024 issue cycles. The
window now runs from 156,661 to 172,074 ns (1,894 cycles, 31 more).

Run power-1 (``signoff run --only power,ir`` on commit 93265bb) took the new
window on the routed layout of signoff-3 (the same DEF, netlist and
parasitics).

.. list-table:: Accesses in the window
   :header-rows: 1

   * - SRAM, port
     - Busy (reads, writes)
     - signoff-3
     - power-1
   * - ``u_state0``, ``u_state1``
     - 1, 1
     - 1, 1
     - 1, 1
   * - ``u_inbuf0``
     - writes at every sample period after the guard
     - 0, 54
     - 0, 54
   * - ``u_inbuf1``
     - 259, 0
     - **240**, 0
     - 259, 1
   * - ``u_bank0`` to ``u_bank3``, port A
     - 512, 0
     - 556 to 558, 0
     - 556 to 558, 0
   * - ``u_bank0`` to ``u_bank3``, port B
     - 0, 576
     - 0, **574 to 575**
     - 0, 576
   * - ``u_est0``, ``u_est1``
     - 30, 30
     - 30, 30
     - 30, 30
   * - ``u_outbuf0``
     - 176, 0
     - 176, 0
     - 176, 0
   * - ``u_outbuf1``
     - 180, 180
     - 180, 180
     - 180, 180

.. list-table:: Power over the window (typical corner, mW)
   :header-rows: 1

   * - Group
     - signoff-3
     - power-1
   * - SRAMs (estimate)
     - 9.26
     - 9.15
   * - Clock
     - 7.51
     - 7.51
   * - Sequential
     - 15.73
     - 15.69
   * - Combinational
     - 3.21
     - 3.19
   * - Total
     - 35.71
     - 35.54
   * - Energy over the window (nJ)
     - 541.4
     - 547.8
   * - Static IR drop, VDD and VSS (mV)
     - 2.51, 2.53
     - 2.50, 2.51

The window holds 6.4 nJ more work but is 31 cycles longer, so its mean power
fell by 0.17 mW. Every group moved by less than 1.2%.

What is left
------------

- Four reads of the held packet (two beats) happen before the window opens,
  when the output registers fill while the stream is stalled. No hop can come
  earlier without cutting the CRS symbol, so the busy count of ``u_outbuf0``
  is 176.
- The SRAM power is an estimate from the macros' Liberty, and the power run
  under-counts it: the accesses counted here at the Liberty's access energies
  come to 11.19 mW against the run's 9.15 mW (:doc:`../doc/power`).
- The counts assume that each wrapper raises its write enable only with the
  memory enable, as the RTL does. The script fails where the activity
  contradicts that.
- ``make bench`` (lock, design, bench, mutants, coverage) passed on commit
  93265bb with 28 of 30 and 17 of 20 mutants caught, and so did the workload
  in the four-state simulator. The gate-level runs of sign-off were not
  repeated.
