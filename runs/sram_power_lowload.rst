SRAM power of the 1.92 MS/s run from counted accesses
=====================================================

Release 1.4 meets its low-load goal of 5.0 mW on sign-off's figure, 4.26 mW
in lowload-5. That figure takes the SRAMs from the same power run that
under-counts the accesses behind a clock gate (:doc:`sram_power`), and at
1.92 MS/s the FFT banks, the output buffers and the estimate memories all sit
behind unit gates that are open in under 8% of the cycles. We counted every
SRAM access of that run in simulation and gave the run's total on that basis.

Method
------

Run lowload-6 is ``make power-lowload THREADS=4`` at commit f1f873f, with
``build/pnr`` holding the final DEF and GDS of signoff-11, the layout of
lowload-5. Sign-off's power check on the ``size128`` window gives an instance
table equal to lowload-5's byte for byte. After the clock power script the
target runs ``make sram-rates-lowload``:

- ``scripts/sram_accesses.py`` runs the bench's ``size128`` test on the RTL
  in the simulator, with a probe bound into each of the kit's four macro
  models. At every rising edge of each port's own clock pin, from the release
  of ``rst_n`` at 95.947 ns to the end of the run at 168,196.184 ns, it
  records the state of ``MEN``, ``WEN`` and ``REN`` as they stood before the
  edge. A read is ``MEN`` and ``REN`` high with ``WEN`` low, and a write is
  ``MEN`` and ``WEN`` high.
- ``scripts/sram_rates.py --counts`` rebuilds each SRAM's figure from the
  Liberty and the activity as the power engine does, and fails where that no
  longer matches the run. It also fails unless the counts cover sign-off's
  window and, for each port, give the edges and the ``MEN`` high time of
  sign-off's activity to within one. It then replaces each clock pin's energy
  with the sum over its counted edges of the Liberty's energy for the state
  at that edge, idle edges included.

The RTL has not changed since cddb89b, so the simulated RTL is that of the
layout. Both scripts passed their self-tests (8 and 12 cases) first.

Counts
------

.. list-table:: SRAM accesses in the ``size128`` run (lowload-6)
   :header-rows: 1

   * - SRAM, port
     - Reads
     - Writes
     - Clock edges
   * - ``u_state0``, ``u_state1``, A
     - 1
     - 2
     - 20,656
   * - ``u_inbuf0``, A
     - 131
     - 138
     - 20,656
   * - ``u_inbuf1``, A
     - 131
     - 137
     - 20,656
   * - ``u_bank0`` to ``u_bank3``, A
     - 484
     - 0
     - 1,507
   * - ``u_bank0`` to ``u_bank3``, B
     - 0
     - 512
     - 1,507
   * - ``u_est0``, ``u_est1``, A
     - 12
     - 12
     - 299
   * - ``u_outbuf0``, ``u_outbuf1``, A
     - 72
     - 72
     - 532

No port had its memory enable high without a read or a write at an edge.

The counts agree with what the specification gives for this run, one hop and
two 128-point symbols (symbol 0 of slot 11, a CRS symbol, and symbol 1):

- State memories: the CPU loads the new entry with two 32-bit writes to each
  memory. The live-state valid flag is clear after reset, so the hop writes
  nothing back and reads the entry once.
- Input buffers: the buffers take the symbols in turn, Ncp + N samples each,
  so 138 words into ``u_inbuf0`` and 137 into ``u_inbuf1``. The 16 guard
  samples are not stored. The realigner reads N + 3 words of each.
- FFT banks: a 128-point transform issues for 448 cycles with one
  butterfly. Its two reads and two writes a cycle fall evenly on the four
  banks over a transform, so each bank sees 224 reads and 224 writes. Two symbols add 448 writes from
  the transforms and 64 from the load (128 samples a symbol) on port B, and
  448 reads and 36 from the demapper's unload (72 bins a symbol) on port A.
- Estimate memories: only symbol 0 carries pilots, 12 a port. Each pilot is
  read and written once, as at peak. Its symbol is the dwell's first, so the
  value read is not used.
- Output buffers: 36 beats of two words a symbol, each symbol in its own
  buffer, written and read out once. The bench compared all 72 beats.

