Sign-off from a clean checkout
==============================

Run signoff-4 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit ba93938 with an empty ``build/``, at four threads. It built the
netlist, the layout with the ECO stage, the GDS and the hand-off views, ran
the sign-off command, and then the project's scripts. It ends in SIGNOFF PASS
and every script passes.

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        39 of 39 items passed, 151 s
   PASS  clocks       16 of 16 items passed, 223 s
   PASS  ir           2 of 2 items passed, 660 s
   PASS  drc          3 of 3 items passed, 1423 s
   PASS  mutants      2 of 2 items passed, 1484 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS tobago_dfe: 31 passed; not applicable: frozen, levels, record

Excerpts of the reports:

::

   setup/func/slow_1p08V_125C  0.66349 ns, u_in_buffer.u_inbuf1.u_macro/A_DOUT[16] to u_in_buffer.u_inbuf1.dout[16]$_DFFE_PP_/D
   hold/func/fast_1p32V_m40C   0.069907 ns, u_in_buffer.address0[6]$_DFFE_PN0P_/Q to u_in_buffer.u_inbuf0.u_macro/A_ADDR[6]
   drop/VDD                    0.2335 % (at most 1.6), 2.8 mV at clkbuf_leaf_79__00620_ (1103.5, 944.508)
   total                       35.98 mW on the run test=workload, mode func, corner typ_1p20V_25C
   goals                       bench_fft_cycles 1024 (at most 1024), die_area_um2 2.8462e+06 (at most 2.8462e+06)
   mutants                     28 of 30 caught (3 others proved equivalent), control 17 of 20

The project's scripts:

::

   PASS scan shift simulation: 9 checks
   PASS reset simulation
   PASS clk insertion delay: 2.359 ns at most (limit 3.0) over 4003 clock pins
   PASS clk skew: 0.467 ns (limit 0.6)
   PASS clock report: 21 checks
   PASS trunk width: 0.00 of 1770.1 um in 0 pieces below the rule
   PASS trunk check: 11 checks
   PASS VDD Metal1: 0.247 mA/um at the workload's power, 0.309 at 1.25 times against 0.420, 74% of the limit
   PASS current density: 45 checks
   PASS IR sources: 10 checks
   PASS SRAM rates: 16 ports at their busy count
   PASS floorplan checks

Each script first ran its self-test on the hand-made bad inputs in
``tests/cases/signoff_scripts``, and each bad input failed.

Against signoff-3:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (c6b636e)
     - signoff-4 (ba93938)
   * - Verdict
     - SIGNOFF OPEN (throughput goal)
     - SIGNOFF PASS
   * - Setup, func, slow
     - +0.446 ns
     - +0.663 ns
   * - Hold, fast
     - +0.057 ns
     - +0.070 ns
   * - Clock insertion, skew (slow)
     - 2.317, 0.481 ns
     - 2.359, 0.467 ns
   * - Trunk below the rule
     - 10.8 of 1,845 um
     - none of 1,770 um
   * - Global-route overflow
     - 2 edges
     - 0
   * - Power over the peak window
     - 35.71 mW
     - 35.98 mW
   * - Static IR drop, worst rail
     - 0.21%
     - 0.23%
   * - Current density, worst (project script)
     - 123% (pin stub in the table)
     - 74% (Metal1 rail)
   * - Cell area
     - 0.557 mm2
     - 0.566 mm2

The sign-off command reads no density rules and treats the SRAMs as black
boxes in DRC and LVS. Both SPEF corners come from the platform's single set
of extraction rules, scaled by the command. The ``current_density`` row
stays in ``signoff/pending`` as a fault of the current table (L1 of the
design review).
