RTL reopened for fine clock gates
=================================

The RTL frozen for release 1.0 (0c9b8b3, with the testbench run added in
9c25473) was reopened at commit 6c24c0f for clock gating and spare cells only.
The spare cells were then placed by a stage of the layout flow, so only the
clock gates changed the RTL.
The reason is the power of release-1: 35.98 mW over the peak window, of which
15.69 mW is sequential and 7.83 mW clock network. Sign-off's instance table
put 7.5 mW in the sequential cells of the units that 1.0 leaves ungated, and
synthesis's register record showed that nearly all of those registers load
through an enable, most of them once a sample (one cycle in 32 at
3.84 MS/s) or more rarely. The testbench and its vectors stayed locked, and
every bench run passes unchanged.

The RTL changes are in 6c24c0f to 2f99d47:

- every unit and the register bridge take ``scan_en`` (6c24c0f),
- 59 new gates, each a ``dfe_clock_gate`` named ``u_gate_<group>``, in the
  units of the front end, the register file and bridge, the FFT, realigner,
  demapper and output buffer (a0598e1 to 45f89c2),
- the registers without reset behind a fine gate keep their load condition,
  since the gate is open while the reset is asserted (2f99d47).

No other line of function changed. The SRAMs and their interface registers
stay on the clock they had, as the specification's clocking section asks.

How groups were chosen
----------------------

A group is the set of registers that load under one condition, and the gate's
enable is exactly that condition, so no load moves by a cycle. A group is
gated when it holds at least 4 bits and its enable is low in most cycles of
the peak window. In the typical Liberty the gate's clock pin takes about
0.0075 pJ an edge against 0.011 pJ for a scan flop's, so a gate pays once its
bits times the share of closed cycles clearly exceeds one. Inside the four
units that 1.0 gates, the new gates hang behind the unit gate, which stays as
the upper level. Registers that load in most cycles (the FFT datapath while it
runs, valid flags, counters of every cycle), groups under 4 bits and the SRAM
interface registers stay on their clock.

Duty of each gate (duty-2)
--------------------------

``make enable-duty`` on commit 2f99d47 (run duty-2) counts, for every gate,
the ``clk`` edges that the gate passes, over the 1,894 edges of the peak
window and the 20,656 of the 1.92 MS/s run (``size128``, whole run after
reset). Each enable is the load condition of 1.0's registers, so the duty is
also that of the 1.0 groups. Excerpt of ``build/enable_duty/enable_duty.txt``:

::

   gate                                unit              flops  SRAM clocks  peak duty  low duty  clock
   u_fft.u_clock_gate                  u_fft               890            8      0.853     0.073  clk
   u_fft.u_gate_issue                  u_fft                22            0      0.541     0.043  u_fft.u_clock_gate
   u_out_buffer.u_gate_output          u_out_buffer         73            0      0.095     0.003  u_out_buffer.u_clock_gate
   u_gain.u_gate_product               u_gain               18            0      0.063     0.028  clk
   u_rotator.u_gate_product            u_rotator            48            0      0.063     0.028  clk
   u_nco.u_gate_accumulator            u_nco                32            0      0.032     0.014  clk
   u_regs.u_gate_configuration         u_regs              178            0      0.000     0.000  clk
   behind gates: 3581 flops, 12 SRAM clock pins
   PASS enable duty: 63 gates

Every new gate but one is open in 10% of the window or less, and 49 of the 59
in under 4%. The exception is ``u_fft.u_gate_issue`` (22 bits), open in 541
of the 1,616 edges that the FFT's unit gate passes, which still saves a third
of those edges on 22 flops for one gate. The flops on ungated clocks fell from
1,586 to 496.

.. list-table:: Fine gates by unit (duty-2)
   :header-rows: 1

   * - Unit
     - New gates
     - Flops behind them
     - Peak-window duty
   * - ``u_hop_ctrl``
     - 3
     - 71
     - 0.001 or less
   * - ``u_nco``, ``u_rotator``, ``u_gain``, ``u_sample_in``
     - 10
     - 235
     - 0.001 to 0.063
   * - ``u_framing``, ``u_loops``
     - 16
     - 259
     - 0.001 to 0.032
   * - ``u_in_buffer``
     - 4
     - 90
     - 0.031 or less
   * - ``u_regs``, ``u_reg_bridge``
     - 8
     - 401
     - 0.001 or less
   * - ``u_realigner``, ``u_fft``
     - 4
     - 90
     - 0.001, and 0.541 for ``u_gate_issue``
   * - ``u_demapper``
     - 8
     - 215
     - 0.073 or less
   * - ``u_out_buffer``
     - 6
     - 240
     - 0.095 or less

Not gated
---------

- The state memories' interface registers in ``u_hop_ctrl`` (about 268 flops)
  and the input buffers' in ``u_in_buffer``, which share the SRAM's clock.
- The FFT datapath (about 550 flops), which loads on every edge of the unit
  gate. It works in about 1,032 of the 1,616 edges that the unit gate passes,
  so a gate on the pipeline's activity would save about 0.85 mW by the
  figure of 5 uW a flop. It would change what those registers hold while the
  pipeline is idle, which is outside this release's rule of one load
  condition a gate, and is left for a later release.
- ``u_sample_in.spacing`` (5 bits), which loads in about half the cycles at
  3.84 MS/s.
