Tobago-DFE verification
=======================

The block is verified against the bit-exact reference model
(``model/tobago_model.py``), which follows the specification and was written
before the RTL. ``model/gen_cases.py`` turns each scenario into the events
that the testbench replays at the ports and the beats that it must see on
``m_axis``. The testbench (``tb/tobago_dfe_tb.sv``) compares every beat, and
checks the stream, hop and register handshakes, the reset behaviour and
unknown outputs on its own, from the specification.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
     - Review cases
   * - ``workload``
     - four 256-point symbols at 3.84 MS/s spanning a retune right after a CRS
       symbol, every SRAM busy in one window (printed as ``burst_from_ns`` and
       ``burst_to_ns`` for power), FFT issue cycles, each read of
       ``FFT_CYCLES`` against the model's count
     - S6
   * - ``size128``
     - 1.92 MS/s with 128 points
     -
   * - ``hops``
     - all 64 entries loaded, hop away from and back to entry {0,0},
       back-to-back commands, write-back after register reads of other
       entries
     - R5
   * - ``backpressure``
     - a stall of about 34,000 cycles across a hop, dropped symbols, the
       dropped and first flags, averaging after a drop
     - R6, S1
   * - ``registers``
     - reset values, every register, write 1 to clear, state memories while
       running and stopped, a state read right after a refused write, the
       live-valid flag, overrun at 15 and 16 cycles, reads held five cycles
       past ``reg_ack``, hop commands around a write that clears
       ``CTRL.run``
     - G1
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, a register write cut at eight delays,
       reads and writes of AGC and of a state word cut in every ``clk`` cycle
       of the access by resets of four lengths and by both resets, an access
       on every port in the first cycle after the reset
     - S5, G6, H1, H6, H7
   * - ``reg_reset``
     - ``reg_rst_n`` alone in mid-traffic and mid-access, a write cut in every
       ``clk`` cycle of the access by a reset and by a pulse, data path
       undisturbed
     - S5, H8
   * - ``offcentre``
     - an off-centre narrowband (dk = 541) over both cyclic prefix lengths,
       averaged estimates
     - R1, S2
   * - ``inflight``
     - a hop in the first cycle after a symbol's last sample, to another cell
       and narrowband, at both sizes and both extreme timing offsets
     - R2, R3, S4
   * - ``dwells``
     - a return to a narrowband, another cell on the same narrowband, restart
       of each CRS position, AGC writes around a settling sample
     - R4, S1
   * - ``drift``
     - lengthened and shortened symbols from the timing rate
     - S3
   * - ``test_mode``
     - ``test_mode`` high and ``scan_en`` low: ports in reset without a clock
       edge once either pin falls, ``s_axis_tready`` high after the first
       ``clk`` edge of a release, register accesses before and after each
       reset, ``reg_rst_n`` asserted while ``reg_ack`` is high, reads cut in
       every ``clk`` cycle by ``rst_n`` low for two ``reg_clk`` periods
     - H4

The RTL carries assertions for the 5-cycle hop latency, the one-cycle phase
update and the FFT's bank hazards. Every run passes on the RTL of release
1.2 in Verilator (run g6-2) and in the four-state simulator. On the RTL of
release 1.1 the reset sweeps below fail in ``core_reset`` (run g6-1). Every
run also passes on both netlists of release 1.2 from random and all-ones
starting states (signoff-7, see Netlists).

Reset sweeps
~~~~~~~~~~~~

The specification's subsection "Register access across a core reset" states
in edge counts what a register access cut by a core reset gives. The
``core_reset`` run checks it over 811 cut accesses in 32 sweeps:

- Four accesses: a read and a write of AGC, and a read and a write of state
  word 0x104 with the engine stopped. AGC is written to 0x0002_0ABC before
  the read, so that the read's data differ from zero and from the reset value
  0x400. The state word holds 0x5A5A_1234 and a write brings 0xA5A5_EDCB.
- The bench times an undisturbed read of each register in ``clk`` edges from
  the request to ``reg_ack`` (14 to 17 for AGC and 19 to 22 for the state
  word, with the phase of the two clocks). The reset
  falls mid-cycle after each ``clk`` edge from seven before the request to
  four after that count, moved a quarter cycle where a ``reg_clk`` edge lies
  within 1 ns. A reset seven cycles early falls three ``reg_clk`` cycles
  before the request.
- Resets last 3 ns, or 1, 6 or 50 ``clk`` cycles. Four more sweeps of 50
  cycles add ``reg_rst_n`` falling 30 ns before or after ``rst_n``, and
  released 30 ns before or after it.
- The bench counts the edges from both clocks' periods. The port takes the
  request at the second ``reg_clk`` edge that sees it. The core answers at
  the fifth ``clk`` edge after that one, or the tenth for the state word,
  the second after the hop controller finishes. A read the core had answered
  returns its data. Any other access that the port took by the second
  ``reg_clk`` edge after ``rst_n`` fell ends with zero, ``reg_ack`` rising at
  the third ``reg_clk`` edge after the fall. A request taken later is a new
  access after the reset and reads the reset value (AGC) or the kept word.
- At every offset ``reg_ack`` rises once, stays high with unchanged
  ``reg_rdata`` while the request is held, and falls after ``reg_req``. The
  register is then read back. AGC must hold 0x400 unless the write came after
  the reset, as a new access or taken after the third ``clk`` edge after a
  short reset ended. The state word must hold the new value exactly when
  ``rst_n`` fell after the sixth edge, or the write came after the reset.
- With both resets the requester drops its request with the port reset.
  ``reg_ack`` may then rise only before the port reset, nothing is performed
  after the resets, and a state write holds exactly when ``rst_n`` fell after
  the sixth edge and ``reg_rst_n`` after the first.

The tenth edge for a state read was first the bench's reading of the hop
controller's steps, and the specification now gives it for an access with no
hop in progress.

