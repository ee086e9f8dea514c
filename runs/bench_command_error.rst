Bench for the command error flag
================================

Release 1.6 adds ``STATUS.command_error`` (bit 3), set at E0 of an accepted
hop command with a start_symbol of 7 or a start_slot above 19. We wrote the
bench's cases from the specification before the RTL changed. Sign-off allows
twelve bench runs, and a scratch ``design.json`` with a thirteenth entry
(``+test=command_error``) fails its design check::

   signoff run signoff/tobago_dfe.toml --only design --out build/signoff_design13
   FAIL  design       13 of 14 items passed, 1 s
           fail bench/runs: 13 runs (at most 12)

The cases are therefore phases at the end of ``registers``, ``core_reset``,
``reg_reset``, ``hops`` and ``test_mode``, after every event of release 1.5.
Verification notes, section "Malformed hop commands", say which run holds
which case. The model gives the events and beats. ``model/gen_cases.py``
has a new bench event, a hop command timed to the edge at which a register
access is performed, and a new flag of both reset events, which holds the
next command on ``hop_valid`` from the first cycle after the reset.

On release 1.5's RTL
--------------------

Run bench-16 takes the RTL and ``design.json`` of release 1.5 (fafe620) from
``git archive`` into ``build/rtl_1_5``, with the new bench and vectors, and
runs ``signoff run signoff/tobago_dfe.toml --only design,bench`` there. The
five runs with new phases fail, and the seven others pass::

   FAIL  bench        11 of 16 items passed, 12 s
   registers   ERROR at 64643.300 ns: register 002 reads 00000300, expected 00000308
   core_reset  ERROR at 899343.300 ns: register 002 reads 00000300, expected 00000308
   reg_reset   ERROR at 202403.300 ns: register 002 reads 00000300, expected 00000308
   hops        ERROR at 250883.300 ns: register 002 reads 00000300, expected 00000308
   test_mode   ERROR at 16863.300 ns: register 002 reads 00000300, expected 00000308

Every one of the 19 errors is bit 3 reading 0. Among them is the read whose
data are held one edge after E0::

   ERROR at 68443.300 ns: read of 002 with a hop command at edge 3: reads 00000300, expected 00000308 (E0 at 68330.717 ns)

No beat differs in any run, so release 1.5 already frames and demaps the
malformed commands as the model does, symbol 7 in ``m_axis_tuser`` included.

On release 1.6's RTL
--------------------

The RTL of 5da8e99 was committed after the bench. Run bench-17 is
``signoff run signoff/tobago_dfe.toml --only lock,design,bench,coverage
--out build/signoff_bench -j 4`` on commit 0c160b6. Every run gives BENCH
PASS. The lock check had nothing to compare in that checkout, which had no
copy of the locked limits beside it, and came out N/A. The release runs
compare the lock::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 23 s
   PASS  coverage     3 of 3 items passed, 24 s
   SUMMARY hop command 0c0636a6 held from 924735.507 ns, accepted at 926336.333 ns
   SUMMARY hop command 0a052818 held from 229080.300 ns, accepted at 229080.631 ns

