Power of release 1.0 at 1.92 MS/s
=================================

Release 1.1 reports the block's power at low load beside its peak power,
before and after the fine clock gates. Low load is the testbench's
``size128`` run: one dwell of 128-point symbols at 1.92 MS/s, 291 samples,
one hop and 11 register accesses. Run lowload-1 gives sign-off's own power
figures for that run on the layout of release-1 (commit 9c25473).

Method
------

The power check's workload and window sit in ``signoff/power/``, one file for
each load, and the configuration's ``power_window`` variable picks the one it
includes. The default is ``peak``, the workload's busiest window, as before.
With ``lowload`` the check runs ``test=size128`` and counts its activity from
the release of ``rst_n`` at 95.947 ns to the end of the run at
168,196.184 ns, which is the window of the low-load duties in
:doc:`power_baseline`. The window start is a fixed time in that file, because
a variable on the command line is a string, the check takes a string as the
name of a FIGURE that the run prints, and ``size128`` prints none.

``make power-lowload`` runs the check on the current layout and then the
clock power script on its instance table::

   signoff run signoff/tobago_dfe.toml -D power_window=lowload --only power -j $(THREADS) --out build/signoff_lowload
   python3 scripts/clock_power.py --signoff-out build/signoff_lowload --def build/pnr/final.def --out build/clock_power_lowload

For release-1 we ran the same command from an export of commit 9c25473 with
the three configuration files of this change, and ``build/`` linked to a copy
of release-1's synthesis, layout and views. We checked the default in three
ways:

- The configuration before and after this change loads to the same
  settings, apart from the variable and the list of included files.
- ``--only power`` with no variable on release-1 gives 35.975 mW, and its
  ``power/instances.tsv`` equals that of release-1's sign-off byte for byte.
- ``make power-lowload`` in the current checkout, with ``build/`` pointing at
  release-1's final DEF, gives the same instance table as the run from the
  export.

The IR sources script reads the configuration's includes itself, so it now
expands ``[vars]`` in them, and a self-test case with an unset variable
fails.

Results
-------

::

   PASS  power        4 of 4 items passed, 177 s
           note: activity is counted from 95.947 to 168196 ns of the run's 168196
   figures: power_mw=14.146
   total: 14.15 mW on the run test=size128, mode func, corner typ_1p20V_25C

The workload passed on the final netlist (72 of 72 beats compared, no
error, 20,668 clk cycles) and every one of the 128,903 pins was annotated.

.. list-table:: Power of release-1 (mW), typical corner
   :header-rows: 1

   * - Group
     - Peak window (release-1)
     - 1.92 MS/s (lowload-1)
   * - SRAMs (estimate)
     - 9.144
     - 0.379
   * - Clock network
     - 7.826
     - 5.091
   * - Sequential cells
     - 15.692
     - 8.356
   * - Combinational cells
     - 3.313
     - 0.320
   * - Total
     - 35.975
     - 14.146
   * - Leakage, within the total
     - 0.009
     - 0.009
   * - Window (ns)
     - 15,413
     - 168,100
   * - Energy (nJ)
     - 554.5
     - 2,377.9

The low-load power is set by what release 1.0 can't stop. The two ungated
clock taps draw 4.370 mW at both loads, 86% of the clock network at
1.92 MS/s, while the four gated taps fall from 3.148 to 0.412 mW with
their gates open 1.4% to 7.3% of the cycles. The units that release 1.0 does
not gate (``u_hop_ctrl``, ``u_regs``, ``u_in_buffer``, ``u_loops``,
``u_nco``, ``u_reg_bridge`` and the smaller ones) draw 11.96 mW with their
share of the clock, and the four gated units 1.86 mW.

.. list-table:: Clock power of release-1 by tap (mW)
   :header-rows: 1

   * - Tap
     - Feeds
     - Duty at 1.92 MS/s
     - Peak window
     - 1.92 MS/s
   * - ``clock_tap_group_0``
     - ungated
     - 1
     - 2.186
     - 2.186
   * - ``clock_tap_group_1``
     - ungated
     - 1
     - 2.184
     - 2.184
   * - ``clock_tap_gate_4``
     - ``u_fft.u_clock_gate``
     - 0.073
     - 2.048
     - 0.216
   * - ``clock_tap_gate_3``
     - ``u_out_buffer.u_clock_gate``
     - 0.026
     - 0.498
     - 0.079
   * - ``clock_tap_gate_5``
     - ``u_demapper.u_clock_gate``
     - 0.014
     - 0.343
     - 0.061
   * - ``clock_tap_gate_2``
     - ``u_realigner.u_clock_gate``
     - 0.014
     - 0.258
     - 0.056
   * - trunk above the taps
     -
     -
     - 0.192
     - 0.192
   * - ``reg_clk`` tree
     -
     -
     - 0.117
     - 0.117
   * - Total
     -
     -
     - 7.826
     - 5.091

.. list-table:: Largest units of release-1 at 1.92 MS/s (mW), clock shared by pin count
   :header-rows: 1

   * - Unit
     - Sequential
     - Clock
     - SRAM (estimate)
     - Total
   * - ``u_hop_ctrl``
     - 1.873
     - 0.994
     - 0.066
     - 2.933
   * - ``u_regs``
     - 1.523
     - 0.743
     - 0
     - 2.266
   * - ``u_in_buffer``
     - 0.982
     - 0.828
     - 0.197
     - 2.008
   * - ``u_loops``
     - 1.105
     - 0.598
     - 0
     - 1.703
   * - ``u_fft``
     - 0.722
     - 0.389
     - 0.111
     - 1.223
   * - ``u_nco``
     - 0.525
     - 0.323
     - 0
     - 0.847
   * - ``u_reg_bridge``
     - 0.453
     - 0.233
     - 0
     - 0.686

Release 1.1 has not been run here. ``make power-lowload`` on its layout,
after ``make signoff``, gives the figures to set beside these.

Release 1.2
-----------

Run lowload-3 is ``make power-lowload THREADS=8`` on the patched layout of
release 1.2 in the working build at commit f43f30c, whose views equal
release-4's. It gives
6.840 mW in total, with the same split as lowload-2 (clock 3.000, sequential
3.156, combinational 0.305 and SRAMs 0.379 mW), so the patch changes the
low-load power by less than the table's last digit.

Release 1.3
-----------

Run lowload-4 is ``make power-lowload THREADS=4`` on the full layout of
release 1.3 in the build of signoff-9 (commit 1b85a8b). It gives 6.939 mW in
total: sequential 3.167, clock 3.086, combinational 0.307 and SRAMs
0.378 mW. That is 0.10 mW over lowload-3, most of it in the clock network,
whose tree is new.

Not covered
-----------

- The SRAM figures are the power run's, which weights each clock state of a
  memory by the product of its enables' duties (:doc:`sram_power`). They were
  not recounted for this run, because ``scripts/sram_rates.py`` holds the
  peak window's access counts only. They rest on the kit's abstract model and
  are estimates.
- IR drop and current density at low load were not run.
- Power is at the typical corner only, and glitches are not counted, as in
  sign-off's peak run.
- The window takes in the register set-up before the hop and the drain after
  the last symbol, so it is not the steady streaming power alone.
