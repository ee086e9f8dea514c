Register access across a core reset, before the fix
===================================================

Run g6-1 takes the RTL of release 1.1, unchanged, with the reset sweeps of
commit 66e93a9 in the testbench::

   signoff run signoff/tobago_dfe.toml --only lock,design,bench --out build/signoff_g6_fail -j 4

The ``core_reset`` run cuts a read and then a write of AGC by a core reset
that falls mid-cycle in each clk cycle from the request's rise (offset 1) to
the capture of an undisturbed access (offset 15) and four cycles after. The
``reg_reset`` run cuts a write to NB_PRB15 the same way by a register port
reset. Both fail, and the other ten runs pass (13 s for the bench check):

::

   ERROR at 10463.300 ns: core reset at offset 9 of a read: reg_rdata 00000000, expected 00020abc (rst_n fell at 10237.604 ns, the core answers at 10233.535 ns)
   ERROR at 13323.300 ns: core reset at offset 13 of a read: reg_rdata 00000000, expected 00020abc (rst_n fell at 13110.318 ns, the core answers at 13073.697 ns)
   SUMMARY core reset across a read: offsets 1 to 19, answered from offset 9, failing offsets: 9 10 11 12 13
   SUMMARY core reset across a write: offsets 1 to 19, answered from offset 8, failing offsets: none
   ERROR at 3283.300 ns: register port reset at offset 4 of a write: NB_PRB15 reads 0000007f, expected 00000019 (reg_rst_n fell at 3035.474 ns, the port took the request at 3033.300 ns)
   SUMMARY register port reset across a write: offsets 1 to 18, failing offsets: 4

A read fails at every offset from the core's answering edge up to the port's
capture. The reset clears the answered read data while the port still
samples them, which is case G6 of the design review. Earlier offsets give
zero with ``reg_ack`` at the third ``reg_clk`` edge after the reset falls,
later ones give the data, and every write passes. The four-state simulator
gives the same failing offsets in both runs.

The port reset at offset 4 falls 2.2 ns after the port has taken the write,
before the next ``clk`` edge, and the write is lost. The specification has a
write that the port had taken performed once, so either the RTL or that
sentence must change. The sentence was corrected in commit 538613b: a write
is performed only once the first ``clk`` edge after the port took it has
passed, and the bench expects that since commit 02afd61.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Offsets
     - Failing in g6-1
   * - core reset across a read
     - 1 to 19
     - 9 to 13
   * - core reset across a write
     - 1 to 19
     - none
   * - port reset across a write
     - 1 to 18
     - 4

After the fix
-------------

Run g6-2 is the same command on commit f285c4e, which has the fix of G6 and
of review item H3 from main, the corrected port reset rule in the bench
(review H8) and the sweeps of review items H1, H4, H6 and H7. ``core_reset``
now cuts 811 accesses in 32 sweeps, and every run passes (21 s for the bench
check, beside a mutant draw on the same machine):

::

   PASS  bench        16 of 16 items passed, 21 s
   SUMMARY core reset of 6 cycles across a read of AGC: 27 offsets to 19, answered from offset 9, failing offsets: none
   SUMMARY core reset of 6 cycles across a read of a state word: 32 offsets to 24, answered from offset 14, failing offsets: none
   SUMMARY register port reset across a write: offsets 1 to 18, failing offsets: none

The bench of commit 01a57e2 on release 1.1's RTL, in a scratch copy, fails
at 52 offsets, all in the answered window of a read of AGC or of the state
word, and passes ``reg_reset``.

.. list-table::
   :header-rows: 1

   * - Sweep
     - g6-1, RTL of 1.1
     - 1.1 RTL, bench of 01a57e2
     - g6-2, RTL of 1.2
   * - core reset across a read of AGC, 6 cycles
     - offsets 9 to 13
     - offsets 9 to 13 and 15
     - none
   * - core reset across reads, all lengths and both resets
     - not run
     - 52 offsets
     - none
   * - port reset across a write
     - offset 4 (rule corrected since)
     - none
     - none