The ``reg_reset`` run cuts a write to NB_PRB15 the same way by ``reg_rst_n``,
once held for a ``reg_clk`` cycle and once as a 0.5 ns pulse between two
``reg_clk`` edges. The requester drops the request with the reset and moves
the payload to NB_PRB14. NB_PRB15 must then read the written value when the
first ``clk`` edge after the port took the write came before the reset, and
its old value otherwise. A write and a read of NB_PRB15 and a read of
NB_PRB14 follow at once, and must see their own values, because the port
takes no request before the handshake is idle. After the pulse the read is
raised as the pulse ends.

The ``test_mode`` run cuts a read of AGC in every ``clk`` cycle of the access
by ``rst_n`` low for two ``reg_clk`` periods and 1 ns. Each read must end with
one rise of ``reg_ack``, with the answer or zero, and AGC must then read
0x400. With a 3 ns pulse in a scratch copy of the bench, some reads are not
acknowledged and others return 0x400.

Each sweep prints a ``SUMMARY`` line with its failing offsets. On release 1.1
the first sweeps (commit 66e93a9) failed on a read of AGC at offsets 9 to 13
(run g6-1), where the reset clears the answered data before the port
captures them (design review G6). The sweeps of commit 01a57e2 fail there at
52 of their offsets, in every answered window of a read of AGC or of the
state word, and pass on release 1.2.

Held reads and the FFT count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two reads in ``registers`` (ID, and AGC after a write) and the read of a
state word keep ``reg_req`` up for five ``reg_clk`` cycles after ``reg_ack``
rises, and ``reg_rdata`` must hold the read data at every edge of those
cycles. The model gives ``FFT_CYCLES`` as N/2 log2 N issue cycles for the one
butterfly (1,024 at N = 256), and passes it with each of the four figure
reads of ``workload``. The first read comes 40 samples after the first
symbol, so zero is allowed there too. The reads keep their places, so the
stimulus and the power window are unchanged.

Malformed hop commands
~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 adds ``STATUS.command_error`` (bit 3). Sign-off allows twelve
bench runs, and its design check fails a thirteenth (``fail bench/runs: 13
runs (at most 12)``), so the cases are phases at the end of five runs.
Every event of release 1.5 keeps its place before them, so the earlier
checks and the power window are unchanged. The model gives every read and
beat, as elsewhere.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What must hold
   * - ``registers``
     - start_symbol 6 with start_slot 19, and 0 with 19
     - bit 3 stays clear
   * - ``registers``
     - start_symbol 7 with slot 5, start_slot 20 and 31 with symbol 3, and
       both fields (7 with 31)
     - bit 3 set after each, every other bit as for a valid command
   * - ``registers``
     - writes of 0 and of 7 to STATUS, then of 8
     - bit 3 kept by the first two and cleared by the third
   * - ``registers``
     - a write of 8 to STATUS with E0 of a malformed command at its edge 4,
       one edge before it and one after it
     - bit 3 set (the set wins), clear, set
   * - ``registers``
     - a STATUS read with E0 at its edge 4, and one edge before it
     - the read gives bit 3 clear, then set
   * - ``core_reset``
     - a malformed command in mid-traffic, ``rst_n`` alone for 10 cycles,
       and a command with start_slot 27 held on ``hop_valid`` from the first
       ``clk`` cycle after the release
     - bit 3 set before the reset and clear after it, still clear while the
       command waits with ``CTRL.run`` clear, and set once run is set and the
       command is taken
   * - ``reg_reset``
     - a malformed command (7 with 31) in mid-traffic, ``reg_rst_n`` alone
       for six ``reg_clk`` cycles, a clear, and a command with start_slot 20
       held from the first cycle after a second port reset
     - bit 3 kept through the port reset, and set again by the held command,
       which is taken at the first ``clk`` edge after the release
   * - ``hops``
     - start_symbol 7 of slot 4 for three symbols, and start_symbol 3 of
       slot 23 for five
     - every beat as the model gives, symbol 7 in ``m_axis_tuser``, and the
       CRS symbols of slot 23 and of slot 0 after the wrap, whose estimates
       follow from the slot number
   * - ``test_mode``
     - a malformed command, a port reset and a core reset, with
       ``test_mode`` high
     - STATUS reads 0x308 after the command and after the port reset, and 0
       after the core reset

The bench times a command against an access by edge counts. It raises
``hop_valid`` at the falling ``clk`` edge before the planned E0, counted from
the second ``reg_clk`` edge that sees the request, and fails where the
command is taken at any other edge. For every accepted command, malformed or
not, the monitor holds ``hop_ready`` low from E1 to E5 and high again at E5
while run is set. The streams after the malformed commands of ``core_reset``
and ``reg_reset`` are compared with the model like the rest.

On release 1.5's RTL the five runs fail, each first on bit 3 reading 0, and
the other seven pass (run bench-16). On release 1.6's RTL every run passes
(bench-17). Eleven copies of the 1.6 RTL with one fault each in the flag,
among them each boundary, the clear winning and the set one edge late, all
fail (cmdvar-1, see :doc:`../runs/bench_command_error`).

Clock gate activity
~~~~~~~~~~~~~~~~~~~

``make gate-activity`` runs the twelve bench runs on the RTL in the
four-state simulator with ``tb/gate_activity_check.sv`` added. It binds a
checker to every ``dfe_clock_gate``, which fails when the gate's output rises
after a low phase of its clock in which its enable, its reset term and
``scan_en`` were all low. Each run must end with ``GATE ACTIVITY PASS`` and
63 gates bound. The target first runs ``registers`` with a copy of the gate's
RTL in which ``open_gate`` is 1, and all 63 gates must be flagged.

The checker is not a file of the bench, because sign-off's design check
refuses a bench that binds into the design::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/gate_activity_check.sv:41 bind dfe_clock_gate

