Tests for the survivors of bench-13
===================================

The bench of commit bb66e0c adds port tests for survivors 105, 107 and 108
of bench-13's second draw and a gate activity check beside sign-off. The
mutant draws were not rerun. Instead, run probe-1 made each mutant by hand
in a scratch copy of the RTL, outside the repository, and ran the runs that
should catch it in Verilator, with the bench check's options. Run activity-1
is ``make gate-activity`` on the unchanged RTL and on two copies with one
gate held open through its reset term, in the four-state simulator.

probe-1
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Copy made by hand
     - Run
     - Result
   * - 105
     - enable of ``u_reg_bridge.u_gate_read_data`` tied to 1
     - ``registers``
     - fails, ``read of 000 held 5 cycles: reg_ack 1 reg_rdata 00000000 at edge 8 after the acknowledge``
   * - 107
     - ``u_hop_ctrl.access_write`` loaded on a refused access only
     - ``registers``
     - fails, ``read of 10a held 5 cycles: reads 00000000, expected 89abcdef``
   * - 108
     - enable of ``u_fft.u_gate_cycles`` never high
     - ``workload``
     - fails, ``FFT_CYCLES reads 0, the model gives 1024``
   * - 13
     - ``u_reg_bridge.u_busy_sync`` output high from the first edge after a port reset
     - ``reg_reset``
     - log identical to the unchanged RTL, which fails only at offset 4 of both port sweeps

Mutant 13 stays without a port test. Even after a 0.5 ns pulse, with the
next request raised as it ends, the port's own reset synchronizer keeps it
out of the handshake until the core has dropped the cut access.

activity-1
----------

::

   PASS self-test: with every gate held open, 63 gates are flagged in test=registers
   PASS gate activity +test=workload, 63 clock gates, 46505 rising edges, 0 after a low phase with every term low
   PASS gate activity +test=test_mode, 63 clock gates, 1102 rising edges, 0 after a low phase with every term low

All twelve runs pass the check in 26 s, ``core_reset`` and ``reg_reset``
among them, though their benches fail as in g6-1.

.. list-table::
   :header-rows: 1

   * - Gate held open (reset term)
     - Run
     - Bench
     - Gate activity check
   * - ``u_realigner.u_clock_gate`` (mutant 95)
     - ``workload``
     - pass
     - fail, 38,712 of 85,217 gate edges after a closed low phase
   * - ``u_realigner.u_clock_gate`` (mutant 95)
     - ``drift``
     - pass
     - fail, 17,549 of 51,290
   * - ``u_reg_bridge.u_gate_read_data`` (mutant 105)
     - ``registers``
     - fail, the held read of ID
     - fail, 3,276 of 5,761

Not checked: the hand-made copies stand for the mutants as the verification
notes describe them, and sign-off's own mutants may differ in detail. The
mutant draws of bench-15 later caught 105, 107 and 108 and left 13 and 95.
The gate activity check was not run on netlists.
