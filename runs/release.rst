Release runs
============

Rebuilds of earlier releases
----------------------------

Run rebuild-1 archived release 1.0's commit 9c25473 into a scratch folder and
ran its own ``make views`` at eight threads, from synthesis to the hand-off
views, in 2 minutes 39 seconds. The abstract and the three timing models
equal those committed in 9c25473 byte for byte. Release 1.1 is rebuilt the
same way by every ``make`` of release 1.2 (start-1, :doc:`metal_patch`), and
release 1.2 by every ``make signoff`` of release 1.3 (start-2,
:doc:`signoff_respin`).

Release 1.8
-----------

Run release-10 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a
fresh clone of commit 5e85734 beside the locked limits, with an empty
``build/``. It synthesized the mended RTL, ran every layout stage in the
compact outline, wrote the GDS and the views, rebuilt release 1.7 from
2622214 with that commit's ``make views`` and held 1.7's abstract, three
timing models and chain view to the committed ones, ran the sign-off command
under the release bars with the ``frozen`` check (ports, pins, outline)
against 1.7's rebuilt final layout and, beside it, the release proof, then
sign-off's power check on the 1.92 MS/s run with its goal of 5.0 mW
(lowload-21), and then every project script, the state input check among
them. The command ended in SIGNOFF PASS with 33 checks, ``lock``,
``frozen``, ``goals`` (the derivative's die area of at most 2,400,000 um2
among them) and ``record`` included, the low-load run passed its goals at
4.174 mW, and every script passed, with no FAIL line in the log. It took
42 minutes 28 seconds. Its final DEF, abstract, three timing models and chain view equal
those of the working build (signoff-19) and the ones committed in
``views/``, byte for byte.

::

   PASS tobago_dfe.lef rebuilt from release 1.7 equals the one committed with it
   PASS tobago_dfe_scan_chains.txt rebuilt from release 1.7 equals the one committed with it
   PASS scan chains: 4080 flops on 8 chains, traced on the final database, equal to the stitch stage's list
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  slack        39 of 39 items passed, 242 s
   PASS  frozen       3 of 3 items passed, 306 s
   PASS  mutants      2 of 2 items passed, 722 s
   PASS  lvs          13 of 13 items passed, 909 s
   PASS  drc          3 of 3 items passed, 950 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tobago_dfe: 33 passed; not applicable: levels
   With the counted SRAM accesses the block draws 4.911 mW, 0.089 mW under the 5.0 mW goal, which is judged on sign-off's 4.174 mW
   PASS state input hold, 3 core resets between E1 and E2 of a hop that writes back, 2 before the memory edge of a STATE write, 0 changes of address, masks or write data in those windows
   PASS clk skew: 0.303 ns (limit 0.6), 2.014 ns at u_in_buffer.u_inbuf0.u_macro/A_CLK to 2.317 ns at u_regs.state_pending$_DFFE_PN0P_/CLK
   PASS hold cells: 976 in total, within the bar of 1082
   PASS spare clock trial: 2 spares reclocked on metal alone, routing clean
   PASS route margin: 1 gcell edges over with one track less, at most 2
   PASS equivalence of the final netlist to the RTL, clock gates as enables

CI (``.ci/run`` with an empty ``HOME`` on a fresh clone of 5e85734, from an
empty ``build/``) passed in 8 minutes, beside the release run (ci18-1),
and on 78ff42a, whose changes after 5e85734 are records and docs, in 6
minutes 44 seconds (ci18-2).

Release 1.7
-----------