Sign-off's mutant draws therefore do not count it. In run activity-1 we held
``u_realigner.u_clock_gate`` open through its reset term, as mutant 95
does, in a scratch copy of the RTL in the four-state simulator. ``workload``
and ``drift`` still pass, and the checker fails both (38,712 of the 85,217
rising edges of all gates in ``workload``). The same change on
``u_reg_bridge.u_gate_read_data`` is flagged too, and the held read of ID
fails in ``registers``. A gate held open through its enable input is not
flagged, because the checker judges the gate against its own ports.

Hop commands around a stop
~~~~~~~~~~~~~~~~~~~~~~~~~~

``hop_ready`` is high while the engine runs and no hop is in progress, so no
command may be taken after the edge W at which a write that clears
``CTRL.run`` is performed. A phase at the end of ``registers`` raises a
command for each edge from W-2 to W+3, the bench counting W as in the
malformed command phases. Each point then writes ``CTRL.run`` back to 1.

- A command raised for W or before is taken at its edge.
- A later one stays on the link, is not taken while run is clear, and is
  taken at the edge after the one at which the second write is performed.
- In one more point a first command is taken at W-5, so that its E5 falls on
  W, and a second is raised for W-1. The second must wait for the second
  write too.
- At every point ``hop_ready`` must be low a quarter cycle before the edge of
  the second write and high a quarter cycle after it.

Each point prints a ``SUMMARY`` line with the edge at which its command was
taken. Run rtl-mends-1 shows the phase failing on the RTL of release 1.7
(:doc:`../runs/rtl_mends`).

AGC writes during settling
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of AGC or FREQ may reach a settling sample in either order, but each
sample must use the old or the new value of the whole register. A sample
accepted up to 10 cycles before the write is performed may already use the
new value, and every one accepted after it must. The frequency update lands
8 cycles and the gain update 9 cycles after the sample, and the model holds
these figures (``FREQ_UPDATE_CYCLES``, ``GAIN_UPDATE_CYCLES`` and
``REGISTER_FREE_CYCLES``).

A phase at the end of ``dwells`` runs 14 dwells on entry {3,14} with a guard
of 16, settling samples 20 cycles apart and AGC at target 1000 and shift 0.
In each dwell the bench writes target 200 and shift 2 and places the edge W
at which the write is performed from 2 edges before to 11 edges after the
edge A that accepts settling sample 6. It moves the sample later, never
earlier, to fit the write's edges. After three more samples a hop writes the
gain integrator back, and it is read from STATE0 with run clear.

The model runs both orders where the rule leaves the order free, and the
bench then accepts either value. For W at A-2 and A-1 only the new value is
allowed, and for A+11 only the old one. The generator also runs the two torn
updates (the old target with the new shift, and the reverse) and refuses a
sweep in which a torn value equals an allowed one. The RTL gives the sample
the new value for W up to A+7 and the old one from A+8.

State memory inputs across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset that falls close to the edge at which a state-memory write
reaches the SRAM may leave at most the entry being written undefined, and
every other entry is kept. That holds only if the write's address, masks
and data stay as they were loaded until the memory edge, because the enables
clear at once. In a
simulation without delays the enables clear with everything else, so no port
shows the difference.

``make state-input-hold`` runs the ``state_reset`` case on the RTL in the
four-state simulator with ``tb/state_input_check.sv``, which binds a checker
to ``dfe_hop_ctrl``. The checker fails when ``memory_address``, ``mask_low``,
``mask_high``, ``write_data0`` or ``write_data1`` change between two clock
edges while a write waits for its memory edge (from E1 to E2 of a hop that
writes back, and from the edge that takes a STATE write to the next). It
counts the core resets that fall in each kind of window, and fails where
either count is zero. The case holds three hops with a reset of 6, 1 and 50
cycles between E1 and E2, and two sweeps of a state write cut in every
``clk`` cycle, counted from the ``reg_clk`` edge that takes it, by resets of
6 cycles and of 3 ns. The ports must show every other entry kept, and the
entry written back is loaded again before it is read. The case is not a
bench run, since the checker binds into the design.

The target first runs a copy of the hop controller in which ``sed`` puts the
asynchronous reset back on the address and masks, and must see it flagged.
It then prints one line for the check and one for the bench run itself,
whose assertions must all hold::

   PASS self-test: with the address and masks reset asynchronously, 5 changes are flagged in test=state_reset
   PASS state input hold, 3 core resets between E1 and E2 of a hop that writes back, 2 before the memory edge of a STATE write, 0 changes of address, masks or write data in those windows
   PASS bench run state_reset

Mutants and coverage
--------------------

Figures for release 1.2 are from run bench-15, ``signoff run --only
lock,design,bench,mutants,coverage -j 8`` on commit f285c4e, the RTL with the
fix of design review G6 and the bench with the tests of the reviews, once with
the default draw and once with ``--seed 2``. Each draw took about two
minutes and a quarter, with coverage alongside. Figures for release 1.1 are
from run bench-13, ``signoff run --only lock,design,bench,mutants`` on
commit 6cd2330, the RTL with the 59 fine clock gates, with the same two
draws, and ``--only lock,design,bench,coverage`` on the same commit. Run
bench-14 repeated both draws on the RTL of release 1.0 (9c25473).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (bench-14)
     - Release 1.1 (bench-13)
     - Release 1.2 (bench-15)
     - Bar
   * - Mutants over all modules
     - 29 of 30 caught (3 more proved equivalent)
     - 29 of 30 caught (1 more proved equivalent)
     - 29 of 30 caught (1 more proved equivalent)
     - 26 of 30
   * - Mutants in control logic
     - 17 of 20 caught (1 more proved equivalent)
     - 17 of 20 caught (1 more proved equivalent)
     - 17 of 20 caught (1 more proved equivalent)
     - 14 of 20
   * - Second draw, all modules
     - 27 of 30 caught (2 more proved equivalent)
     - 27 of 30 caught (1 more proved equivalent, 1 set aside)
     - 28 of 30 caught (2 more proved equivalent, 1 set aside)
     - 26 of 30
   * - Second draw, control logic
     - 17 of 20 caught
     - 15 of 20 caught (1 set aside)
     - 18 of 20 caught (1 set aside)
     - 14 of 20
   * - Line coverage
     - 98.6% (bench-12)
     - 98.6% (1,874 of 1,900 lines)
     - 98.6% (1,872 of 1,898 lines)
     - 90%
   * - Branch coverage
     - 98.2% (bench-12)
     - 98.3% (987 of 1,004 branches)
     - 98.3% (986 of 1,003 branches)
     - 90%

