Sign-off of the patched layout
==============================

Run signoff-7 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit
3ab4600, in the working build of the patch (start-1 and patch-1,
:doc:`metal_patch`). It ran the sign-off command with the ``frozen`` check on
the patched layout, beside it the release proof, and then every project
script, in 45 minutes. The sign-off command ended in SIGNOFF PASS with 32
checks and recorded its figures in ``runs/signoff.csv``.

A first attempt on commit a91d5ad failed in ``size``, ``equiv``
and ``gatesim`` with "there is no file build/synth/tobago_dfe.v": the release
proof, started beside the command, had begun to synthesize the RTL again,
since the make include of the tools had changed, and removed the netlist
while the command read it. Commit 3ab4600 makes ``make signoff`` synthesize
first. Its other 29 checks passed, the DRC included.

::

   PASS  frozen       11 of 11 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  gatesim      24 of 24 items passed, 155 s
   PASS  slack        39 of 39 items passed, 98 s
   PASS  drc          3 of 3 items passed, 1342 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS tobago_dfe: 32 passed; not applicable: levels, record

.. list-table:: Release 1.1 (release-3) and 1.2 (signoff-7)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup slack, func, slow (ns)
     - +0.549
     - +0.549
   * - Hold slack, fast, typical, slow (ns)
     - +0.092, +0.201, +0.319
     - +0.092, +0.201, +0.319
   * - Shift: recovery from ``rst_n``, worst output setup (ns)
     - +3.01, +37.73
     - +3.01, +37.73
   * - Clock latency and skew, sign-off's ``clocks`` (ns)
     - 2.440, 0.457
     - 2.440, 0.457
   * - Power over the peak window (mW)
     - 27.798
     - 27.799
   * - IR drop, VDD and VSS
     - 0.170%, 0.191%
     - 0.170%, 0.191%
   * - Cells after synthesis
     - 28,223
     - 28,257
   * - Timed and excepted endpoints
     - 22,185, 4,470
     - 22,119, 4,402
   * - Wire length (um)
     - 2,059,230
     - 2,059,876
   * - Frozen check: cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 27
   * - Mutants, first draw; coverage
     - 29 of 30, 17 of 20; 98.6%, 98.3%
     - 29 of 30, 17 of 20; 98.6%, 98.3%

The 66 endpoints fewer are the 33 reset pins of the read-data registers and
of ``core_ack``, now on constants, each timed for recovery and removal. The
synthesized netlist of the fixed RTL has 34 cells more. Synthesis maps the
whole design again, so its mix of cells moves throughout, while the patched
layout keeps 1.1's netlist but for the patch. It is ``files.synth``, and
``equiv`` proved the patched netlist equal to it in every register, output,
clock, reset and SRAM input. ``rtl`` left 398 of 15,219 compare points to
random cycles (3,694 of 4,092 registers' next states proved), against 397 in
release-3.

Every project script passed but one. The release proof found the patched
netlist equal to the fixed RTL with the gates as enables, and the proof
against release 1.1's RTL named exactly the 35 listed points. The gate
activity check passed in all twelve runs, the scan shift through all eight
chains and 63 gates, the four-state reset run, the 36 runs from random starts
(``core_reset`` with its sweeps included), the clock report (insertion
2.611 ns, skew 0.569 ns, as in 1.1), the trunk (none of 1,754.8 um below the
rule), current density (worst 56% on the VDD Metal1 rail by the centre tap,
as in 1.1), the IR sources and the SRAM rates.

The final floorplan check failed on the spares::

   FAIL spares: spare_7_0_a21oi_0/Y drives eco_read_data_reset_off_5; spare_7_0_inv_0/Y drives eco_read_data_reset_off_4; ...

It still required every spare cell to be tied and open. Commit 12f99b5 has
the patch stage list the cells it takes and the check accept exactly those,
with a new self-test on an unlisted spare that drives a net. On signoff-7's
layout the check then passes, and the release run repeats it.

What was not run here: the release bars, which the release run applies, and
the low-load power run.