Run release-9 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a
fresh clone of commit 2622214 beside the locked limits and testbench, with
an empty ``build/``. It synthesized the RTL, ran every layout stage in the
compact outline, wrote the GDS and the views, rebuilt release 1.6 from
95da7a5 with that commit's ``make views`` (which rebuilt 1.5 from fafe620
and patched it) and held 1.6's abstract, three timing models and chain view
to the committed ones, ran the sign-off command under the release bars with
the ``frozen`` check against 1.6's rebuilt final layout and, beside it, the
release proof, then sign-off's power check on the 1.92 MS/s run with its
goal of 5.0 mW (lowload-19), and then every project script. The command
ended in SIGNOFF PASS with 33 checks, ``lock``, ``frozen``, ``goals`` (the
derivative's die area of at most 2,400,000 um2 among them) and ``record``
included, the low-load run passed its goals at 4.182 mW, and every script
passed, with no FAIL line in the log. It took 16 minutes 55 seconds. Its
final DEF, abstract, three timing models and chain view equal those of the
working build (signoff-17) and the ones committed in ``views/``, byte for
byte.

::

   PASS tobago_dfe.lef rebuilt from release 1.6 equals the one committed with it
   PASS tobago_dfe_scan_chains.txt rebuilt from release 1.6 equals the one committed with it
   PASS scan chains: 4078 flops on 8 chains, traced on the final database, equal to the stitch stage's list
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  slack        39 of 39 items passed, 68 s
   PASS  clocks       16 of 16 items passed, 102 s
   PASS  frozen       2 of 2 items passed, 116 s
   PASS  lvs          13 of 13 items passed, 385 s
   PASS  drc          3 of 3 items passed, 385 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tobago_dfe: 33 passed; not applicable: levels
   With the counted SRAM accesses the block draws 4.919 mW, 0.081 mW under the 5.0 mW goal, which is judged on sign-off's 4.182 mW
   PASS clk against the release target: insertion 2.347 ns (target 2.60), skew 0.255 ns (target 0.45)
   PASS hold cells: 923 in total, within the bar of 1082
   PASS spare clock trial: 2 spares reclocked on metal alone, routing clean
   PASS route margin: 1 gcell edges over with one track less, at most 2
   PASS equivalence of the final netlist to the RTL, clock gates as enables

CI (``.ci/run`` with an empty ``HOME`` on a fresh clone of 2622214, from an
empty ``build/``) passed in 3 minutes 28 seconds (ci17-1). The commits after
2622214 are records and docs only.

Not checked by the run: the kit's metal density rules and its extra DRC
rules, the inside of the SRAMs, and separate extractions for the slow and
fast corners, as for every release; and the proof against release 1.5's
RTL, which left ``make signoff`` with this release.

Release 1.6
-----------

Run release-8 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a
fresh clone of commit 95da7a5 beside the locked limits, with an empty
``build/``. It synthesized the new RTL, rebuilt release 1.5 from fafe620 with
that commit's ``make views`` and held its abstract, three timing models and
chain view to the committed ones, patched that layout (``flow/patch.tcl``),
wrote the GDS and the views, traced the chains on the patched database, ran
the sign-off command under the release bars with the ``frozen`` check
against 1.5's rebuilt final layout and, beside it, the release proof, then
sign-off's power check on the 1.92 MS/s run with its goal of 5.0 mW
(lowload-16), and then every project script. The command ended in SIGNOFF
PASS with 33 checks, ``lock``, ``frozen`` and ``record`` included, the
low-load run passed its goals at 4.140 mW, and every script passed, the
proof against 1.5's RTL at the first run of its job. It took 16 minutes
57 seconds. Its final DEF, abstract, three timing models and chain view
equal those of the working build (signoff-15) and the ones committed in
``views/``, byte for byte.

::

   PASS tobago_dfe.lef rebuilt from release 1.5 equals the one committed with it
   PASS tobago_dfe_scan_chains.txt rebuilt from release 1.5 equals the one committed with it
   PASS scan chains: 4078 flops on 8 chains, traced on the final database, equal to the stitch stage's list
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  bench        16 of 16 items passed, 35 s
   PASS  slack        39 of 39 items passed, 66 s
   PASS  clocks       16 of 16 items passed, 99 s
   PASS  frozen       12 of 12 items passed, 108 s
   PASS  gatesim      24 of 24 items passed, 127 s
   PASS  mutants      2 of 2 items passed, 285 s
   PASS  lvs          13 of 13 items passed, 364 s
   PASS  drc          3 of 3 items passed, 372 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tobago_dfe: 33 passed; not applicable: levels
   With the counted SRAM accesses the block draws 4.877 mW, 0.123 mW under the 5.0 mW goal, which is judged on sign-off's 4.140 mW
   PASS the final netlist differs from release 1.5's RTL at exactly the listed points (1), clock gates as enables
   PASS scan shift simulation: 10 checks
   PASS clk against the release target: insertion 2.445 ns (target 2.60), skew 0.289 ns (target 0.45)
   PASS hold cells: 868 in total, within the bar of 1082
   PASS func slow setup into the flop: 1.000 ns, hop_data[13] to spare_7_2_dfrbpq_0/D
   PASS func fast hold from the flop: 0.130 ns, spare_7_2_dfrbpq_0/Q to u_hop_ctrl.write_data1[55]$_DFF_P_/SCD
   PASS equivalence of the final netlist to the RTL, clock gates as enables

Its figures: setup +0.613 ns, hold +0.077 ns (fast), power 24.510 mW over
the peak window and 4.140 mW at 1.92 MS/s, drop 0.158%, and the frozen
check's ports, pins, pin order, outline, base layers, placement, clock tree
(but for the four listed names) and the layers TopVia1 to TopMetal2
unchanged against release 1.5, with 0 cells added, removed, resized or
moved and 41 nets rerouted.

A rehearsal of the same command on a fresh clone of d9ab7d5 (release-8a),
before the clock stage's SRAM lead fallback and the pin table's new header,
also ended in SIGNOFF PASS with 33 checks and every script passing, in 19
minutes 35 seconds, with the same final DEF and views. Its proof against
release 1.5's RTL named the one listed point at the second run of its job,
after the first ended without a verdict (``runs/equivalence_1_5.rst``).

Release 1.5
-----------

Run release-7 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a
fresh clone of commit fafe620 beside the locked limits, with an empty
``build/``. It synthesized the RTL, ran every layout stage to the GDS and the
views, traced the scan chains on the final database, rebuilt release 1.4
from a5e95c4 with that commit's ``make views`` and held its views to the
committed ones, ran the sign-off command under the release bars with the
``frozen`` check against 1.4's rebuilt final layout and, beside it, the
release proof, then sign-off's power check on the 1.92 MS/s run with its
goal of 5.0 mW (lowload-13), and then every project script, the clock report
and the hold-cell bar on sign-off's own extraction among them. The command
ended in SIGNOFF PASS with 33 checks, ``lock``, ``frozen`` and ``record``
included, the low-load run passed its goals at 4.133 mW, and every script
passed. It took 23 minutes. Its final DEF, abstract, three timing models and
chain view equal those of the working build (signoff-12) and the ones
committed in ``views/``, byte for byte.

::

   PASS scan chains: 4077 flops on 8 chains, traced on the final database, equal to the stitch stage's list
   PASS tobago_dfe.lef rebuilt from release 1.4 equals the one committed with it
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 32 s
   PASS  slack        39 of 39 items passed, 167 s
   PASS  frozen       8 of 8 items passed, 182 s
   PASS  clocks       16 of 16 items passed, 236 s
   PASS  gatesim      24 of 24 items passed, 246 s
   PASS  mutants      2 of 2 items passed, 484 s
   PASS  lvs          13 of 13 items passed, 581 s
   PASS  drc          3 of 3 items passed, 586 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tobago_dfe: 33 passed; not applicable: levels
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=4.1329
   With the counted SRAM accesses the block draws 4.870 mW, 0.130 mW under the 5.0 mW goal, which is judged on sign-off's 4.133 mW

Its figures: setup +0.613 ns, hold +0.077 ns (fast), power 24.503 mW over
the peak window and 4.133 mW at 1.92 MS/s, drop 0.159%, and the frozen
check's ports, pins, pin order, outline and the layers TopVia1 to TopMetal2
unchanged against release 1.4, with 4,041 cells added, 4,852 removed, 2,504
resized, 30,187 moved and 36,780 nets rerouted.

The project's scripts, each after its self-test on bad inputs:

::

   PASS equivalence of the final netlist to release 1.4's RTL, clock gates as enables
   PASS gate activity +test=core_reset, 80 clock gates, 1698370 rising edges, 0 after a low phase with every term low
   PASS scan shift simulation: 10 checks
   PASS reset simulation
   PASS random starts
   PASS self-test: the extraction older than its DEF fails, FAIL clock report: the extraction build/signoff_scripts/clock/extraction/stale/slow_case.spef is older than build/signoff_scripts/clock/extraction/stale/good.def
   PASS clk insertion delay: 2.445 ns at most (limit 3.0) over 4098 clock pins, at u_core_reset_sync.stage2$_DFF_PN0_/CLK
   PASS clk skew: 0.289 ns (limit 0.6), 2.157 ns at u_hop_ctrl.u_state1.u_macro/A_CLK to 2.445 ns at u_core_reset_sync.stage2$_DFF_PN0_/CLK
   PASS clock report: 22 checks
   PASS self-test: the table over the bar fails, FAIL hold cells: 1528 in total, 446 above the bar of 1082
   PASS hold cells: 868 in total, within the bar of 1082
   PASS trunk check: 8 checks
   PASS current density: 45 checks, every figure within 70% of 60% of the LEF figure at 1.25 times the workload's power
   PASS IR sources: 10 checks
   PASS SRAM rates: 16 ports at their busy count, the power run of 12 SRAMs rebuilt by hand
   PASS equivalence of the final netlist to the RTL, clock gates as enables

The clock report's limits in its lines are the specification's (3.0 and
0.6 ns); release 1.5's targets of 2.6 and 0.45 ns are met by the same
figures. The working build's run signoff-12 (``make signoff
SIGNOFF_FLAGS=--record`` on 1abf8c7, which wrote ``runs/signoff.csv``) gave
the same figures, with 32 checks passed and ``record`` not compared.
CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of 87cb2ff,
whose commits after fafe620 are records and docs only, in 3 minutes 36
seconds.