The draw follows each expression's text, and the new RTL moved most mutants
by a number or two, so the two releases share few mutants by number. In the
first draw the same four faults survive in both, as 19, 90, 93 and 96 in 1.0
and as 19, 90, 95 and 97 in 1.1. Five mutants of that draw lie in the new
gating. A fine gate's enable stuck at 0 (18), a wrong enable of
``u_demapper.u_gate_context`` (96) and the rotator's product load condition
stuck at 0 (101) are caught by ``drift``, and the bridge's access load stuck
at 0 (106) by ``test_mode``. ``u_loops.u_gate_magnitude`` held open (93) was
proved equivalent, because its registers keep their own load condition. In
the second draw ``scan_en`` stuck at 1 on a fine gate's test enable (10) is
caught by ``drift``. That draw caught two fewer mutants in control logic
than 1.0 did.

In bench-15 the first draw has the same four survivors as in bench-13. In the
second draw the held read of ``registers`` or the cut reads of ``test_mode``
now catch 105, ``registers`` catches 107 and ``workload`` catches 108, and 26
is proved equivalent, so the draw catches 18 of 20 in control logic. The
draws run the bench's own files, so the gate activity check, which would
catch 95, is not counted.

Before bench-12 the bypass input of the register bridge's core reset
synchronizer, inverted, survived. Scan test holds ``test_mode`` high, which is
a legal mode, and the ``test_mode`` run now catches that mutant because no
register access completes with both resets released.

Survivors
---------

Release 1.4's RTL moved the numbers of sign-off's draw. In signoff-11 the
draw catches 29 of 30 mutants and 17 of 20 in control logic, and the
survivors are the four faults that survive the first draw of releases 1.1
to 1.3, under new numbers: 19 is ``read_pending`` of FFT bank 2 stuck at 1,
which now holds the bank's output gate open (first, 19 below), 90 is
``u_reg_bridge.access`` without reset (first, 90), 96 is
``u_rotator.rotated_valid`` without reset (first, 97) and 100 is the
realigner's unit gate held open by its ``~rst_n`` term (first, 95), which
the gate activity check catches. The testbench is locked for this release,
so no test was added. The table keeps the numbers of bench-15.

On release 1.6 the default draw catches 29 of 30 and 17 of 20 in control
logic (bench-18) and leaves the same four under the same numbers. The
second draw catches 29 of 30 and 18 of 20 (bench-19) and leaves 13, 110 and
``u_fft.issue_valid`` without reset, now 97.

Every survivor of bench-13 is listed with the test that it needs, the test
that covers it and its verdict in bench-15, whose draws hold the same
mutants by number. A survivor marked as needing no port test changes no
port under any stimulus that the specification allows. The tests added
after bench-13 were first checked in run probe-1 against a copy of each
mutant made by hand in a scratch copy of the RTL.

.. list-table::
   :header-rows: 1

   * - Draw and number
     - Mutant
     - In 1.0
     - Test it needs
     - Covered by, and bench-15
   * - first, 19
     - ``read_pending`` of FFT bank 2 stuck at 1, so its output register
       loads in every cycle
     - 19
     - No port test. The SRAM holds its read port between reads, so the
       register reloads the same word and only power changes. A count of the
       register's loads against the bank's reads, in the simulator as the
       enable duty script counts gate edges, would show it.
     - none, power only. Survives.
   * - first, 90
     - ``u_reg_bridge.access`` without reset
     - 90
     - No port test. Its input is 0 while the core side is in reset, and the
       synchronized reset lasts at least two ``clk`` edges, so it differs only
       while every reader is itself in reset.
     - none. Survives.
   * - first, 95
     - ``u_realigner.u_clock_gate`` held open (its ``~rst_n`` term always
       1)
     - 93
     - No port test. The realigner's registers load through their own
       enables or the fine gate ``u_realigner.u_gate_context``, so only
       power changes. A gate activity check, failing when a gate's output
       rises after a low phase in which its enable, its reset and ``scan_en``
       were all low, would catch it and every other gate held open.
     - ``make gate-activity``, in the simulator beside sign-off (run
       activity-1). Survives the draw, which does not run that check.
   * - first, 97
     - ``u_rotator.rotated_valid`` without reset
     - 96
     - No port test, for the reason given for 90 (its input
       ``product_valid`` has a reset).
     - none. Survives.
   * - second, 13
     - stage 1 of ``u_reg_bridge.u_busy_sync`` stuck at 1
     - 12
     - No port test. The core finishes an access within about 8 core cycles
       of a port reset, while the port cannot raise a new request for 80 ns.
     - none. The port reset pulse of ``reg_reset``, with the next request
       raised as the pulse ends, does not catch it either (probe-1).
       Survives.
   * - second, 25
     - as first, 19
     - 25
     - as first, 19
     - none, power only. Survives.
   * - second, 26
     - ``u_demapper.delta_im`` without reset
     - 27, proved equivalent
     - No port test. It loads on every edge of the demapper's unit gate,
       which is open in reset, from ``raw_im``, which has a reset. The proof
       that settled it on 1.0 did not finish on 1.1.
     - none. Proved equivalent in bench-15.
   * - second, 98
     - ``u_fft.issue_valid`` without reset
     - 98
     - No port test, for the reason given for 90.
     - none. Survives.
   * - second, 105
     - ``u_reg_bridge.u_gate_read_data`` held open
     - not drawn
     - A read that holds ``reg_req`` for five ``reg_clk`` cycles after
       ``reg_ack`` rises and checks ``reg_rdata`` in each. With the gate
       open, ``reg_rdata`` loads 0 about four ``reg_clk`` edges after the
       acknowledge, once ``ack_seen`` has fallen, while ``reg_ack`` is still
       high, where the interface notes hold the data valid.
     - ``registers``, the held read of ID fails at the eighth edge after the
       acknowledge, and ``make gate-activity``. Caught by ``test_mode``.
   * - second, 107
     - the load of ``u_hop_ctrl.access_write`` taken on the inverted
       condition of ``st_req & access_refused``
     - not drawn
     - A state memory write refused while ``STATUS.busy`` is set, then, with
       the engine stopped, a read of an entry that holds nonzero data. The
       mutant answers that read with zero.
     - ``registers``, the read of entry 5 after the refused write reads
       zero. Caught.
   * - second, 108
     - the enable of ``u_fft.u_gate_cycles`` never high
       (``transform_start`` stuck at 1 in ``!transform_start``)
     - not drawn
     - A read of ``FFT_CYCLES`` after a transform that must equal the
       reference model's count. The mutant leaves it at 0.
     - ``workload``, the second figure read gives 0 against 1,024. Caught.
   * - second, 110
     - ``hop_busy`` equal to ``run``
     - 106
     - No port test. The two differ only within 5 cycles of a hop during
       which run is cleared, and a register access reaches the core at least
       15 cycles after the CTRL write.
     - none. Survives.

