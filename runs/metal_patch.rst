Metal-only patch of release 1.1
===============================

Release 1.2 fixes design review item G6 on release 1.1's layout. The fix
changes three kinds of pin: the next value of ``u_reg_bridge.core_ack``, the
reset pins of that flop and of the 32 ``u_regs.access_read_data`` flops, and
the reset input of the read-data gate's enable cell. All of it fits in two
spare sites beside the register bridge, so the base layers stay as released.

Start (start-1)
---------------

``make start-views`` on commit 215943f archived 7357cdf into
``build/release_1_1`` and ran its own ``make views`` at eight threads. The
same build in a scratch folder took 1 minute 27 seconds. The
abstract and the three timing models came out equal to those committed in
7357cdf, and the self-test found a copy of the abstract with one pin moved by
5 nm different::

   PASS self-test: an abstract with a moved pin differs from the rebuilt one
   PASS tobago_dfe.lef rebuilt from release 1.1 equals the one committed with it
   PASS tobago_dfe_slow.lib rebuilt from release 1.1 equals the one committed with it
   PASS tobago_dfe_typ.lib rebuilt from release 1.1 equals the one committed with it
   PASS tobago_dfe_fast.lib rebuilt from release 1.1 equals the one committed with it

The routed database of that build is ``build/eco/start.odb``, with its DEF,
taps, scan chains and spare list beside it.

Patch (patch-1)
---------------

``flow/patch.tcl`` on the same commit, at eight threads, took under five
seconds. It used ten spare cells and rerouted 27 nets::

   Patch: 10 spare cells used, 27 nets to reroute
   Router markers 0, antenna faults 0, wiring faults 0
   Patch routed clean

.. list-table:: Timing on the flow's extraction (ns)
   :header-rows: 1

   * - Figure
     - Release 1.1 (start-1)
     - patch-1
   * - Setup, ``clk``, slow
     - +0.312
     - +0.312
   * - Setup, ``reg_clk``, slow
     - +0.401
     - +0.400
   * - Hold, ``clk``, fast
     - +0.120
     - +0.120
   * - Hold, ``reg_clk``, fast
     - +0.139
     - +0.138
   * - Setup into ``core_ack``, slow
     -
     - +6.369
   * - Hold into ``core_ack``, fast
     -
     - +0.280

An earlier draft of the patch built the first form of the hold term, with a
state decode and a MUX2 (11 cells, 30 nets), on a copy of the same layout.
It also routed clean, and sign-off's ``frozen`` check of that draft first
failed on every signal layer, because the check holds the layers that it
names. The configuration now names the layers above Metal5. The draft was
dropped with the simpler hold term of review item H3.

What was not run: a timing fix, since none was needed, and a gate-level run
with cell delays of the patched paths.