Release 1.4
-----------

Run release-6 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a
fresh clone of commit a5e95c4 beside the locked limits, with an empty
``build/``. It synthesized the RTL, ran every layout stage to the GDS and the
views, rebuilt release 1.3 from 6012759 with that commit's ``make views``
and held its views to the committed ones, ran the sign-off command under the
release bars with the ``frozen`` check against 1.3's rebuilt final layout
and, beside it, the release proof, then sign-off's power check on the
1.92 MS/s run with its goal of 5.0 mW, and then every project script. The
command ended in SIGNOFF PASS with 33 checks, ``lock``, ``frozen`` and
``record`` included, the low-load run passed its goals at 4.26 mW, and every
script passed. It took 23 minutes. Its final DEF and views equal those of
the working build (signoff-11) byte for byte.

::

   PASS tobago_dfe.lef rebuilt from release 1.3 equals the one committed with it
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  slack        39 of 39 items passed, 113 s
   PASS  frozen       8 of 8 items passed, 172 s
   PASS  gatesim      24 of 24 items passed, 201 s
   PASS  mutants      2 of 2 items passed, 400 s
   PASS  lvs          13 of 13 items passed, 549 s
   PASS  drc          3 of 3 items passed, 603 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tobago_dfe: 33 passed; not applicable: levels
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=4.2607