Two survivors of the second draw of 1.0 were not drawn in 1.1 and need no
port test either: ``hop_cell`` without reset (0), which is read only after a
hop has loaded it, and the start branch of the Gold generator's ``x2`` (107),
since at every start pulse the generator is idle and holds ``x2`` either way.

Planted faults
--------------

``tests/faults/no_symbol_step.patch`` removes the symbol phase step from the
NCO. Sign-off's ``faults`` check plants it and the ``offcentre`` run fails on
504 of its 540 beats.

Netlists
--------

On release 1.0, sign-off's gate-level runs (synthesized and final netlists,
random and all-ones starts), the scan shift simulation through all eight
chains and the four-state run of ``registers`` and ``size128`` on the final
netlist pass on run release-1 (Release 1.0 run record). The gate-level runs
there include the ``test_mode`` run on both netlists.

On release 1.1, the scan shift simulation, the runs from random starts and
the four-state reset run pass on the final netlist of run gates-2, built from
commit 851b5b6. Sign-off's gate-level runs and the proof against release 1.0
were not run on that layout.

On release 1.2, sign-off's gate-level runs pass every one of the twelve
runs, the reset sweeps included, on the synthesized netlist of the fixed RTL
and on the patched final netlist, each from three random starts and from all
ones (signoff-7). The scan shift simulation through all eight chains, the
four-state reset run and the runs from random starts pass on the patched
netlist in the same run. No spare flop is used, so the chains are those of
1.1 and nothing is left unscanned.

Release 1.3 is a full implementation of the same RTL, with the same bench
and vectors. In release-5 sign-off's gate-level runs pass all twelve runs on
the synthesized and on the final netlist from three random starts and from
all ones. The scan shift simulation passes through all eight chains and the
63 gates, with the 95 spare flops on no chain, and the four-state reset run
and the 36 runs from random starts pass on the final netlist.

Equivalence proofs
------------------

The equivalence checker proves a netlist against the RTL with the registers
free, so that synthesis may merge, copy or move them. Its compare points are
the 109 outputs, the 2,848 pins of the twelve SRAMs and the 189 pins of the 63
clock gate cells, and a pass ends in a certificate that the checker's own
proof checker accepts. ``scan_en`` is held at 0, and glitches on clocks and
resets are not judged, because the design has two clocks. The job's settings
are given in the Tools notes (section Equivalence).

Release 1.2 is a metal-only change of the 1.1 layout for design review G6
(commit d982079 in the RTL, the patch stage of f00fdda). The final make flow
had not yet built the patched database when these runs were made, so eq-2,
eq-3, eq-5 and eq-6 ran on the netlist of a trial run of the patch stage,
with the fill cells removed, given to make as ``FINAL_NETLIST``. The make
targets ran on commit 4b80c9a at four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist and reference
     - Result
     - Time
   * - eq-1, ``make equivalence``
     - placed netlist against the RTL
     - equal
     - 15 s in the checker, 37 s in all
   * - eq-2, ``make equivalence-release``
     - trial patched netlist against the RTL, a clock gate free to stand for
       an enable, hints from synthesis of the RTL
     - equal. Self-test with the bridge's read-data gate held open: differs,
       at ``reg_rdata[11]``
     - 26 s, self-test 33 s, 61 s in all
   * - eq-3, ``make equivalence-1-1``
     - trial patched netlist against the RTL of release 1.1 (7357cdf), hints
       from its own synthesis
     - differs at exactly the 35 expected points, none undecided or open.
       Self-test with ``u_nco.acc[0]`` out of reset: also names
       ``u_nco.acc[0]:clear``, and fails
     - 80 s, self-test 88 s, 179 s in all with the synthesis of 1.1
   * - eq-4, by hand
     - eq-1's job with the registers paired one to one
     - no answer (exit 2): 43 register bits of the RTL have no partner
     - 26 s
   * - eq-5 and eq-6, by hand
     - eq-3's job on copies of the trial netlist with the D input of
       ``u_nco.acc[0]`` or of ``u_gain.scaled[3]`` rewired to its scan input
     - each names the rewired register's ``:data`` point besides the 35
     - 88 s and 85 s

