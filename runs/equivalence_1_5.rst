Proof of release 1.6 against release 1.5's RTL
===============================================

Release 1.6 adds ``STATUS.command_error`` (bit 3) to release 1.5's layout by
metal alone (Tobago-DFE specification, Malformed commands). ``make
equivalence-1-5`` compares the final netlist with 1.5's RTL, taken from
commit fafe620 and synthesized once on its own for the stages that serve as
hints. The job is that of the release proof, with the clock gates standing
for enables, every difference reported and the job at real-time priority
where the machine allows it. It passes only where the checker names exactly
the points of ``tests/cases/equivalence_1_5/expected_points.txt`` and leaves
none undecided or open. A job that runs out of its budget fails at once. A
job that ends without a verdict, or whose diagnosis did not finish, runs
again, up to three runs in all. The target replaces the proof against
release 1.4 among the scripts that run beside sign-off.

The self-test takes the reset off ``u_regs.sample_overrun``, the STATUS flag
beside the new one, in a copy of the netlist. That copy must differ at
``u_regs.sample_overrun:clear``, which lies outside the list. The target
also fails where the netlist or the expected list is missing.

Points
------

The checker compared 3,197 points, found the designs different at
``reg_rdata[3]`` in frame 2040, and named one point. Every register of 1.5's
RTL has its partner in the netlist, except bits that synthesis removes, and
the new flop is the only register of the netlist without one, unused spare
flops aside.

.. list-table::
   :header-rows: 1

   * - Point or register
     - Why it lies in the cone of the flag
   * - ``u_regs.access_read_data[3]:data``
     - A STATUS read loads ``u_regs.command_error`` into bit 3, which 1.5
       reads as 0. The checker's suspects are the new read cells
       (``spare_7_3_nand2_0``, ``spare_7_3_mux2_0``) and the flag's flop.
   * - ``spare_7_2_dfrbpq_0`` (unpaired)
     - The spare flop that holds ``u_regs.command_error``. 1.5 has no such
       register, so its own next state is not a point.

The 43 unpaired bits of 1.5's RTL are the same as against release 1.1,
registers that synthesis removes because nothing reads them. The flag also
reaches the scan data input of ``u_hop_ctrl.write_data1[55]``, since the
spare flop was stitched into the chain, but ``scan_en`` is held at 0, so
that pin is no point. The hop controller gains no register, and its new
decode of ``hop_data`` feeds the flag's flop alone.

Runs
----

Every run is ``make equivalence-1-5 FINAL_NETLIST=build/patchdev/12_patch.v
THREADS=4`` with its own ``EQUIVALENCE_1_5_OUT`` under ``build/runs``, on a
copy of the development netlist of the patched layout (MD5 aee93d0c). Other
sessions' work held the machine's load at 2 to 12 throughout. Synthesis of
1.5's RTL took 6 s and ran once before eq15-list. Wall and CPU time are those
of the make call, with the reference writer and both jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - Target
     - Result
     - Wall
     - CPU
   * - eq15-list
     - before the expected list existed
     - self-test PASS, final FAIL with every line new, which gave the list
     - 102 s
     - 210 s
   * - equivalence-1-5-1
     - with the list
     - self-test PASS, final FAIL, the job ended without a verdict
     - 116 s
     - 262 s
   * - equivalence-1-5-2
     - 1964d07, with 36fab7d
     - PASS, each job at its first run
     - 101 s
     - 210 s
   * - equivalence-1-5-3
     - as equivalence-1-5-2, netlist missing
     - FAIL
     - 1 s
     - 1 s
   * - equivalence-1-5-4
     - as equivalence-1-5-2, with ``budget_steps: 100000000`` added to the
       job on the command line
     - FAIL at the self-test, budget named
     - 7 s
     - 10 s
   * - eq15-t1 to eq15-t13
     - the final job of equivalence-1-5-1 or -2 run again by hand at
       real-time priority, one at a time
     - 10 named the listed point alone, 3 ended without a verdict
     - 64 to 88 s each
     - 146 to 209 s each