Its figures: setup +0.667 ns, hold +0.071 ns (fast), power 24.612 mW over
the peak window and 4.261 mW at 1.92 MS/s, drop 0.163%, and the frozen
check's ports, pins, pin order, outline and the layers TopVia1 to TopMetal2
unchanged against release 1.3, with 8,965 cells added, 9,591 removed, 19,140
resized, 26,476 moved and 39,492 nets rerouted.

The project's scripts, each after its self-test on bad inputs:

::

   PASS equivalence of the final netlist to release 1.3's RTL, clock gates as enables
   PASS gate activity +test=core_reset, 80 clock gates, 1698370 rising edges, 0 after a low phase with every term low
   PASS scan shift simulation: 10 checks
   PASS reset simulation
   PASS random starts
   PASS clk skew: 0.533 ns (limit 0.6), 2.281 ns at u_out_buffer.u_outbuf0.u_macro/A_CLK to 2.814 ns at u_fft.drain_count[1]$_DFFE_PN0P_/CLK
   PASS trunk check: 11 checks
   PASS current density: 45 checks, every figure within 70% of 60% of the LEF figure at 1.25 times the workload's power
   PASS SRAM rates: 16 ports at their busy count, the power run of 12 SRAMs rebuilt by hand
   PASS equivalence of the final netlist to the RTL, clock gates as enables

The proof against release 1.1's RTL no longer runs in ``make signoff``
(:doc:`../doc/verification`). CI (``.ci/run`` with an empty ``HOME``) passed
on a clean clone of a5e95c4 in 3 minutes 50 seconds.

Release 1.3
-----------

Run release-5 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a
fresh clone of commit 6012759 beside the locked limits, with an empty
``build/``. It synthesized the RTL, ran every layout stage to the GDS and
the views, rebuilt release 1.2 from 172f034 with that commit's make file
(which rebuilt 1.1 in turn) and held its views to the committed ones, ran the
sign-off command under the release bars with the ``frozen`` check against
1.2's rebuilt final layout and, beside it, the release proof, and then every
project script. It ended in SIGNOFF PASS with 33 checks, ``lock``,
``frozen`` and ``record`` included, and every script passed. It took 24
minutes, with the runs from random starts six at a time.

