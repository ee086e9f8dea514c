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

Figures are from run bench-12, ``signoff run --only
lock,design,bench,mutants,coverage`` on commit 90ef4ba, which added the
``test_mode`` run. The second draw was last run on commit 4e67ff5 and was not
repeated.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - Mutants over all modules
     - 29 of 30 caught (3 more proved equivalent)
     - 26 of 30
   * - Mutants in control logic
     - 17 of 20 caught
     - 14 of 20
   * - Mutants, second draw (``--seed 2``, commit 4e67ff5)
     - 26 of 30 and 17 of 20
     - as above
   * - Line coverage
     - 98.6%
     - 90%
   * - Branch coverage
     - 98.2%
     - 90%

Before bench-12 the bypass input of the register bridge's core reset
synchronizer, inverted, survived. Scan test holds ``test_mode`` high, which is
a legal mode, and the ``test_mode`` run now catches that mutant because no
register access completes with both resets released.

The survivors below change no port under legal stimulus, so no test can
catch them:

- A flop without its reset (``u_reg_bridge.access``, ``u_rotator.rotated_valid``,
  ``u_fft.issue_valid``): the synchronized reset lasts at least two clock
  edges and each flop's input is 0 in reset, so it differs only while every
  reader is itself in reset.
- ``read_pending`` of an FFT bank stuck at 1, and the realigner's clock gate
  held open: the read port and the flops behind the gate hold their values,
  so only power changes.
- ``hop_cell`` without reset: it is read only after a hop has loaded it.
- Stage 1 of the bridge's busy synchronizer stuck at 1: the core finishes an
  access within about 8 core cycles of a port reset, while the port cannot
  raise a new request for 80 ns.
- ``hop_busy`` equal to ``run``: the two differ only within 5 cycles of a hop
  during which run is cleared, and a register access reaches the core at
  least 15 cycles after the CTRL write.
- The start branch of the Gold generator's ``x2``: at every start pulse the
  generator is idle and holds ``x2`` either way.

Planted faults
--------------

``tests/faults/no_symbol_step.patch`` removes the symbol phase step from the
NCO. Sign-off's ``faults`` check plants it and the ``offcentre`` run fails on
504 of its 540 beats.

Netlists
--------

Sign-off's gate-level runs (synthesized and final netlists, random and
all-ones starts), the scan shift simulation through all eight chains and the
four-state run of ``registers`` and ``size128`` on the final netlist pass on
run release-1 (``runs/release.rst``). The gate-level runs there include the
``test_mode`` run on both netlists.

Not covered
-----------

- The saturation branches of the butterfly, gain, loops, realigner and
  rotator are reached by no run.
- A sample accepted on the same edge as a hop, and a shortened symbol landing
  in input buffer 1, are not stimulated.
- With ``test_mode`` high, the release of ``reg_rst_n`` is checked only by
  the accesses that complete after it, not by how soon the port answers.