Sign-off's activity comes from its own run of the final netlist, and it
agrees on every port. Its toggle rate of each clock pin gives one transition
more than twice the counted edges, and its ``MEN`` high time equals the
counted accesses exactly.

Power
-----

::

   PASS u_fft.u_banks.u_bank0 port A: reads 484, writes 0 on 1507 clock edges, 484 with the memory enable; the activity gives 1507.5 edges and the memory enable high for 484.0 cycles, and the power run weights 35.3 reads and 0.0 writes
   PASS u_fft.u_banks.u_bank0: sign-off 0.028 mW, internal 0.0273 mW and 0.0273 mW by hand, clock pins 0.0200 mW; with the clock pins' energy from the counted edges 0.189 mW
   SRAM accesses at the Liberty access energies: 0.913 mW, against the power run's 0.379 mW for the SRAMs
   SRAMs with the counted edges: 1.116 mW against sign-off's 0.379 mW
   total of test=size128: sign-off 4.261 mW, with the counted SRAM edges 4.998 mW
   With the counted SRAM accesses the block draws 4.998 mW, 0.002 mW under the 5.0 mW goal, which is judged on sign-off's 4.261 mW

.. list-table:: SRAM power at 1.92 MS/s, typical corner (lowload-6)
   :header-rows: 1

   * - SRAM
     - Power run weights (reads, writes)
     - Sign-off (mW)
     - Counted edges (mW)
   * - ``u_state0``, ``u_state1`` (each)
     - 2.9, 0.0
     - 0.033
     - 0.034
   * - ``u_inbuf0``, ``u_inbuf1`` (each)
     - 265.4 and 264.4, 0.0
     - 0.099
     - 0.104
   * - ``u_bank0`` to ``u_bank3`` (each)
     - 35.3, 37.4
     - 0.028
     - 0.189
   * - ``u_est0``, ``u_est1`` (each)
     - 0.0, 0.0
     - 0.001
     - 0.007
   * - ``u_outbuf0``, ``u_outbuf1`` (each)
     - 0.0, 0.0
     - 0.002 and 0.001
     - 0.035
   * - Twelve SRAMs
     -
     - 0.379
     - 1.116
   * - Block
     -
     - 4.261
     - 4.998

The four FFT banks make up 0.645 mW of the 0.737 mW difference. The FFT
gate passes 1,507 of the 20,656 edges, and the engine weights 35 of each
bank's 484 reads and 37 of its 512 writes. The output buffers add 0.067 mW
and the estimate memories 0.012 mW, where the engine finds almost no access.
The state memories and input buffers run on ``clk`` and come out nearly
right. The engine counts the input buffers' writes at the read energy,
which costs 0.005 mW on each.

Of the 1.116 mW, 0.913 mW is in the accesses and 0.162 mW in idle edges,
mostly those of the input buffers and state memories, which hold ``REN``
high between accesses (0.32 and 0.25 pJ an edge over about 20,400 edges).
The data, address and enable pins keep the engine's figure, 0.036 mW in all.

On this basis the 1.92 MS/s run draws 4.998 mW, 0.002 mW under the goal.
That margin is far smaller than the uncertainty of the SRAM model, so the
run sits at the goal on the counted basis, while sign-off's figure has
0.74 mW to spare. The goal stays on sign-off's figure and is unchanged.
``make power-lowload`` prints the counted total with every run, and says so
plainly when it is over the goal.

Not covered
-----------

- The counted figure is the project's own and is not a sign-off figure.
  ``power.macro_mw`` was not used.
- The access energies are the kit's abstract model at the typical corner,
  so every SRAM figure here is an estimate.
- The data, address and enable pins keep the engine's weighting. Their
  energies differ by about 3% between the ``MEN`` states, so the error is
  well under a microwatt.
- The counts are checked against sign-off's activity on edges and ``MEN``
  high time only, not on the states of ``WEN`` and ``REN`` at each edge.
- The RTL run prints the kit model's hold-check warnings, because the RTL has
  no delays. The bench passes, and the probe reads the pins directly.
- Glitch power, IR drop and current density at low load were not run. The
  peak window is still counted from the activity by the busy table.