The twelve runs take 2.6 s of simulation (the 40 s budget is sign-off's),
and 12 s for the bench check alone. Coverage is 98.6% of lines (1,881 of
1,907) and 98.3% of branches (981 of 998). No uncovered line is in the
register file or the hop controller.

.. list-table::
   :header-rows: 1

   * - Run
     - New phase
     - bench-16, RTL of 1.5
     - bench-17, RTL of 1.6
   * - ``workload``, ``size128``, ``backpressure``, ``offcentre``,
       ``inflight``, ``dwells``, ``drift``
     - none
     - pass
     - pass
   * - ``registers``
     - fields, boundaries, clears, timed reads and writes
     - fail, 10 errors
     - pass
   * - ``core_reset``
     - core reset alone, held command
     - fail, 2 errors
     - pass
   * - ``reg_reset``
     - port reset alone, held command
     - fail, 3 errors
     - pass
   * - ``hops``
     - wrapped framing
     - fail, 2 errors
     - pass
   * - ``test_mode``
     - both resets in scan test
     - fail, 2 errors
     - pass

Faulty copies of the RTL
------------------------

The boundary cases cannot fail on release 1.5, where bit 3 is always 0. In
run cmdvar-1 we made eleven scratch copies of the RTL of 1.6, each with one
fault in the flag, and ran the bench check on each. Every copy fails.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing runs
     - First failing line
   * - start_symbol 6 flagged (``>= 6``)
     - registers
     - ``register 002 reads 00000308, expected 00000300``
   * - start_slot 19 flagged (``> 18``)
     - registers
     - the same
   * - start_slot 20 to 23 not flagged (``> 23``)
     - registers, reg_reset, hops
     - ``register 002 reads 00000300, expected 00000308``
   * - flag set without ``hop_ready``
     - core_reset
     - ``register 002 reads 00000008, expected 00000000``, while the held
       command waits with run clear
   * - flag without its reset
     - core_reset, test_mode
     - the same, after the core reset
   * - flag also cleared by the port reset
     - reg_reset, test_mode
     - ``register 002 reads 00000300, expected 00000308`` after the port
       reset
   * - the clear wins over the set
     - registers
     - ``register 002 reads 00000300, expected 00000308`` after the timed
       write
   * - a write of 0 clears
     - registers
     - the same, after the write of 0
   * - a write of 1 to bit 0 clears
     - registers, reg_reset
     - the same, after the write of 7
   * - the flag set one edge after E0
     - registers
     - ``read of 002 with a hop command at edge 3: reads 00000300, expected
       00000308``
   * - the read taking the flag's next value
     - registers
     - ``read of 002 with a hop command at edge 4: reads 00000308, expected
       00000300``

The bench's own checks were also seen to fail: a scratch bench that raises
``hop_valid`` one cycle late gives ``the command was accepted at 67752.919
ns, planned at 67744.781 ns``, vectors with a read in place of the paired
hop give ``event 363 must be followed by a hop and a register access``, and
vectors without the write of ``CTRL.run`` after the core reset give ``the
command 0c0636a6 held from the end of a reset was not accepted within 4000
cycles``.

Mutants
-------

Runs bench-18 and bench-19 are ``signoff run signoff/tobago_dfe.toml --only
design,bench,mutants -j 8``, with the default draw (``--out
build/mutants_1``) and with ``--seed 2`` (``--out build/mutants_2``), on
commit 0c160b6. Each took about 90 s.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - default (bench-18)
     - 29 of 30 caught, 1 set aside
     - 17 of 20 caught, 1 proved equivalent
     - 19, 90, 96, 100
   * - ``--seed 2`` (bench-19)
     - 29 of 30 caught, 1 proved equivalent, 1 set aside
     - 18 of 20 caught, 1 set aside
     - 13, 97, 110
   * - Bar
     - 26 of 30
     - 14 of 20
     -

The survivors, as ``mutants.csv`` gives them::

   19,all,survived,,rtl/dfe_sram_2p256x32.sv:56: u_fft.u_banks.u_bank2.read_pending stuck at 1
   90,control,survived,,rtl/dfe_reg_bridge.sv:212: u_reg_bridge.access is never reset
   96,control,survived,,rtl/dfe_rotator.sv:83: u_rotator.rotated_valid is never reset
   100,control,survived,,"rtl/dfe_clock_gate.sv:14: u_demapper.u_gold.u_gate_factors.rst_n stuck at 0 in '~rst_n', in the logic of u_realigner.u_clock_gate.open_gate"

   13,all,survived,,rtl/dfe_sync.sv:11: u_reg_bridge.u_busy_sync.stage1 stuck at 1
   97,control,survived,,rtl/dfe_fft.sv:284: u_fft.issue_valid is never reset
   110,control,survived,,"rtl/dfe_hop_ctrl.sv:97: u_hop_ctrl.hop_active stuck at 0 in 'run | hop_active', in the logic of u_hop_ctrl.hop_busy"

The default draw leaves the four survivors of release 1.5 under the same
numbers. The second draw leaves three that the verification notes list
under Survivors, in bench-15's numbers, as second 13, 98 and 110, each with
the reason why no port test reaches it. Of these only 98 has moved, to 97.
No survivor is new, so no test was added. One mutant of
the default draw lies in the new flag, ``command_error`` inverted in its
hold term (7), and ``test_mode`` catches it.

Other checks
------------

In run activity-2, ``make gate-activity`` passes its self-test (80 gates
flagged) and every run on the RTL of 1.6 in the four-state simulator, each
log ending in BENCH PASS. ``make model-test`` passes its 16 tests, among
them that the committed vectors match the generator.

Not run: the gate-level runs (sign-off's ``gatesim`` and the project's
netlist runs) with the new phases, and the four-state simulator on release
1.5's RTL. The timed accesses assume the RTL's synchronizer of two edges, so
they would fail on a synchronizer that takes the extra edge that the
specification allows in silicon.