Against release 1.1 the checker pairs the registers by name or behaviour
once it has found a difference, and names every point that differs by the
netlist's register and pin. The expected list is kept in
``tests/cases/equivalence_1_1/expected_points.txt``, and every point in it
lies in the fix:

.. list-table::
   :header-rows: 1

   * - Points
     - Change in the fix
   * - ``u_reg_bridge.core_ack:data``
     - the acknowledge now holds while the request is seen (``ack_hold``)
   * - ``u_reg_bridge.core_ack:clear``
     - no reset
   * - ``u_regs.access_read_data[0]:clear`` to ``[31]:clear`` (32 points)
     - no reset
   * - ``u_regs.u_gate_read_data.u_cell:input``
     - the read-data gate no longer opens in reset

The first witness differs at ``reg_rdata[2]`` in frame 29. In every diagnosis
that we ran, against either RTL, 54 points rest on 43 register bits of the RTL
that synthesis removes because nothing reads them (``u_gain.product[0]`` to
``[6]``, ``u_loops.phase_error[0]`` to ``[7]``, ``u_fft.slot_ctx[0]`` and
``[1]`` bits 7 to 16, ``u_out_buffer.packet_user[0]`` and ``[1]`` bits 3 and
4, ``u_realigner.ctx[7]`` to ``[10]``). These bits have no partner in the
netlist, so the checker does not compare those 54 points in full after a
difference, and it does not say which points they are. The target holds their
count and the 43 bits to the expected list. A change that shows only at one of
those 54 points could go unnamed. eq-6 rewired a register that reads
``u_gain.product``, and that change was named.

Sign-off's ``rtl`` check pairs registers by name, and the points that its
solver does not decide rest on random cycles. In run release-3 (release 1.1)
it noted that 397 of its 15,219 compare points rest on 20,000 random cycles,
and in signoff-7 (release 1.2) 398, all of them registers' next states (3,694
of 4,092 proved), with no difference in 64 random runs of 20,000 cycles.
They are bits of 24 registers: the products of the Gold generator, the first
butterfly, the gain, the loops and the rotator, the realigner's sums,
quotients and intermediate values, and one bit of the NCO's accumulator. We
matched their names against the checker's reports of eq-1, eq-2 and eq-3:

- No proof settles any of the 397 as a point of its own. The proofs that
  pass (eq-1, eq-2) compare no register, and their reports name none. They
  settle in full every output, SRAM pin and clock gate pin that these
  registers feed, so a difference in them that reaches a port would have
  been found, but a difference that stays inside the registers would not.
- Each of the 397 bits is a register bit of the reference. None is among
  the 43 bits without a partner, nor among the 31 bits of the RTL and the 95
  spare flops that nothing reads, in the diagnoses of eq-2's self-test and
  eq-3.
- A proof with the registers paired, which would name them, gives no answer
  on this design (eq-4), because of the 43 bits without a partner.
- The checker's search guided by the synthesis stages left 1,069 register
  points undecided in eq-2, the first of them
  ``u_fft.gen_butterfly[0].gen_used.u_butterfly.product_im_im[10]`` to
  ``[17]``, which are among the 397. The proof of eq-2 was completed by the
  rest of the search. In eq-1 the checker reports that the guided search
  served the whole proof.
- The 8 points that the ``rtl`` check finds only in the RTL
  (``u_loops.phase_error[0]`` to ``[7]``) are among the 43 bits without a
  partner.

No script was written for this matching, because the checker's report of a
pass lists no register. The figures above were taken by hand from the
reports of the runs named.

On the patched database of the final make flow, ``make signoff`` ran both
targets in signoff-7 (commit 3ab4600): the release proof found the patched
netlist equal to the fixed RTL, its self-test found the held-open gate, and
the proof against release 1.1 named exactly the 35 listed points, its
self-test the extra one. Sign-off's own ``equiv`` check proved the patched
netlist equal to the synthesized netlist of the fixed RTL there, every
register, output, clock, reset and SRAM input, with no point left to random
cycles. Not run: eq-4 with the 43 bits removed from the reference, which the
reference writer does not offer.

The checker's diagnosis, which names the points after a difference, decides
the points that the search left open within about 3 s of wall time, and no
setting of the job changes that. In release-4b other work on the machine
took those seconds, and the proof against release 1.1 failed with 15,342
points undecided. The target now runs that job at real-time priority where
the machine allows it, and runs a job whose diagnosis did not finish again,
up to three runs. Each run must still name exactly the listed points and
leave none undecided (eq11-1 to eq11-14, Proof against release 1.1 under
load).

In signoff-8, signoff-9 and release-5 (release 1.3) the same two targets ran on the
re-implemented netlist. The release proof found it equal to the RTL with the
gates as enables, and the proof against release 1.1's RTL named exactly the
same 35 points, although every register of the netlist is new. Sign-off's
``equiv`` check proved the final netlist equal to the synthesized one, and
its ``rtl`` check left 405 of 15,219 points to random cycles (398 in 1.2),
which were not matched by hand as above. The verdict of the proof against
1.1 depends much less on the machine's load than in release-4b, but it
still can (:doc:`../runs/equivalence_1_1_verdict`).

Release 1.4 adds clock gates alone, so the proof of its change is the final
netlist against release 1.3's RTL with the gates standing for enables
(``make equivalence-1-3`` at a5e95c4). The reference is the RTL of the start
that ``make start`` rebuilt from 6012759 in that commit, with that build's
synthesis stages as hints.
The job finds the two equal, registers free, ``scan_en`` held at 0 and the
twelve SRAMs compared at their pins, so every output and every SRAM input
behaves as in 1.3 on every cycle. Its self-test holds the hop controller's
new write-data gate open in a copy of the netlist, which then reloads the
state memories' data inputs between accesses, and the checker finds that
copy different. The synthesized netlist of the new RTL was also found equal
to 1.3's RTL before any layout. The release proof finds the final netlist
equal to the present RTL, and sign-off's ``rtl`` check leaves 400 of 15,219
points to random cycles.