The lines of equivalence-1-5-2:

::

   PASS self-test: the copy with u_regs.sample_overrun out of reset differs at a point outside the list
   PASS the final netlist differs from release 1.5's RTL at exactly the listed points (1), clock gates as enables

equivalence-1-5-1, equivalence-1-5-3 and equivalence-1-5-4:

::

   FAIL the final netlist against release 1.5's RTL: no complete answer: equivalence_points: note not understood: no trace: runs made paired registers differ, but no port showed it; 1317 registers of the golden stayed unknown (job runs 1, log build/runs/equivalence-1-5-1/final.log)
   FAIL equivalence against release 1.5: no netlist at build/patchdev/missing_12_patch.v
   FAIL self-test: no complete answer on the copy with u_regs.sample_overrun out of reset: equivalence_points: the job ran out of its steps budget: no answer within the budget: the search reached the end of its steps budget; no relation between the registers was found (job runs 1, log build/runs/equivalence-1-5-4/selftest.log)

Jobs without a verdict
----------------------

The witness is 2,040 frames deep and must come from the checker's search. In
4 of the 16 final jobs (equivalence-1-5-1, eq15-t3, eq15-t8, eq15-t9) the
search found none. The job then ended without a verdict after 79 to 84 s,
with no relation found between the registers and about 355 points undecided,
the first of them the rotator's ``product_from_i``. The other 12 ended in the
difference after 64 to 88 s with the same single point. The load did not
tell the two apart, and the job has no seed to fix. The points script
stopped on the job's unknown note, so equivalence-1-5-1 failed without a
rerun.

The points script now gives such a job exit code 2 with the checker's
reason (36fab7d), as it does for a diagnosis that did not finish, so the
target runs the job again. The list and the rule that each counted run must
be complete are unchanged. On eq15-t3's report the script now says:

::

   equivalence_points: the job ended without a verdict: no proof and no difference was found: open at _3099_[7]:data; no relation between the registers was found

The self-test's job reached its difference, at ``reg_rdata[2]`` in frame
1027, in all three runs that had no step budget.

The netlist was also proved against 1.6's RTL (run eq16-release, ``make
equivalence-release`` with the RTL change applied to the working tree and not
committed): both lines passed in 44 s.

Not proved and not run
----------------------

- The flag's own set and clear rule is no point of this proof, because its
  flop has no partner in 1.5. Only eq16-release covers it, on RTL that is not
  yet committed. The bench was not run.
- With a second difference present, the diagnosis can leave the cone's own
  point uncompared. In the self-test 56 points rest on registers without a
  partner and were not compared in full, and ``access_read_data[3]:data`` was
  not named. In the final jobs that named the point no such points were left
  (``not_compared 0``). We do not know why the two differ.
- ``scan_en`` is held at 0, so the flag's place in the scan chain is not
  compared. The scan shift script covers it and was not run.
- Glitches on clocks and resets and the crossings are not judged, as in
  every proof of this design.
- At a rate of 4 in 16, three runs still fail on the search alone about once
  in 60 calls. The target's rerun of a job without a verdict has not yet
  occurred in a run, and ``make signoff`` was not run with this target. The
  netlist is a development build, and the target must pass again on the
  release's final netlist.

Release 1.7
-----------

In signoff-16, on the compact layout's netlist of 1.6's RTL, the job ended
without a verdict in all five of its runs, each with the checker's open point
on one internal register bit and no pairing of registers found (the log
lines are in ``tools/README.rst``). The script failed, as it must. The
self-test (``u_regs.sample_overrun`` without its reset) passed in the same
run. The cause inside the checker was not found. Release 1.7's RTL is
1.6's, so the release proof of the final netlist against the present RTL,
with gates as enables, which passed in the same run, is the proof against
the previous release's RTL, and this job left ``make signoff`` (d06c800).
The target stays.
