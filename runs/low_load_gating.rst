Low-load power of release 1.3, by register
==========================================

Release 1.4 must bring the 1.92 MS/s run (the bench's ``size128`` test) from
6.94 mW to at most 5.0 mW in release 1.3's slot. Before any RTL change we
split release 1.3's low-load power by unit and by register, with the share of
edges on which each register takes a new value, to find what is clocked for
nothing.

Run regduty-1 is ``make register-duty`` at commit 3ce8dd1, whose RTL is that
of release 1.3 (6012759), with the instance table of lowload-4 (sign-off's
power run on the ``lowload`` window on the layout of signoff-9). The script
simulates the ``size128`` run on the RTL with every register in the dump,
counts over the power window (95.947 to 168,196 ns, 20,656 ``clk`` edges) the
edges at which any bit of a register changes, and adds the power of its flops
from the instance table. The flop power includes the clock pin's internal
power, which is most of it. The clock tree is not in it.

Where the power goes
--------------------

.. list-table:: Release 1.3 at 1.92 MS/s by unit, typical corner (lowload-4, mW)
   :header-rows: 1

   * - Unit
     - Flops
     - Clock network, shared by clock pins
     - Combinational
     - SRAMs (estimate)
     - Total
   * - ``u_hop_ctrl``
     - 1.497
     - 1.059
     - 0.000
     - 0.066
     - 2.621
   * - ``u_in_buffer``
     - 0.567
     - 0.567
     - 0.000
     - 0.197
     - 1.331
   * - ``u_fft``
     - 0.547
     - 0.327
     - 0.000
     - 0.111
     - 0.985
   * - the 13 other units and synchronizers
     - 0.550
     - 1.093
     - 0.000
     - 0.004
     - 1.647
   * - no unit (logic, repair buffers, spare flops)
     - 0.007
     - 0.041
     - 0.307
     - 0
     - 0.354
   * - Total
     - 3.167
     - 3.086
     - 0.307
     - 0.378
     - 6.939

Of the clock network, 2.275 mW is the tree of ``clock_tap_group_0``, the tap
of every register that no unit gate covers. Its 425 buffers include 114 leaf
buffers (1.42 mW), which drive the 477 flops that see every edge and the 40
fine gates on ``clk``. Every flop that sees every edge costs about 5.3 uW in
its own clock pin at this corner, against 0.4 to 0.6 uW behind the FFT gate.

.. list-table:: Registers of release 1.3 by low-load flop power (regduty-1)
   :header-rows: 1

   * - Register
     - Bits
     - Clock
     - Loads in 20,656 edges
     - Load duty
     - Flops (mW)
   * - ``u_hop_ctrl.u_state0.dout``, ``u_state1.dout``
     - 128
     - ``clk``
     - 1 each
     - 0.0000
     - 0.675
   * - ``u_hop_ctrl.write_data0``, ``write_data1``
     - 128
     - ``clk``
     - 4 each
     - 0.0002
     - 0.674
   * - ``u_in_buffer.write_data``
     - 32
     - ``clk``
     - 275
     - 0.013
     - 0.141
   * - ``u_in_buffer.u_inbuf0.dout``, ``u_inbuf1.dout``
     - 48
     - ``clk``
     - 131 each
     - 0.006
     - 0.229
   * - ``u_fft.u_banks.write_data``
     - 128
     - FFT unit gate (open 7.3%)
     - 1,154
     - 0.056
     - 0.074
   * - ``u_fft.pipe``
     - 105
     - FFT unit gate
     - 909
     - 0.044
     - 0.046
   * - ``u_in_buffer.address0``, ``address1``
     - 18
     - ``clk``
     - 268, 267
     - 0.013
     - 0.081
   * - ``u_hop_ctrl.memory_address``, ``mask_low``, ``mask_high``
     - 8
     - ``clk``
     - 3
     - 0.0001
     - 0.042
   * - ``u_sample_in.spacing``
     - 5
     - ``clk``
     - 4,656
     - 0.225
     - 0.028
   * - 37 other registers behind the FFT unit gate (butterfly, operands,
       twiddle, addresses, bank outputs)
     - 657
     - FFT unit gate
     - 1 to 1,156
     - up to 0.056
     - 0.352
   * - 96 registers of one to five bits on ``clk`` (steps, enables, valid
       flags, reset synchronizers)
     - 114
     - ``clk``
     - 0 to 582
     - up to 0.028
     - 0.589
   * - every other register (behind fine gates, on ``reg_clk``, spare flops)
     - 2,801
     -
     -
     -
     - 0.236
   * - Total
     - 4,172
     -
     -
     -
     - 3.167

The four 64-bit registers around the state memories draw 1.35 mW, 43% of all
flop power, and load once or four times in the whole run. They and the input
buffers' memory registers had been left on ``clk`` with their SRAMs in
release 1.1.

Groups taken and left
---------------------

Taken, each behind a gate whose enable is its own load condition:

- The state memories' write data (``u_hop_ctrl.write_data0`` and ``1``) and
  their address and mask registers. They load at the hop's write-back and
  read steps and at a register access.
- Every SRAM wrapper's output register, on the wrapper's ``read_pending``. The
  state memories' and input buffers' outputs load only after a read. The
  wrapper is shared by every memory of its type, so the output buffers, FFT
  banks and estimate memories get the gate too. Those sit behind unit gates
  already and gain little at low load, but the FFT banks' outputs load on
  under a third of the peak window's edges.
- The input buffers' write data and their two address registers, which load
  at a sample write or a realigner read.

Left as they are:

- The FFT datapath. It sits behind the FFT unit gate, which is open 7.3% of
  the edges, and its registers load on 2.3% to 5.6% of them, so most of the
  open edges are used.
- ``u_sample_in.spacing``, which counts the cycles between samples and loads
  on 23% of the edges.
- The control registers of one to four bits. A gate's own clock pin sees
  every edge and costs about as much as two or three flops, and most of these
  registers clear or step on the edge after each event, so a gate would save
  a few microwatts each.
- The reset synchronizers, which must see every edge.

The registers taken draw 1.84 mW in their flops. Behind gates they would
draw little, and we expect the 362 flops that leave the ungated tap to take
about three quarters of its leaf buffers with them.

After the change
----------------

The plan went into the specification ("Clock gates") and was reviewed before
the RTL (:doc:`../doc/design_review`, release 1.4). Commit cddb89b adds the
17 gates. Its synthesized netlist has 80 gates and 1,313 fewer cells than
release 1.3's, since the enable multiplexers of the gated registers go, and
the checker finds it equal to release 1.3's RTL with the gates as enables.

- gates-1 laid the new RTL out with release 1.3's flow in a scratch build.
  Global routing left no overflow, and the 1.92 MS/s run drew 4.04 mW.
- signoff-10 was ``make signoff`` on that RTL with 1.3's flow. 31 checks
  passed. ``rebuilt`` failed on the views of 1.3 and ``record`` on 1.3's
  figures, as expected, and the proof against release 1.1's RTL named 124
  points against its 35, which retired it (:doc:`../doc/verification`). The
  low-load goal passed.
- The flow changes of :doc:`flow_modes` followed. lowload-5 is the low-load
  run of ``make signoff`` on the layout of signoff-11 (commit 753b0be).

.. list-table:: 1.92 MS/s run, typical corner (mW)
   :header-rows: 1

   * - Group
     - Release 1.3 (lowload-4)
     - Release 1.4 (lowload-5)
   * - Clock network
     - 3.086
     - 2.284
   * - Sequential cells
     - 3.167
     - 1.288
   * - Combinational cells
     - 0.307
     - 0.310
   * - SRAMs (estimate)
     - 0.378
     - 0.379
   * - Total
     - 6.939
     - 4.261

::

   PASS  power        4 of 4 items passed
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=4.2607

The 362 flops behind the new gates drew 1.842 mW in lowload-4 and draw
0.010 mW in lowload-5. The tree of the group tap falls from 2.275 to
1.319 mW. It still reaches 119 flops that see every edge and 49 gates, all
over the die, so its upper levels switch on every edge. The unit gates'
taps carry 11 pads (0.22 mW), four of them added by the global-route
stage to meet the group tap. gates-1 read 0.22 mW less than lowload-5. It
had neither those four pads nor the kept reset trees, and the difference
was not split between them.

The goal was first seen to fail on release 1.3's layout. ``signoff run
signoff/tobago_dfe.toml -D power_window=lowload --only power,goals`` read
6.9408 mW there against at most 5 and ended in SIGNOFF FAIL on ``goals``,
where the two other goals also lacked their figures. ``make power-lowload``
therefore runs the bench and placement checks too, which give them.