Release 1.5 keeps 1.4's RTL and is laid out afresh in 1.4's slot, so
``make equivalence-1-4`` proves its final netlist against release 1.4's RTL
in the same way. The reference is the RTL of the start that ``make start``
now rebuilds from a5e95c4, with that build's synthesis stages as hints, and
the self-test holds the same write-data gate open.

The proof against release 1.1's RTL is retired with this release and no
longer runs in ``make signoff``. It pairs registers one to one and compares
each register's data input. Behind a new gate a register takes another data
input while the gate is closed (the write data of the input buffers takes
the sample before, not its own value), so the job names 124 points against
its list of 35 (signoff-10). 58 of them are data inputs of registers behind
the new gates, the 17 gates stand unpaired, and the read-data fix now shows
at the 32 data inputs of ``u_regs.access_read_data`` instead of its gate's
input. The list is not widened to pass, and the target stays so that the
points can be shown.

Clock gates
-----------

Release 1.1 has 63 clock gate cells (``sg13g2_slgcp_1``), the four unit
gates and 59 fine gates, of which 42 hang directly on ``clk`` or ``reg_clk``
and 17 behind a unit gate. Each fine gate's enable is exactly the load
condition of its registers in 1.0. Every gate takes ``scan_en`` as its test
enable and is held open while its reset is asserted. A gate can fail in
three ways: it closes when its registers should load, it opens when they
should hold, or it does not pass the shift clock. The checks below divide
these among them.

Release 1.4 has 80, with 17 new fine gates: nine on ``clk`` (the hop
controller's two, the input buffers' three and the output gates of the
state memories and input buffers) and eight behind a unit gate (the output
gates of the FFT banks, the estimate memories and the output buffers). The
twelve SRAM output gates and the hop controller's write-data gate, like the
register bridge's read-data gate of 1.2, stay closed in reset, because
their registers have none. In signoff-11 the gate activity check found no
gate rising with every term low in any of the twelve bench runs, and the
scan shift simulation shifted every chain through all 80 gates.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows for the gates
     - What it leaves out
   * - Bench on the RTL and mutants (sign-off ``bench`` and ``mutants``)
     - A gate that closes when its registers should load gives wrong data at
       the ports. Mutants of gate enables are caught.
     - A gate open more often than its enable changes no port that the
       bench watches, where its registers keep their own load condition
       (mutants 93 and 95 of the first draw). The held reads of
       ``registers`` show 105 of the second.
   * - Gate activity (``make gate-activity``)
     - Every run on the RTL in the simulator, with a checker on each of the
       63 gates. A gate whose output rises after a low phase with its
       enable, reset and ``scan_en`` low fails, so a gate held open by its
       own logic is caught whatever its registers do. The self-test holds
       every gate open.
     - A gate held open through its enable input, and the netlists. The
       mutant draws do not run it.
   * - Equivalence of the final netlist to the RTL (``make
       equivalence-release``)
     - Each gate may stand for the enable of its flops. A gate closed
       when its flops should load is a difference, and so is a gate open
       when they should hold wherever they have no load condition of their
       own. The self-test holds one fine gate open.
     - The edge at which a reset ends is left out, and sign-off's removal
       check times it instead. Behind a gate whose registers keep their own
       load condition, a gate held open is equal.
   * - Scan shift (``make scan-shift``)
     - Every chain shifts with ``scan_en`` high, and every flop behind each
       of the 63 gates is on a chain (the 95 spare flops aside), so each
       gate's test enable is seen to pass the shift clock. The self-test
       ties the test enable of ``u_demapper.u_gate_context`` low, and its
       three chains fail.
     - Capture with ``scan_en`` low is not simulated. The tied copy fails on
       unknown flops, because the gate's enable is unknown in a shift from
       an unknown state, rather than on a wrong bit.
   * - Random starts (``make random-start``)
     - The final netlist runs ``workload``, ``registers``, ``core_reset``,
       ``reg_reset``, ``hops`` and ``test_mode`` from three random starts in
       two forms. In four states every flop and gate latch starts at a
       random level drawn from the seed. In the other form the flop cells
       alone run in two states from a random start, so the 63 gate latches
       start at X.
     - The bench's ``clk`` starts low, so each latch is transparent from the
       start and takes its input before the first rising edge, in either
       form. A latch still unknown at a rising edge would leave the flops
       behind it unknown, which is the all-X start of the reset run. In the
       two-state form a flop ignores an unknown clock edge.
   * - Reset run (``make reset-sim``)
     - The run starts from all X. A probe beside the bench in run gates-2
       found every latch X until ``rst_n`` is asserted at 1 ns and known by
       3.9 ns, before the first rising ``clk`` edge at 4.07 ns, because the
       gate is open in reset. No control output is unknown after the reset.
     - Only ``registers`` and ``size128``.
   * - Sign-off ``slack``
     - Clock gating setup and hold at every gate, in both modes at every
       corner.
     -
   * - Enable duty (``make enable-duty``)
     - How often each enable is high, for the power figures.
     - It counts the enable, not the gate's output, so a gate held open is
       not seen there either.

Sign-off scripts
----------------

``make signoff`` runs the sign-off command on the final layout and then the
project's own scripts below, each after its self-test on inputs made to
fail. Every script runs even where the command or another script fails, and
each ends in a PASS or FAIL line. The proof of the final netlist against the
present RTL (``make equivalence-release``) runs beside the command.

The clock report and the hold cell count read sign-off's own extractions of
the final layout. Each fails where its extraction is missing or older than
the final DEF, because a sign-off folder left from an earlier layout holds
nets that no longer exist. Outside ``make signoff``, ``CLOCK_SPEF`` and
``HOLD_SPEF`` may name other parasitics, such as the flow's own, which are
held to the same rule.

