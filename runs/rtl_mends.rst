RTL mends of release 1.8
========================

Release 1.7's RTL broke three rules of the specification and interface. We
mended each cause in the RTL, added a test for each, and ran every test on
the RTL of release 1.7 (commit d8060e1, whose RTL is 2622214's) and on the
mended RTL in the simulator. This is run rtl-mends-1. The commits hold each
change.

Faults and causes
-----------------

- A hop command raised just after the edge W at which a write that clears
  ``CTRL.run`` is performed was accepted at W+1. ``hop_ready`` was registered
  from the ``CTRL.run`` register, which the write changes at that same edge,
  so the value registered at W came from the old run. The same cause made
  ``hop_ready`` rise at an E5 that fell on W, and rise one edge late after a
  write that sets run. ``dfe_regs`` now gives ``run_next``, the value that
  run takes at the coming edge, and ``hop_ready`` follows it. Run is read
  nowhere else to decide whether a command is accepted.
- A write of AGC could split one settling sample's gain update. The target
  was taken with ``level_error`` 8 cycles after the sample, and the shift
  combinationally when the gain integrator loaded, 9 cycles after it. A write
  performed at the edge between gave the old target with the new shift. The
  shift is now registered with ``level_error``, and the updates still land 8
  (frequency) and 9 (gain) cycles after the sample. FREQ has one field, which
  the frequency update takes at one edge.
- The state memories' address and mask registers had an asynchronous reset.
  With reset branches of unequal delay, a core reset between E1 and E2 of a
  hop, or before the memory edge of a STATE write, could clear address bits
  while the macros still saw the enables set, and write the live state into
  entry 0 or another entry. The registers now have no reset, and their gate
  stays closed in reset, as the write data's do. The enables are the only
  inputs of a state-memory write that a reset changes.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - RTL of release 1.7
     - Mended RTL
   * - hop accepted after the write that clears ``CTRL.run``
     - ``registers``, hop commands raised for W-2 to W+3 and behind an E5 at
       W, with ``hop_ready`` checked at the edge of the write that sets run
       again
     - BENCH FAIL, 11 errors, all seven points
     - BENCH PASS, commands for W+1 on taken at the edge after run is set
   * - torn AGC update
     - ``dwells``, AGC written from target 1000 shift 0 to target 200 shift
       2, performed from 2 edges before to 11 edges after settling sample 6,
       gain integrator read back from STATE0
     - BENCH FAIL at the write 8 edges after the sample
     - BENCH PASS, new value up to 7 edges after, old from 8
   * - address and masks cleared by a core reset
     - ``make state-input-hold``, case ``state_reset``: three hops with a
       reset of 6, 1 and 50 cycles between E1 and E2, two sweeps of a cut
       STATE write, checker bound to ``dfe_hop_ctrl``
     - STATE INPUT HOLD FAIL, 5 changes in 5 windows
     - PASS, 0 changes

Lines from the RTL of release 1.7::

   ERROR at 72683.300 ns: hop command at edge W+1 of a write that clears CTRL.run: the command was taken at 72407.855 ns, while CTRL.run was clear (cleared at 72399.717 ns, set again at 72578.753 ns)
   ERROR at 349363.300 ns: register 17d reads 0001055b, expected 0000f9d3 or 00010058
   ERROR ... the state memories' inputs changed between the load and the memory edge of a write-back: address 00, masks 00

Lines from the mended RTL::

   SUMMARY hop command at edge W+1 of a write that clears CTRL.run: taken at W+23, CTRL.run set again at W+22
   SUMMARY register 17d reads 0000f9d3, one of 0000f9d3 and 00010058
   PASS state input hold, 3 core resets between E1 and E2 of a hop that writes back, 2 before the memory edge of a STATE write, 0 changes of address, masks or write data in those windows

The new events are appended to ``registers`` and ``dwells``. The earlier
events and every expected beat are unchanged, and no expected output was
regenerated, since no mend changes a documented outcome of an earlier case.
The twelve bench runs simulate 481,243 clk cycles against 475,856 before.

Assertions cut by a reset
-------------------------

The first run of ``state_reset`` on the mended RTL passed the checker but
fired two assertions of ``dfe_hop_ctrl``, the hop latency and the restore
at E5. Both looked back five and six edges to the accepting edge, and
``disable iff`` covered only the cycles of the reset itself, so after the
1-cycle reset between E1 and E2 they judged a hop that the reset had cut.
The ports were right. Each assertion now also needs ``rst_n`` high at every
edge since the accepting edge. A forward form (``accept |-> ##5 ...``)
passed in the simulator but does not elaborate in sign-off's bench build,
which reports the implication with a sequence as unsupported. A hop
controller that raises ``hop_ready`` at E1, or loads the state at E4, still
fires both assertions in ``hops``.

Not checked
-----------

- FREQ writes are not timed against a settling sample, and the AGC sweep
  times the write against one sample of one dwell.
- The stop and AGC phases count edges with the synchronizer of exactly two
  edges.
- The state input check runs on the RTL in the simulator only, with one
  reset phase per window. Sign-off's mutant draws do not count it.