::

   PASS tobago_dfe.lef rebuilt from release 1.2 equals the one committed with it
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  slack        39 of 39 items passed, 110 s
   PASS  frozen       8 of 8 items passed, 157 s
   PASS  gatesim      24 of 24 items passed, 187 s
   PASS  mutants      2 of 2 items passed, 354 s
   PASS  lvs          13 of 13 items passed, 498 s
   PASS  drc          3 of 3 items passed, 546 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tobago_dfe: 33 passed; not applicable: levels

Its figures: setup +0.657 ns, hold +0.078 ns (fast), power 27.960 mW, drop
0.190%, and the frozen check's ports, pins, pin order, outline and the
layers TopVia1 to TopMetal2 unchanged, with 5,308 cells added, 5,862
removed, 21,275 resized, 30,750 moved and 39,475 nets rerouted.

The project's scripts, each after its self-test on bad inputs:

::

   PASS equivalence of the final netlist to the RTL, clock gates as enables
   PASS the final netlist differs from release 1.1's RTL at exactly the 35 listed points
   PASS gate activity +test=core_reset, 63 clock gates, 1583936 rising edges, 0 after a low phase with every term low
   PASS scan shift simulation: 10 checks
   PASS reset simulation
   PASS random starts
   PASS clk skew: 0.452 ns (limit 0.6), 2.073 ns at u_out_buffer.u_outbuf1.u_macro/A_CLK to 2.525 ns at u_hop_ctrl.write_data1[10]$_DFFE_PP_/CLK
   PASS trunk check: 11 checks
   PASS current density: 45 checks, every figure within 70% of 60% of the LEF figure at 1.25 times the workload's power
   PASS IR sources: 10 checks
   PASS SRAM rates: 16 ports at their busy count, the power run of 12 SRAMs rebuilt by hand
   floorplan checks passes

The run shared the machine with CI (``.ci/run`` in another clone, 3.6
minutes) at its start.

Release 1.2, again
------------------

Run release-4b repeated release-4's command on a clean checkout of 5e7904c,
whose commits after 172f034 are records only. The sign-off command again
ended in SIGNOFF PASS with 33 checks, but the proof against release 1.1 left
15,342 points undecided while other work loaded the machine, and passed when
run again alone. The cause, a diagnosis step of the equivalence checker with
a fixed wall time, and the change to the target are in
:doc:`equivalence_1_1_verdict`. Release 1.2's layout and sign-off result
are unaffected.

Release 1.2
-----------

Run release-4 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a
fresh clone of commit 172f034 beside the locked limits, with an empty
``build/``. It archived release 1.1's commit into ``build/release_1_1``, built
it with that commit's own make file, held the rebuilt abstract and timing
models to the ones committed with 1.1, took the routed database as the start,
ran the patch stage, wrote the GDS and the views, synthesized the fixed RTL,
ran the sign-off command under the release bars with the ``frozen`` check
and, beside it, the release proof, and then every project script. It ended
in SIGNOFF PASS with 33 checks, ``lock``, ``frozen`` and ``record`` included,
and every script passed. It took 35 minutes, most of them in the runs from
random starts, whose ``core_reset`` runs now carry the reset sweeps.

::

   PASS tobago_dfe.lef rebuilt from release 1.1 equals the one committed with it
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        16 of 16 items passed, 19 s
   PASS  slack        39 of 39 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  frozen       11 of 11 items passed, 147 s
   PASS  gatesim      24 of 24 items passed, 162 s
   PASS  mutants      2 of 2 items passed, 320 s
   PASS  lvs          13 of 13 items passed, 470 s
   PASS  drc          3 of 3 items passed, 512 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tobago_dfe: 33 passed; not applicable: levels

Its figures equal signoff-7's (:doc:`signoff_patched`): setup +0.549 ns,
hold +0.092 ns (fast), power 27.799 mW, drop 0.191%, 0 cells added, removed,
resized or moved and 27 nets rerouted. The project's scripts, each after its
self-test on bad inputs:

::

   PASS equivalence of the final netlist to the RTL, clock gates as enables
   PASS the final netlist differs from release 1.1's RTL at exactly the 35 listed points
   PASS gate activity +test=core_reset, 63 clock gates, 1583936 rising edges, 0 after a low phase with every term low
   PASS scan shift simulation: 10 checks
   PASS reset simulation
   PASS random starts
   PASS clk skew: 0.569 ns (limit 0.6)
   PASS trunk width: 0.00 of 1754.8 um in 0 pieces below the rule
   PASS current density: 45 checks, every figure within 70% of 60% of the LEF figure at 1.25 times the workload's power
   PASS SRAM rates: 16 ports at their busy count, the power run of 12 SRAMs rebuilt by hand
   PASS spares: 95 sites on the 130 x 110 um grid, each with 12 cells, inputs tied and outputs open but the 10 listed as used, none in a pin band