.. list-table::
   :header-rows: 1

   * - Script (``make`` target)
     - What it judges
     - Its self-test must see
   * - ``gate-activity``
     - No clock gate opens with its enable, reset and ``scan_en`` low, in
       every bench run on the RTL
     - Every gate held open flagged
   * - ``scan-shift``
     - Every chain shifts with ``scan_en`` high, and every flop behind a
       gate is on a chain
     - A gate whose test enable is tied low fail
   * - ``reset-sim``
     - No control output unknown after reset, on the RTL and on the final
       netlist
     - A netlist with ``hop_ready`` undriven fail
   * - ``random-start``
     - The final netlist from three random starts, in four states and with
       the gate latches unknown
     - The stored-symbol counter without its reset fail
   * - ``clock-report``
     - Insertion delay, skew, trunk slew and SRAM clock leads at the slow
       corner on sign-off's slow extraction
     - A balanced clock pass on its own extraction, and fail where that
       extraction is older than its DEF or missing. A detour of twelve
       buffers and a slow branch fail.
   * - ``hold-cells``
     - Hold cells by class at the fast corner on sign-off's fast
       extraction, no more in total than the bar below
     - A table over the bar and one without its Total line fail, and one at
       the bar pass
   * - ``trunk-check``
     - The clock trunk from the pin to its first branch at twice the
       minimum width and spacing
     - A narrow, a tapered, a crowded trunk and one without its rule fail
   * - ``current-density``
     - Supply current density at 1.25 times peak power against the
       specification's derated limit
     - A strap and a rail over the limit, unbalanced taps and a missing or
       unparsed table fail
   * - ``ir-sources``
     - Sign-off's IR run takes its sources at the five taps of each rail
     - Four faulty configurations or runs fail, among them a moved tap and
       a rail with four taps
   * - ``sram-rates``
     - Each SRAM port busy in sign-off's power run as the peak window needs
     - An idle port, an unreadable line, a missing pin or report and a
       stale power run fail
   * - ``final-floorplan``
     - The outline, utilization, floorplan and scan targets on the final
       DEF
     - Faults written into a copy of the DEF fail, among them release 1.6's
       die, a row past the core and a macro turned
   * - ``spare-clock-trial``
     - Two spare flops moved onto a leaf net of ``clk`` by metal alone, with
       every clock pin of the rerouted nets at 0.2 ns or less at the slow
       corner and no router marker
     - A target register that does not exist fail
   * - ``route-margin``
     - The global route with no edge over, and at most two gcell edges over
       with one track less on every layer
     - A missing database, a report with a cut line and two edges against
       a bar of one fail

The hold cell bar of 1,082 is release 1.3's count (release-5) and applies
from release 1.5. Release 1.4 holds 1,528 (signoff-11), so its layout fails
the bar, and release 1.5 holds 868 (signoff-12). The proof against release 1.3's RTL
(``make equivalence-1-3``) was a target of release 1.4, and the one against
release 1.4's RTL (``make equivalence-1-4``) of release 1.5. Release 1.6
replaces it with the proof against 1.5's RTL, which must name exactly the
points of the command error flag (:doc:`../runs/equivalence_1_5`). Release
1.7 has 1.6's RTL, so the release proof against the present RTL is its
proof against the previous release's RTL, and the proof against 1.5's RTL
left ``make signoff``: on the compact netlist its job ended without a
verdict in all five runs.

The final netlist runs the whole bench in sign-off's ``gatesim`` check from
three random starts and from all ones, and in ``reset-sim`` and
``random-start`` (``registers``, ``size128``, ``core_reset``, ``reg_reset``,
``hops`` and ``test_mode`` from three random starts each). ``scan-shift``
shifts all eight chains through all 80 clock gates. This holds for the
patched netlist of 1.6 and for 1.7's and 1.8's. The testbench and its
vectors are the project's own again from release 1.8, which appends the
phases above to ``registers`` and ``dwells`` and leaves every earlier event
and expected beat as it was. ``tb/pending`` lists nothing, since every bench
item passes.

Not covered
-----------

- The saturation branches of the butterfly, gain, loops, realigner and
  rotator are reached by no run.
- A sample accepted on the same edge as a hop, and a shortened symbol landing
  in input buffer 1, are not stimulated.
- With ``test_mode`` high, the release of ``reg_rst_n`` is checked only by
  the accesses that complete after it, not by how soon the port answers.
- A clock gate held open through its enable input is seen by no check other
  than power. The gate activity check runs on the RTL in the simulator only,
  so the mutant draws count no mutant that it alone catches.
- Each offset of a reset sweep is run at one phase of ``reg_clk`` against
  ``clk``. The synchronizers of the RTL take exactly two edges, so the extra
  edge that the specification allows in silicon is not simulated, nor is a
  reset within the clock insertion delay of an answering edge (design review
  H2, H3).
- The access timed against E0 of a malformed command assumes the RTL's
  synchronizer of exactly two edges. A netlist or silicon whose synchronizer
  takes one edge more may put that access on either side of E0, which the
  specification allows, and the ``registers`` run would then fail.
- In scan test a cut read is checked for one rise of ``reg_ack`` and for the
  answer or zero, not for which of the two it gets.
- The gate-level runs of release 1.2 (sign-off's ``gatesim`` and the
  project's netlist runs) were not repeated with the tests added for that
  release. Those of releases 1.6 to 1.8 run every test of the bench.
- Writes of FREQ during settling are not timed against a sample, and the
  AGC sweep times the write against one sample of one dwell. The hop
  commands around a stop and the AGC sweep count edges with the
  synchronizer of exactly two edges, as the malformed command phases do.
- The state input check runs on the RTL in the simulator only, with a
  reset at one phase of each window, and sign-off's mutant draws do not
  count it.
