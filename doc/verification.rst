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
       ``burst_to_ns`` for power), FFT issue cycles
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
       running and stopped, the live-valid flag, overrun at 15 and 16 cycles
     -
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, a register write cut at eight delays,
       an access on every port in the first cycle after the reset
     - S5
   * - ``reg_reset``
     - ``reg_rst_n`` alone in mid-traffic and mid-access, data path undisturbed
     - S5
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
       of each CRS position
     - R4, S1
   * - ``drift``
     - lengthened and shortened symbols from the timing rate
     - S3
   * - ``test_mode``
     - ``test_mode`` high and ``scan_en`` low: ports in reset without a clock
       edge once either pin falls, ``s_axis_tready`` high after the first
       ``clk`` edge of a release, register accesses before and after each
       reset, ``reg_rst_n`` asserted while ``reg_ack`` is high
     -

The RTL carries assertions for the 5-cycle hop latency, the one-cycle phase
update and the FFT's bank hazards. Every run passes in Verilator, also from
random and all-ones starting states, and in the four-state simulator.

Mutants and coverage
--------------------

Figures for release 1.1 are from run bench-13, ``signoff run --only
lock,design,bench,mutants`` on commit 6cd2330, the RTL with the 59 fine clock
gates, once with the default draw and once with ``--seed 2``, and
``--only lock,design,bench,coverage`` on the same commit. Run bench-14
repeated both draws on the RTL of release 1.0 (9c25473).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (bench-14)
     - Release 1.1 (bench-13)
     - Bar
   * - Mutants over all modules
     - 29 of 30 caught (3 more proved equivalent)
     - 29 of 30 caught (1 more proved equivalent)
     - 26 of 30
   * - Mutants in control logic
     - 17 of 20 caught (1 more proved equivalent)
     - 17 of 20 caught (1 more proved equivalent)
     - 14 of 20
   * - Second draw, all modules
     - 27 of 30 caught (2 more proved equivalent)
     - 27 of 30 caught (1 more proved equivalent, 1 set aside)
     - 26 of 30
   * - Second draw, control logic
     - 17 of 20 caught
     - 15 of 20 caught (1 set aside)
     - 14 of 20
   * - Line coverage
     - 98.6% (bench-12)
     - 98.6% (1,874 of 1,900 lines)
     - 90%
   * - Branch coverage
     - 98.2% (bench-12)
     - 98.3% (987 of 1,004 branches)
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
caught by ``drift``. That draw catches two fewer mutants in control logic
than 1.0 did, and two of its new survivors (107 and 108) need tests that
the bench does not have.

Before bench-12 the bypass input of the register bridge's core reset
synchronizer, inverted, survived. Scan test holds ``test_mode`` high, which is
a legal mode, and the ``test_mode`` run now catches that mutant because no
register access completes with both resets released.

Survivors
---------

Every survivor of bench-13 is listed with the test that it needs. The bench
is locked for release 1.1, so these tests are left for the next change of
the bench. A survivor marked as needing no port test changes no port under
any stimulus that the specification allows.

