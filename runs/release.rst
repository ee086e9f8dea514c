Release 1.0
===========

Run release-1 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
commit 9c25473 with an empty ``build/``, at four threads. It rebuilt the
netlist, the layout through the ECO stage, the GDS and the hand-off views,
ran the sign-off command under the release bars, and then every project
script. The committed views equal the rebuilt ones, and the recorded figures
of ``runs/signoff.csv`` equal the run's.

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        16 of 16 items passed, 75 s
   PASS  slack        39 of 39 items passed, 266 s
   PASS  drc          3 of 3 items passed, 645 s
   PASS  gatesim      24 of 24 items passed, 706 s
   PASS  ir           2 of 2 items passed, 745 s
   PASS  lvs          13 of 13 items passed, 807 s
   PASS  mutants      2 of 2 items passed, 867 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tobago_dfe: 32 passed; not applicable: frozen, levels

A line from each group of reports:

::

   setup/func/slow_1p08V_125C  0.66349 ns, u_in_buffer.u_inbuf1.u_macro/A_DOUT[16] to u_in_buffer.u_inbuf1.dout[16]$_DFFE_PP_/D
   hold/func/fast_1p32V_m40C   0.069907 ns, u_in_buffer.address0[6]$_DFFE_PN0P_/Q to u_in_buffer.u_inbuf0.u_macro/A_ADDR[6]
   total                       35.98 mW on the run test=workload, mode func, corner typ_1p20V_25C
   drop/VDD                    0.2335 % (at most 1.6), 2.8 mV at clkbuf_leaf_79__00620_ (1103.5, 944.508)
   drop/VSS                    0.20808 % (at most 1.6), 2.5 mV at clkbuf_5_32__f__00620_ (1393.88, 721.677)
   mutants all                 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
   mutants control             85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   lines                       98.562 % (at least 90), 1782 of 1808 covered
   goals                       bench_fft_cycles 1024 (at most 1024), die_area_um2 2.8462e+06 (at most 2.8462e+06)

The project's scripts, each after its self-test on bad inputs:

::

   PASS scan shift simulation: 9 checks
   PASS reset simulation
   PASS clk insertion delay: 2.359 ns at most (limit 3.0) over 4003 clock pins
   PASS clk skew: 0.467 ns (limit 0.6)
   PASS clock report: 21 checks
   PASS trunk width: 0.00 of 1770.1 um in 0 pieces below the rule
   PASS trunk check: 11 checks
   PASS current density: 45 checks, every figure within 70% of 60% of the LEF figure at 1.25 times the workload's power
   PASS IR sources: 10 checks
   PASS SRAM rates: 16 ports at their busy count
   floorplan checks passes

Every layout figure equals signoff-4 on commit ba93938, because only the
testbench (the ``test_mode`` run), the specification's test-mode reset
paragraph and the documents changed between the two commits, and the flow
rebuilt the same netlist and layout.

The release bars were first applied on commit 0d74f76 (run signoff-5, the
build of signoff-4 with ``signoff run --release``), which also ended in
SIGNOFF PASS with 32 checks. The bench then gained its twelfth run, which
catches the reset-bypass mutant, so the release was run again from a clean
checkout as release-1.

Not checked by either run: the kit's metal density rules and its extra DRC
rules (sign-off leaves them out of a release of over 10,000 cells), the
stricter antenna deck, the inside of the SRAMs (black boxes in DRC and LVS),
and separate extractions for the slow and fast corners.