Release 1.1
-----------

Run release-3 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a
fresh clone of commit 7357cdf with an empty ``build/``. It rebuilt the
netlist with its 59 fine clock gates, the layout through the ECO stage with
the spare cells, the GDS and the hand-off views, ran the sign-off command
under the release bars and, beside it, the proof of the final netlist against
release 1.0's RTL, and then every project script. It ended in SIGNOFF PASS
with 32 checks, the ``lock`` check included, and every script passed. The
committed views equal the rebuilt ones, and the recorded figures of
``runs/signoff.csv`` (signoff-6) equal the run's, as does every other figure
of its report but the bench's run time. It took 23 minutes.

The release bars were first applied on commit 14baf0b (run release-2, at six
threads), which also ended in SIGNOFF PASS with every script passing and the
same figures. Its clone stood outside the folder that holds the locked
limits, so ``lock`` was not applicable there, and ``signoff run --only lock``
on a clean clone of 14baf0b beside that folder passed 3 of 3. The proof's
self-test then moved into the make functions of the tools (9b21113, 7357cdf),
which changes no layout, and the release was run again as release-3. The
lines below are release-3's.

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 12 s
   PASS  slack        39 of 39 items passed, 72 s
   PASS  gatesim      24 of 24 items passed, 153 s
   PASS  ir           2 of 2 items passed, 284 s
   PASS  mutants      2 of 2 items passed, 297 s
   PASS  lvs          13 of 13 items passed, 395 s
   PASS  drc          3 of 3 items passed, 435 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tobago_dfe: 32 passed; not applicable: frozen, levels

A line from each group of reports:

::

   setup/func/slow_1p08V_125C  0.5491 ns, u_fft.u_twiddle_rom.twiddle0[17]$_DFF_P_/Q to u_fft.gen_butterfly[0].gen_used.u_butterfly.product_im_im[29]$_DFF_P_/D
   hold/func/fast_1p32V_m40C   0.091892 ns, u_in_buffer.address1[4]$_DFFE_PN0P_/Q to u_in_buffer.u_inbuf1.u_macro/A_ADDR[4]
   total                       27.8 mW on the run test=workload, mode func, corner typ_1p20V_25C
   drop/VDD                    0.17008 % (at most 1.6), 2.04 mV at u_fft.u_banks.write_data[98]$_DFF_P_ (1112.69, 794.291)
   drop/VSS                    0.19092 % (at most 1.6), 2.29 mV at _35599_ (1039.2, 707.153)
   mutants all                 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   mutants control             85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   lines                       98.632 % (at least 90), 1874 of 1900 covered
   branches                    98.307 % (at least 90), 987 of 1004 covered
   goals                       bench_fft_cycles 1024 (at most 1024), die_area_um2 2.8462e+06 (at most 2.8462e+06), power_mw 27.798 (at most 30)

The project's scripts, each after its self-test on bad inputs:

::

   PASS self-test: the netlist with the bridge's read-data gate held open differs from release 1.0
   PASS equivalence of the final netlist to release 1.0's RTL, clock gates as enables
   PASS clock gates: 63 of 63 clock gates (59 fine) lie in front of 3581 of the 4077 shifted flops, and every flop behind a gate is on a chain (95 spare flops aside)
   PASS scan shift simulation: 10 checks
   PASS reset simulation
   PASS clk insertion delay: 2.611 ns at most (limit 3.0) over 4098 clock pins
   PASS clk skew: 0.569 ns (limit 0.6)
   PASS trunk width: 0.00 of 1754.8 um in 0 pieces below the rule
   PASS current density: 45 checks, every figure within 70% of 60% of the LEF figure at 1.25 times the workload's power
   PASS IR sources: 10 checks
   PASS SRAM rates: 16 ports at their busy count, the power run of 12 SRAMs rebuilt by hand
   PASS spares: 95 sites on the 130 x 110 um grid, each with 12 cells, inputs tied, outputs open, none in a pin band

The 36 runs from random starts passed as well. The proof against 1.0, beside
the sign-off command, is the longest part of the run. Not
checked by the run: the kit's metal density rules and its extra DRC rules, the
stricter antenna deck, the inside of the SRAMs, and separate extractions for
the slow and fast corners, as in release 1.0.

Release 1.0
-----------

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
