Sign-off of the gated layout
============================

Run signoff-6 is the first whole sign-off of release 1.1: ``make signoff
SIGNOFF_FLAGS=--record THREADS=6`` on the layout of commit 557ee9c, with the
59 fine clock gates, the clock stage for many gates and the 95 spare sites.
The sign-off command ended in SIGNOFF PASS with 31 checks passed (frozen,
levels and record not applicable), and wrote its 16 recorded figures to
``runs/signoff.csv`` (commit 14baf0b). The power goal of 30.0 mW passed at
27.80 mW.

::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  power        4 of 4 items passed, 278 s
   PASS  slack        39 of 39 items passed, 107 s
   PASS  clocks       16 of 16 items passed, 201 s
   PASS  drc          3 of 3 items passed, 1247 s
   figures: power_mw=27.798 setup_slack_ns=0.5491 hold_slack_ns=0.091892
   SIGNOFF PASS tobago_dfe: 31 passed; not applicable: frozen, levels, record

Release 1.0 against 1.1
-----------------------

.. list-table:: release-1 (9c25473) and signoff-6 (557ee9c)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Power over the peak window, typical (mW)
     - 35.98
     - 27.80
   * - Clock network, sequential, combinational, SRAMs (mW)
     - 7.83, 15.69, 3.31, 9.14
     - 5.59, 9.86, 3.21, 9.14
   * - Power of the 1.92 MS/s run (mW, lowload-1 and lowload-2)
     - 14.15
     - 6.84
   * - Setup, func, slow (ns)
     - +0.663
     - +0.549
   * - Hold, fast, typical, slow (ns)
     - +0.070, +0.184, +0.331
     - +0.092, +0.201, +0.319
   * - Shift: recovery from ``rst_n``, slow (ns)
     - +2.93
     - +3.01
   * - Clock insertion and skew over every register and SRAM pin, slow (ns)
     - 2.359, 0.467
     - 2.611, 0.569
   * - Static IR drop at the workload's power, VDD and VSS
     - 0.23%, 0.21%
     - 0.17%, 0.19%
   * - Worst current density at 1.25 times, share of the limit
     - 74% (VDD Metal1 rail by the centre tap)
     - 56% (the same rail)
   * - Clock gates
     - 4
     - 63 (59 fine)
   * - Cells after synthesis, placed and routed
     - 29,882, 37,116
     - 28,223, 37,115
   * - Utilization of the core
     - 53.6%
     - 54.2%, spares 0.48% of it
   * - Hold cells after the ECO stage
     - 1,429
     - 1,765

Power fell by 8.18 mW, of which 5.83 mW in the sequential cells and 2.24 mW
in the clock network. The low-load run fell by more than half, since most of
its power was in registers clocked every cycle. The SRAM figures are sign-off's
and carry the under-count of :doc:`sram_power`: with the SRAM clock energies
from their counted accesses (``make sram-rates``), 1.0 draws 38.83 mW and 1.1
about 30.65 mW, the same saving.

The clock report's skew of 0.569 ns (from the clock pin of ``u_outbuf0`` at
2.042 ns to ``u_demapper.dm_busy`` at 2.611 ns) is within the 0.6 ns target
with 31 ps to spare, and sign-off's own ``clocks`` check measures 0.457 ns.
The hold cells exceed 1.0's count and the plan's 1,300. The finer gates put
more registers behind a gate and the far spare flops lengthen some gated
trees, which widens the spread of launch and capture clocks.

The project's scripts
---------------------

Every script passed but one. The scan shift moved all 4,077 flops through the
63 gates, the reset and random-start runs passed, and the clock, trunk,
current-density, IR-source, SRAM-rate and floorplan checks passed. The proof
against release 1.0 failed on a fault of its recipe, not of the netlist: the
equivalence job exits on a failed proof, and in the recipe that exit ended the
whole shell, so the self-test printed nothing and the proof of the final
netlist never started. Each job now runs in a subshell (f05a406), and the
self-test holds the bridge's read-data gate open (949f394). Run again on the
same netlist (``make equivalence-release THREADS=6``, 22 minutes), both jobs
gave the verdict they must:

::

   PASS self-test: the netlist with the bridge's read-data gate held open differs from release 1.0
   PASS equivalence of the final netlist to release 1.0's RTL, clock gates as enables
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
   registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...
   race: hold ...

The proof compares the outputs, with registers free, from a power-up in any
state that serves the golden, so it shows that the block's outputs equal those
of 1.0's RTL in every cycle, with the edge that ends a reset taken as settled.