.. list-table::
   :header-rows: 1

   * - Draw and number
     - Mutant
     - In 1.0
     - Test it needs
   * - first, 19
     - ``read_pending`` of FFT bank 2 stuck at 1, so its output register
       loads in every cycle
     - 19
     - No port test. The SRAM holds its read port between reads, so the
       register reloads the same word and only power changes. A count of the
       register's loads against the bank's reads, in the simulator as the
       enable duty script counts gate edges, would show it.
   * - first, 90
     - ``u_reg_bridge.access`` without reset
     - 90
     - No port test. Its input is 0 while the core side is in reset, and the
       synchronized reset lasts at least two ``clk`` edges, so it differs only
       while every reader is itself in reset.
   * - first, 95
     - ``u_realigner.u_clock_gate`` held open (its ``~rst_n`` term always
       1)
     - 93
     - No port test. The realigner's registers load through their own
       enables or the fine gate ``u_realigner.u_gate_context``, so only
       power changes. A gate activity check, failing when a gate's output
       rises after a low phase in which its enable, its reset and ``scan_en``
       were all low, would catch it and every other gate held open.
   * - first, 97
     - ``u_rotator.rotated_valid`` without reset
     - 96
     - No port test, for the reason given for 90 (its input
       ``product_valid`` has a reset).
   * - second, 13
     - stage 1 of ``u_reg_bridge.u_busy_sync`` stuck at 1
     - 12
     - No port test. The core finishes an access within about 8 core cycles
       of a port reset, while the port cannot raise a new request for 80 ns.
   * - second, 25
     - as first, 19
     - 25
     - as first, 19
   * - second, 26
     - ``u_demapper.delta_im`` without reset
     - 27, proved equivalent
     - No port test. It loads on every edge of the demapper's unit gate,
       which is open in reset, from ``raw_im``, which has a reset. The proof
       that settled it on 1.0 did not finish on 1.1.
   * - second, 98
     - ``u_fft.issue_valid`` without reset
     - 98
     - No port test, for the reason given for 90.
   * - second, 105
     - ``u_reg_bridge.u_gate_read_data`` held open
     - not drawn
     - A read that holds ``reg_req`` for five ``reg_clk`` cycles after
       ``reg_ack`` rises and checks ``reg_rdata`` in each. With the gate
       open, ``reg_rdata`` loads 0 about four ``reg_clk`` edges after the
       acknowledge, once ``ack_seen`` has fallen, while ``reg_ack`` is still
       high, where the interface notes hold the data valid. The bench's CPU
       samples on the first edge and drops the request at once, so it never
       sees the change. The gate activity check of 95 would catch it too.
   * - second, 107
     - the load of ``u_hop_ctrl.access_write`` taken on the inverted
       condition of ``st_req & access_refused``
     - not drawn
     - A state memory write refused while ``STATUS.busy`` is set, then, with
       the engine stopped, a read of an entry that holds nonzero data. The
       mutant answers that read with zero. It belongs in the ``registers``
       run.
   * - second, 108
     - the enable of ``u_fft.u_gate_cycles`` never high
       (``transform_start`` stuck at 1 in ``!transform_start``)
     - not drawn
     - ``FFT_CYCLES`` then stays 0. The bench reads it only for the figure
       and checks no value. The ``workload`` run should fail when a read of
       ``FFT_CYCLES`` after a transform differs from the reference model's
       count.
   * - second, 110
     - ``hop_busy`` equal to ``run``
     - 106
     - No port test. The two differ only within 5 cycles of a hop during
       which run is cleared, and a register access reaches the core at least
       15 cycles after the CTRL write.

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
     - the acknowledge now holds in ``CORE_WAIT_LOW`` while the request is
       seen (``ack_hold``)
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
it noted that 397 of its 15,219 compare points rest on 20,000 random cycles.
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

The following were not run: any proof on the patched database of the final
make flow, the whole sign-off of release 1.2, and eq-4 with the 43 bits
removed from the reference, which the reference writer does not offer.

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

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows for the gates
     - What it leaves out
   * - Bench on the RTL and mutants (sign-off ``bench`` and ``mutants``)
     - A gate that closes when its registers should load gives wrong data at
       the ports. Mutants of gate enables are caught.
     - A gate open more often than its enable changes no port that the
       bench watches (mutants 93 and 95 of the first draw, 105 of the
       second, which a longer read would show).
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

Not covered
-----------

- The saturation branches of the butterfly, gain, loops, realigner and
  rotator are reached by no run.
- A sample accepted on the same edge as a hop, and a shortened symbol landing
  in input buffer 1, are not stimulated.
- With ``test_mode`` high, the release of ``reg_rst_n`` is checked only by
  the accesses that complete after it, not by how soon the port answers.
- A clock gate that opens more often than its enable is seen by no check
  other than power (mutants 93 and 95 of the first draw, 105 of the
  second).
- No run checks the value of ``FFT_CYCLES`` (mutant 108), or a state memory
  read that follows a refused write (mutant 107).
- A core reset asserted between ``core_ack`` and the port side's capture of
  ``reg_rdata`` is not stimulated. It clears the answered read data while
  the port samples it (design review G6).
- A read that holds ``reg_req`` for several ``reg_clk`` cycles after
  ``reg_ack`` is not run (design review G1).
