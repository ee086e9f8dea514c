Proof against release 1.1 under load
====================================

The proof against release 1.1 (``make equivalence-1-1``) compares release
1.2's final netlist with the RTL of release 1.1 and must name exactly the 35
points of the read-data fix and leave no point undecided. Run release-4b, a
clean checkout of 5e7904c with ``make signoff SIGNOFF_FLAGS=--release
THREADS=8``, took 96 minutes with the sign-off command and other work on the
machine. It gave SIGNOFF PASS with 33 checks, and every project script passed
but this one:

::

   FAIL the final netlist against release 1.1's RTL: 38c38 < undecided 0 --- > undecided 15342

Its job had named the 35 expected points, but the diagnosis in the checker's
report counted 15,342 points undecided in the final job and 15,341 in the self-test.
The final job ran for 120 s of its 1,800 s budget at four threads. The same
target on the same build, run alone, passed in 3 min 21 s with none
undecided. We did not read release-4b's other reports for this record.

Cause
-----

The job is not cut by its own budget. The report names no budget that ran
out, and the job's memory peaked below 1 GB. Once the search has found a difference,
the equivalence checker's diagnosis decides the compare points that the
search left open. Here that is 19,729 points, because the search guided by
the synthesis stages of 1.1 stops at the first stage that differs. The
diagnosis stops about 3 s after it starts, and where it has not finished by
then it reports 15,342 points undecided in the final job and 15,341 in the
self-test. Those are release-4b's figures, and its 120 s are simply how long
that job ran.

We ran the final job of eq11-1 by hand in copies of its folder. In each of
the 56 runs without a stop inside it, the diagnosis ended 2.9 to 3.3 s after
it started. The job's wall budget (90, 300, 900, 1,800 and 7,200 s, or none),
a step budget, one thread in place of four, the memory and certificate
budgets, the cap on reported differences and the checker's own search time
variable did not move that end. The Tools notes (section Equivalence) give
the settings by name. We then stopped the whole job (SIGSTOP and SIGCONT of its
process group) on an idle machine:

.. list-table::
   :header-rows: 1

   * - Stop
     - Runs
     - Undecided
   * - none, wall budget 90 s to 1,800 s
     - 6
     - 0
   * - 1 s at the start of the diagnosis
     - 1
     - 0
   * - 2 s at the start of the diagnosis
     - 2
     - 0 and 15,342
   * - 1 s and 2 s after the first second of the diagnosis
     - 2
     - 0 and 15,342
   * - 3 s to 5 s at the start of the diagnosis, with a wall budget of
       1,800 s, 7,200 s, 10^9 s or none, a step budget, or 30 s and 60 s
       stops in the search as well
     - 15
     - 15,342 in 12, no diagnosis at all in 3
   * - 70 s and 100 s in the search, so that the diagnosis starts at 103 s
       and 163 s
     - 2
     - 0

So the diagnosis needs 1 to 2 s of its 3 on an idle machine, and no share of
the wall budget runs out: a diagnosis that starts 163 s into a job with an
1,800 s budget still decides every point. Load takes the rest of those
seconds. The CPU scheduler of this machine shares the CPU between login
sessions first, so the job lost most where the load ran in other sessions.
Another session's sign-off ran on the machine during part of these runs.

.. list-table::
   :header-rows: 1

   * - Load beside the final job (old settings)
     - Runs
     - Undecided
     - Job wall time
   * - none
     - 6
     - 0 in all
     - 53 to 66 s
   * - ``stress-ng --cpu 15`` in the job's own session
     - 5
     - 15,342 in 2
     - 85 to 109 s
   * - 15 one-CPU loads, each in a session of its own
     - 4
     - 15,342 in all
     - 144 to 249 s
   * - the same, job at ``nice -n -19``
     - 1
     - 15,342
     - 150 s
   * - the same, job under ``chrt --rr 1``
     - 18, two at a time in 4
     - 15,342 in 2
     - 55 to 76 s

A step budget does not help. With one (10^9 or 4 x 10^9 steps) the checker
leaves out the search guided by the stages, and the diagnosis, which still
runs on wall time, left 441, 445 and 458 points undecided on an idle
machine, and 1,878 after a 1.5 s stop. Without the stages as hints it left
457.

Fix
---

No key of the job reaches the diagnosis's time, so the fix gives the job the
CPU for it and keeps the verdict strict:

- The job against release 1.1 runs under ``chrt --rr 1`` where the machine
  allows real-time priority (01c31a5). A ``nice`` value does not serve
  against other sessions.
- The points script fails with the cause on stderr. It exits with 1 where
  the job ran out of its budget, and with 2 where the diagnosis is missing or
  left points undecided (01c31a5).
- The make target runs a job that ended with 2 again, up to three runs in
  all, writes a line for each run to ``selftest.runs`` and ``final.runs``,
  and puts the cause in its FAIL line (35419aa). Each run must still name
  exactly the listed points and leave none undecided, and the expected list
  is unchanged.

A diagnosis that did not finish now fails as in eq11-13:

::

   FAIL self-test: no complete answer on the copy with u_nco.acc[0] out of reset: equivalence_points: the diagnosis left 15341 points undecided: it decides them within about 3 s of wall time, which other work on the machine can use up (job runs 2, log build/runs/eq11-13/selftest.log)

In eq11-5 the FAIL line names the step budget that ran out, with the
checker's reason.

Runs
----

Every run is ``make equivalence-1-1 THREADS=4`` with its own
``EQUIVALENCE_1_1_OUT``, on release 1.2's final netlist and the synthesis of
1.1's RTL, both copied from the main build folder. "Before" is the target of
5e7904c and "after" that of 35419aa. eq11-2 to eq11-4 ran on the way between
them, and eq11-13 is 35419aa with the priority turned off and
``EQUIVALENCE_1_1_RUNS=2`` on the command line. "15 sessions" is 15
``stress-ng --cpu 1``, each in a session of its own. Other sessions' work (a
sign-off with its DRC, an equivalence job, bench runs) was also on the
machine at times during eq11-2 to eq11-14. Wall and CPU time are those of the
make call, with the reference writer and both jobs. Undecided is given for
the self-test, then the final job.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Load
     - Verdict
     - Undecided
     - Wall
     - CPU
   * - eq11-1
     - before
     - none
     - PASS
     - 0, 0
     - 137 s
     - 256 s
   * - eq11-2
     - before, with the new points script
     - 15 sessions
     - FAIL self-test
     - 15,341, not run
     - 233 s
     - 135 s
   * - eq11-3
     - real-time priority, one run
     - 15 sessions
     - FAIL final
     - 0, 15,342
     - 158 s
     - 258 s
   * - eq11-4
     - real-time priority, one run
     - 15 sessions
     - PASS
     - 0, 0
     - 159 s
     - 276 s
   * - eq11-5
     - after, job with a budget of 10^8 steps added
     - none
     - FAIL self-test, steps budget named
     - 466, not run
     - 12 s
     - 20 s
   * - eq11-6
     - after
     - none of ours
     - PASS
     - 0, 0
     - 152 s
     - 282 s
   * - eq11-7
     - after
     - 15 sessions
     - PASS
     - 0, 0
     - 143 s
     - 238 s
   * - eq11-8
     - after
     - 15 sessions
     - PASS
     - 0, 0
     - 136 s
     - 238 s
   * - eq11-9
     - after
     - 15 sessions, eq11-10 beside it
     - PASS
     - 0, 0
     - 139 s
     - 238 s
   * - eq11-10
     - after
     - 15 sessions, eq11-9 beside it
     - PASS
     - 0, 0
     - 139 s
     - 241 s
   * - eq11-11
     - after
     - 15 sessions, ``stress-ng --cpu 15`` in make's session, eq11-12
       beside it
     - PASS
     - 0, 0
     - 171 s
     - 251 s
   * - eq11-12
     - after
     - as eq11-11, eq11-11 beside it
     - PASS
     - 0, 0
     - 168 s
     - 245 s
   * - eq11-13
     - after, at normal priority, two runs
     - 15 sessions
     - FAIL self-test after two runs
     - 15,341 twice, not run
     - 473 s
     - 285 s
   * - eq11-14
     - after
     - none of ours
     - PASS
     - 0, 0
     - 143 s
     - 266 s

Every PASS of eq11-6 to eq11-14 came from the first run of each job, so the
reruns were not needed there. eq11-13 shows the rerun and the failure after
it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Alone
     - PASS (eq11-1)
     - PASS (eq11-6, eq11-14)
   * - 15 sessions of load
     - FAIL, 15,341 undecided (eq11-2, and eq11-13 at normal priority)
     - PASS (eq11-7, eq11-8)
   * - 15 sessions and a second proof beside it
     - not run
     - PASS, both (eq11-9, eq11-10)
   * - 15 sessions, 15 loads in make's session and a second proof
     - not run
     - PASS, both (eq11-11, eq11-12)
   * - Final jobs by hand under 15 sessions of load with every point decided
     - 0 of 4
     - 16 of 18 (real-time priority, one run)
   * - Cause of a failure in the FAIL line
     - the line of the expected list that differs
     - the checker's budget or the undecided count, and the runs taken

Open and unchecked
------------------

- The diagnosis's 3 s stay inside the checker. Real-time priority made a
  single job decide every point in 16 of 18 loaded runs, not in all, and
  three runs make a failure from load unlikely, not impossible. Where the
  machine gives no real-time rights (no root, no ``CAP_SYS_NICE``, no
  ``rtprio`` limit) the job runs at normal priority and can fail as
  release-4b did, now with the cause in its FAIL line.
- Only CPU load was tried. A load on memory bandwidth was not, and the two
  loaded runs that failed at real-time priority may have met one, since other
  sessions ran a DRC at the time.
- The release proof (``make equivalence-release``) and CI's proof keep their
  settings. They share the job file, which did not change, and run without
  the priority and the reruns. They were not rerun.
- ``make signoff`` was not rerun with the fix.
- The job stays at four threads, and the proof checker that the equivalence
  checker starts beside its search uses up to nine more for part of the run.
