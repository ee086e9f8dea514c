Runs
====

Each row is one run of the flow. Slack is in ns at the slow corner. A dash
marks a figure that the run did not reach. Synthesis times paths with ideal
clocks and wire loads by fan-out, before any repair, so its slack is only a
guide. Area is the standard-cell area, and the twelve SRAMs add 0.947 mm2 to
every run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - synth-b2
     - synthesis, 35,995 cells
     - -1.48
     - -145.4
     - -
     - -
     - -
     - 0.517
     - :doc:`synth_butterflies`
   * - synth-b1 (trial)
     - synthesis, 29,825 cells
     - -1.02
     - -71.3
     - -
     - -
     - -
     - 0.440
     - :doc:`synth_butterflies`
   * - place-b2
     - detailed placement, 40,918 cells
     - +0.45
     - 0.00
     - -0.66 (ideal clocks)
     - -
     - -
     - 0.613
     - :doc:`placement_first_netlist`
   * - place-b1
     - detailed placement, 29,894 cells
     - +0.46
     - 0.00
     - -
     - -
     - -
     - 0.531
     - :doc:`placement_one_butterfly`
   * - route-b1
     - GDS, 36,236 cells without fill
     - +0.77
     - 0.00
     - +0.08 (fast)
     - 2 edges over the adjusted capacity
     - 0
     - 0.557
     - :doc:`clock_tree_and_route`
   * - signoff-1
     - full sign-off, 29 checks pass
     - +0.78
     - 0.00
     - +0.026 (fast)
     - -
     - 0
     - 0.558
     - :doc:`signoff_first`
   * - signoff-2
     - full sign-off at freeze, SIGNOFF OPEN (goal only)
     - +0.78
     - 0.00
     - +0.026 (fast)
     - -
     - 0
     - 0.558
     - :doc:`signoff_first`
   * - signoff-3
     - full sign-off and project scripts, SIGNOFF OPEN (goal only)
     - +0.45
     - 0.00
     - +0.057
     - -
     - 0
     - 0.557
     - :doc:`signoff_scripts`
   * - power-1
     - power and IR on the layout of signoff-3, 35.54 mW and 0.21% over a window with every SRAM busy
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`power_window`
   * - views-1
     - hand-off views of the signoff-3 layout, models within 1 ps of flat timing
     - -
     - -
     - -
     - -
     - -
     - 0.557
     - :doc:`views`
   * - views-2
     - hand-off views of the signoff-4 layout (ba93938), models within 2 ps of flat timing
     - -
     - -
     - -
     - -
     - -
     - 0.566
     - :doc:`views`
   * - fp-4
     - detailed route, ``u_state1`` turned MX and 280 um east
     - +0.66
     - 0.00
     - +0.049 (fast)
     - 0 edges (fp-0 to fp-3: 1 to 6)
     - 0
     - -
     - :doc:`hop_channel`
   * - eco-2
     - ECO stage, 20 um pin bands, slack and electrical sign-off
     - +0.42
     - 0.00
     - +0.104 (fast)
     - -
     - 0 router markers
     - 0.563
     - :doc:`eco_stage`
   * - eco-3
     - ECO stage, whole pin bands judged, slack and electrical sign-off
     - +0.44
     - 0.00
     - +0.104 (fast)
     - -
     - 0 router markers
     - 0.563
     - :doc:`eco_stage`
   * - eco-4
     - ECO stage, pin bands judged in pieces, slack and electrical sign-off
     - +0.44
     - 0.00
     - +0.104 (fast)
     - -
     - 0 router markers
     - 0.563
     - :doc:`eco_stage`
   * - clock-1
     - final DEF, taps by location
     - +0.65
     - -0.02
     - +0.095 (fast)
     - 2 edges
     - 0
     - 0.557
     - :doc:`clock_taps`
   * - clock-2
     - final DEF, trunk drawn off the tracks
     - +0.59
     - -0.02
     - +0.090 (fast)
     - 1 edge
     - 0
     - 0.558
     - :doc:`clock_trunk`
   * - clock-3
     - final DEF, trunk rule also on Metal2
     - +0.64
     - -0.02
     - +0.091 (fast)
     - 2 edges
     - 0
     - 0.557
     - :doc:`clock_trunk`
   * - clock-4
     - global route failed (3 edges), 3x trunk with 5 buffers
     - +0.49
     - 0.00
     - +0.099 (fast)
     - 3 edges
     - -
     - 0.557
     - :doc:`clock_trunk`
   * - clock-6
     - GDS and nine sign-off checks (routing, DRC, LVS, power, slack), trunk drawn on the tracks
     - +0.56
     - 0.00
     - +0.062
     - 1 edge
     - 0
     - 0.558
     - :doc:`clock_trunk`
   * - clock-7
     - final DEF, three ungated taps of about 500 registers
     - +0.78
     - -0.22
     - +0.093 (fast)
     - 1 edge
     - 0
     - 0.559
     - :doc:`clock_taps`
   * - clock-8
     - GDS and nine sign-off checks, trunk vias on input pins on Metal2 tracks
     - +0.52
     - 0.00
     - +0.068
     - 1 edge
     - 0
     - 0.557
     - :doc:`clock_trunk`
   * - fp-5
     - GDS, fp-4 with the clock taps by location, the drawn trunk and the ECO stage, routed by congestion alone
     - +0.66
     - 0.00
     - +0.070 (fast)
     - 0 edges (by slack: 1)
     - 0
     - -
     - :doc:`hop_channel`
   * - signoff-4
     - clean checkout, full sign-off and project scripts, SIGNOFF PASS
     - +0.66
     - 0.00
     - +0.070 (fast)
     - 0 edges
     - 0
     - 0.566
     - :doc:`signoff_clean`
   * - bench-12
     - RTL bench with the ``test_mode`` run, mutants and coverage, 29 of 30 and 17 of 20 mutants caught
     - -
     - -
     - -
     - -
     - -
     - -
     - Tobago-DFE verification, Mutants and coverage
   * - signoff-5
     - the build of signoff-4 (0d74f76) under the release bars, SIGNOFF PASS
     - +0.66
     - 0.00
     - +0.070 (fast)
     - 0 edges
     - 0
     - 0.566
     - :doc:`release`
   * - release-1
     - clean checkout of 9c25473, release bars, SIGNOFF PASS and every project script
     - +0.66
     - 0.00
     - +0.070 (fast)
     - 0 edges
     - 0
     - 0.566
     - :doc:`release`
   * - extra-1
     - density rules, the full deck with its extra rules and a diode-blind antenna deck on the GDS of release-1
     - -
     - -
     - -
     - -
     - 0 outside the kit's SRAMs; minimum density not met without fill
     - -
     - :doc:`density_antenna`
   * - duty-1
     - enable duty of the four clock gates on the RTL bench, and the clock power of release-1 by tap and unit, 7.826 mW in the clock network
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`power_baseline`
   * - spare-fixed (trial)
     - global route failed with the 95 spare sites fixed in place, 2 edges on the east die edge
     - -
     - -
     - -
     - 2 edges
     - -
     - -
     - :doc:`spare_cells`
   * - spare-1
     - GDS with 95 spare sites (b05f8ea), early run, equivalence and 17 sign-off checks pass
     - +0.32
     - 0.00
     - +0.091 (fast)
     - 0 edges
     - 0 router markers
     - 0.578
     - :doc:`spare_cells`
   * - grid-1
     - power and IR on the layout of spare-1, follow-pin stacks under the centre tap straps removed, every current check passes
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`grid_centre`
   * - sram-1
     - power and static IR of release-1 solved again with the SRAMs' counted accesses, 38.83 mW, 0.25% drop, current density 76% of the limit
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`sram_power`
   * - lowload-1
     - sign-off's power check on the ``size128`` run at 1.92 MS/s and the layout of release-1, 14.15 mW (peak window 35.98 mW), 5.09 mW in the clock network
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`power_lowload`
   * - grid-2
     - GDS with those stacks kept, power and IR, Metal3 pad bound 105% (VDD) and 135% (VSS) beside the centre taps
     - -
     - -
     - -
     - 0 edges
     - -
     - -
     - :doc:`grid_centre`
   * - cg-1
     - clock tree on a stand-in netlist of 86 gates, each gate on clk with its own tap: 36 taps on the branch, skew 1.490 ns, stage fails
     - +0.21 (clk)
     - -
     - +0.100 (fast)
     - -
     - -
     - -
     - :doc:`clock_gates`
   * - cg-2
     - clock tree, gates placed at their registers, small gates in the location taps, one builder run: skew 0.598 ns
     - +0.20 (clk)
     - -
     - +0.100 (fast)
     - -
     - -
     - -
     - :doc:`clock_gates`
   * - cg-3
     - GDS, builder run by gate depth: insertion 2.175 ns, skew 0.514 ns, clock power 11.06 mW
     - +0.23
     - 0.00
     - +0.087 (fast)
     - 0 edges
     - 0
     - not kept
     - :doc:`clock_gates`
   * - cg-4
     - clock tree, unit gates in the location taps (trial): SRAM clock slew 0.268 ns, stage fails
     - +0.20 (clk)
     - -
     - +0.100 (fast)
     - -
     - -
     - -
     - :doc:`clock_gates`
   * - cg-5
     - GDS, one-gate taps out of the last builder run, SRAM clock nets on sg13g2_buf_16: skew 0.458 ns, clock power 7.14 mW
     - +0.15
     - 0.00
     - +0.078 (fast)
     - 0 edges
     - 0
     - 0.559
     - :doc:`clock_gates`
   * - cg-6
     - GDS with the first 30 of the RTL's gates: insertion 2.436 ns, skew 0.410 ns, clock power 6.69 mW, 951 ECO hold cells
     - +0.64
     - 0.00
     - +0.078 (fast)
     - 0 edges
     - 0
     - 0.569
     - :doc:`clock_gates`
   * - cg-7
     - GDS with 30 gates and 95 spare flops on their gates, spares in the gates' centroids: skew 0.518 ns, clock power 6.85 mW
     - +0.72
     - 0.00
     - +0.089 (fast)
     - 0 edges
     - 0
     - 0.587
     - :doc:`clock_gates`
   * - cg-8
     - clock tree, spares out of the gates' centroids but on their nets: gate clock slew 0.209 ns, stage fails
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`clock_gates`
   * - cg-9
     - GDS, spares on the nearest gated leaf net by its driver: skew 0.473 ns, clock slew 136 ps (typical)
     - +0.19
     - 0.00
     - +0.099 (fast)
     - 0 edges
     - 0
     - 0.579
     - :doc:`clock_gates`
   * - cg-10
     - GDS, spares on the gated leaf net with the nearest pin: clock slew 149 ps (typical)
     - +0.11
     - 0.00
     - +0.082 (fast)
     - 0 edges
     - 0
     - 0.581
     - :doc:`clock_gates`
   * - cg-11
     - GDS, as cg-10 with far spares' drivers upsized: clock slew 161 ps at a spare, sign-off clocks fails
     - +0.24
     - 0.00
     - +0.058 (fast)
     - 0 edges
     - 0
     - -
     - :doc:`clock_gates`
   * - cg-12
     - GDS, near spares on gated leaf nets, far ones on their own gates: skew 0.490 ns, 483 ECO hold cells
     - +0.06
     - 0.00
     - +0.072 (fast)
     - 0 edges
     - 0
     - 0.580
     - :doc:`clock_gates`
   * - cg-13
     - global route, far spares on any leaf net of clk: skew 0.433 ns at the clock stage, 3 edges over, stage fails
     - -
     - -
     - -
     - 3 edges
     - -
     - -
     - :doc:`clock_gates`
   * - gates-1
     - scan shift through all 63 clock gates and 36 bench runs from random starts on the final netlist of 6cd2330, clock stage and ECO past their own faults
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`gate_verification`
   * - gates-2
     - as gates-1 on the final netlist of 851b5b6 (clock stage for the fine gates), every check passes
     - -
     - -
     - -
     - 0 edges
     - 0 router markers
     - -
     - :doc:`gate_verification`
   * - bench-13
     - mutants and coverage of the gated RTL (6cd2330), 29 of 30 and 17 of 20 caught, second draw 27 of 30 and 15 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`gate_verification`
   * - bench-14
     - both draws of mutants on the RTL of release 1.0 again, 29 of 30 and 17 of 20, second draw 27 of 30 and 17 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`gate_verification`
   * - duty-2
     - enable duty of all 63 clock gates on the gated RTL (2f99d47), 59 fine gates, 49 of them open in under 4% of the peak window
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`rtl_gating`
   * - signoff-6
     - ``make signoff --record`` on the gated layout (557ee9c), SIGNOFF PASS, 31 checks, 27.80 mW; the proof against 1.0 failed on its recipe
     - +0.55
     - 0.00
     - +0.092 (fast)
     - 0 edges
     - 0
     - 0.581
     - :doc:`signoff_gated`
   * - lowload-2
     - sign-off's power check on the ``size128`` run at 1.92 MS/s and the layout of signoff-6, 6.84 mW (lowload-1: 14.15 mW)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`signoff_gated`
   * - grid-3
     - power and IR on the gated layout with the centre follow-pin stacks kept (14baf0b with ``remove_centre_stacks`` 0), 28.24 mW, worst current figure 90% (VSS Metal3 pad bound) against 56% with them removed
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`grid_centre`
   * - release-2
     - clean checkout of 14baf0b, release bars, SIGNOFF PASS and every project script, the proof against 1.0 included; release 1.1
     - +0.55
     - 0.00
     - +0.092 (fast)
     - 0 edges
     - 0
     - 0.581
     - :doc:`release`
   * - release-3
     - clean checkout of 7357cdf beside the locked limits, release bars, SIGNOFF PASS with 32 checks and every project script, the proof against 1.0 included; release 1.1
     - +0.55
     - 0.00
     - +0.092 (fast)
     - 0 edges
     - 0
     - 0.581
     - :doc:`release`
   * - g6-1
     - RTL bench of release 1.1 with the reset sweeps (66e93a9), ``core_reset`` fails on a read cut at offsets 9 to 13 (G6) and ``reg_reset`` on a write cut at offset 4
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`core_reset_sweep`
   * - probe-1
     - survivors 13, 105, 107 and 108 made by hand in scratch copies of the RTL, bench of bb66e0c, 105, 107 and 108 caught, 13 not
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`survivor_tests`
   * - activity-1
     - ``make gate-activity`` on bb66e0c, 12 of 12 runs pass the check, self-test and mutant 95 made by hand fail it
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`survivor_tests`
   * - g6-2
     - RTL bench of f285c4e with the G6 fix from main and the sweeps of review H1 to H8, all 12 runs pass, 811 accesses cut by core resets
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`core_reset_sweep`
   * - bench-15
     - mutants and coverage of f285c4e, 29 of 30 and 17 of 20 caught, second draw 28 of 30 and 18 of 20, 98.6% of lines
     - -
     - -
     - -
     - -
     - -
     - -
     - Tobago-DFE verification, Mutants and coverage
   * - eq-1 to eq-6
     - equivalence proofs of 4b80c9a on a draft of the patched netlist: placed and patched netlists equal to the RTL, the patched netlist differs from release 1.1's RTL at exactly the 35 points of the fix
     - -
     - -
     - -
     - -
     - -
     - -
     - Tobago-DFE verification, Equivalence proofs
   * - start-1
     - release 1.1 rebuilt from 7357cdf by its own make file on 215943f, abstract and timing models equal to the committed ones
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`metal_patch`
   * - patch-1
     - metal-only patch of start-1 on 215943f, 10 spare cells, 27 nets rerouted, routed clean
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`metal_patch`
   * - rebuild-1
     - release 1.0 rebuilt from 9c25473 by its own ``make views`` in a scratch folder, abstract and timing models equal to the committed ones
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`release`
   * - signoff-7
     - ``make signoff --record`` on 3ab4600, patched layout of release 1.2, SIGNOFF PASS with 32 checks and the frozen check, every project script but the final floorplan check (fixed in 12f99b5)
     - +0.55
     - 0.00
     - +0.092 (fast)
     - 0 edges
     - 0
     - 0.581
     - :doc:`signoff_patched`
   * - release-4
     - clean checkout of 172f034 beside the locked limits, release bars, SIGNOFF PASS with 33 checks, frozen included, and every project script; release 1.2
     - +0.55
     - 0.00
     - +0.092 (fast)
     - 0 edges
     - 0
     - 0.581
     - :doc:`release`
   * - lowload-3
     - sign-off's power check on the 128-point run at 1.92 MS/s, patched layout of release 1.2, 6.84 mW as in lowload-2
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`power_lowload`
   * - pins-1
     - detailed placement of fa38afc with every pin placed from the table of release 1.2's final layout, all 234 signal pins equal to 1.2's at the macro stage and after detailed placement (190 differed with the regions)
     - +0.51
     - 0.00
     - -
     - -
     - -
     - 0.533
     - :doc:`pin_table`
   * - release-4b
     - clean checkout of 5e7904c, ``make signoff SIGNOFF_FLAGS=--release THREADS=8``, SIGNOFF PASS with 33 checks, every project script but the proof against release 1.1, whose diagnosis left 15,342 points undecided beside other work on the machine
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`equivalence_1_1_verdict`
   * - eq11-1 to eq11-14
     - proof against release 1.1 on release 1.2's final netlist, alone and under CPU load, before and after real-time priority and reruns (01c31a5, 35419aa). Every run of 35419aa at real-time priority passed, and every run at normal priority under load failed
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`equivalence_1_1_verdict`
   * - clk-1
     - full layout of the present RTL with the flow of release 1.2, pins by region; skew 0.525 ns and 1,612 hold cells on the flow's extraction
     - -
     - -
     - -
     - 0 edges
     - 0
     - -
     - :doc:`clock_hold`
   * - clk-2
     - clk-1 with early spare flops padded and a hold margin of 0.05 ns, 0.1 ns into the SRAMs; skew 0.504 ns, 1,027 hold cells
     - -
     - -
     - -
     - 0 edges
     - 0
     - -
     - :doc:`clock_hold`
   * - clk-3
     - clk-2 with the SRAM lead at most 0.3 ns (6c5394f); skew 0.388 ns, 1,136 hold cells
     - -
     - -
     - -
     - 0 edges
     - 0
     - -
     - :doc:`clock_hold`
   * - clk-4
     - clk-3 with every pin from the table (f6a54a1); skew 0.379 ns, 1,070 hold cells
     - -
     - -
     - -
     - 0 edges
     - 0
     - -
     - :doc:`clock_hold`
   * - clk-5
     - clk-4 with setup repaired to 0.5 ns (9bb13d3); skew 0.393 ns, 1,123 hold cells
     - -
     - -
     - -
     - 0 edges
     - 0
     - -
     - :doc:`clock_hold`
   * - start-2
     - release 1.2 rebuilt from 172f034 by its own make file (which rebuilds 1.1), abstract and timing models equal to the committed ones, final DEF equal to release-4's
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`signoff_respin`
   * - signoff-8
     - ``make signoff`` on 5aeb083, full layout in release 1.2's slot, 32 checks passed with the frozen check, record failed (new layout), trunk check failed on Metal2 spacing
     - +0.66
     - 0.00
     - +0.077 (fast)
     - 0 edges
     - 0
     - 0.579
     - :doc:`signoff_respin`
   * - signoff-9
     - ``make signoff --record`` on 1b85a8b, SIGNOFF PASS with 32 checks and the frozen check, every project script but the final floorplan check (a flop in the trunk channel, fixed in b6ceca6)
     - +0.66
     - 0.00
     - +0.077 (fast)
     - 0 edges
     - 0
     - 0.579
     - :doc:`signoff_respin`
   * - lowload-4
     - sign-off's power check on the 128-point run at 1.92 MS/s, layout of signoff-9, 6.94 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`power_lowload`
   * - release-5
     - clean checkout of 6012759 beside the locked limits, release bars, SIGNOFF PASS with 33 checks, lock, frozen and record included, and every project script; release 1.3
     - +0.66
     - 0.00
     - +0.078 (fast)
     - 0 edges
     - 0
     - 0.582
     - :doc:`release`
   * - regduty-1
     - ``make register-duty`` at 3ce8dd1 (release 1.3's RTL) with lowload-4's instance table: load duty and flop power of every register at 1.92 MS/s
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`low_load_gating`
   * - gates-1
     - first layout of the gated RTL (cddb89b) with release 1.3's flow, 80 clock gates, 1.92 MS/s run 4.04 mW
     - -
     - -
     - -
     - 0 edges
     - -
     - -
     - :doc:`flow_modes`
   * - signoff-10
     - ``make signoff`` on the gated RTL with release 1.3's flow: 31 passed, rebuilt (old views) and record failed, proof against 1.1 named 124 points
     - -
     - -
     - -
     - 0 edges
     - 0
     - -
     - :doc:`flow_modes`
   * - modes-1
     - constraints by mode on release 1.3's RTL (6df7ac0): ``scan_en`` 3.5 fF, ``rst_n`` 11.9 fF, shift recovery +2.06 ns, 1,309 hold cells, skew 0.505 ns
     - +0.674
     - -
     - +0.094 (fast)
     - 0 edges
     - -
     - -
     - :doc:`flow_modes`
   * - modes-2
     - gated RTL with the constraints by mode: global route over by a track in the FFT band
     - -
     - -
     - -
     - 1 edge
     - -
     - -
     - :doc:`flow_modes`
   * - modes-3
     - routability-driven placement: clock stage failed, 0.278 ns clock slew at the state memories' write-data gate
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`flow_modes`
   * - modes-4
     - root pad of each tap an sg13g2_buf_16: shift recovery +1.08 ns through a rebuffer chain, skew 0.429 ns, 1.92 MS/s run 3.97 mW
     - +0.746
     - -
     - +0.057 (fast)
     - 0 edges
     - -
     - -
     - :doc:`flow_modes`
   * - modes-5
     - reset trees kept from repair after placement: recovery +2.20 ns (shift)
     - +0.736
     - -
     - +0.053 (fast)
     - 0 edges
     - -
     - -
     - :doc:`flow_modes`
   * - modes-6
     - reset root nets kept from the placer: recovery +1.55 ns (shift)
     - +0.836
     - -
     - +0.087 (fast)
     - 0 edges
     - -
     - -
     - :doc:`flow_modes`
   * - modes-7
     - whole reset trees kept from the placer: recovery +3.75 ns (shift), skew 0.753 ns on sign-off's parasitics (over the limit), 1,583 hold cells
     - +0.651
     - -
     - +0.076 (fast)
     - 0 edges
     - -
     - -
     - :doc:`flow_modes`
   * - modes-8
     - taps balanced again on global routes (72a3499): skew 0.533 ns on sign-off's parasitics, 1,528 hold cells
     - +0.667
     - -
     - +0.071 (fast)
     - 0 edges
     - -
     - -
     - :doc:`flow_modes`
   * - signoff-11
     - ``make signoff --record`` on 753b0be, SIGNOFF PASS with 32 checks and the frozen check against release 1.3, every project script, low-load goal met; its clock report read the flow's own extraction
     - +0.67
     - 0.00
     - +0.071 (fast)
     - 0 edges
     - 0
     - 0.582
     - :doc:`flow_modes`
   * - lowload-5
     - sign-off's power check on the 128-point run at 1.92 MS/s with the 5.0 mW goal, layout of signoff-11, 4.26 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`low_load_gating`
   * - margin-1, margin-2
     - ``make route-margin`` on the layouts of signoff-11 and release 1.3: 282 and 270 gcell edges at capacity, 2 and 1 over with one track less
     - -
     - -
     - -
     - 0 edges
     - -
     - -
     - :doc:`route_margin`
   * - release-6
     - clean checkout of a5e95c4 beside the locked limits, release bars, SIGNOFF PASS with 33 checks, lock, frozen and record included, low-load goal met at 4.26 mW, every project script; release 1.4
     - +0.67
     - 0.00
     - +0.071 (fast)
     - 0 edges
     - 0
     - 0.582
     - :doc:`release`
   * - lowload-6
     - ``make power-lowload`` at f1f873f on the layout of signoff-11: sign-off 4.26 mW as in lowload-5, and 4.998 mW with every SRAM's clock energy from the accesses counted in the same run (SRAMs 1.12 mW, not 0.38)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`sram_power_lowload`
   * - scan-1
     - chains stitched after the clock tree in the order of its branches (f5a9c62): 1,007 hold cells, 3 on scan shift paths; sign-off's slack, clocks and electrical checks pass
     - +0.588
     - -
     - +0.105 (fast)
     - 0 edges
     - -
     - -
     - :doc:`scan_stitch`
   * - spare-clock-1 to spare-clock-3
     - ``make spare-clock-trial`` on the final layout of cfb8e26: two spare flops a run moved onto a leaf net of ``clk`` by metal alone, 4 nets rerouted, spares within 5 ps of their registers on the same net, clock slew 0.122 ns at most
     - +0.539
     - -
     - +0.064 (fast)
     - -
     - 0
     - -
     - :doc:`spare_clock_trial`
   * - rstn-1
     - GDS and views of 68356e3, ``rst_n``'s port buffer at its pin in an opening of the trunk channel: ``rst_n`` 3.5 fF, shift recovery +3.68 ns, trunk check, sign-off's timing and layout groups and its DRC check pass
     - +0.71
     - 0.00
     - +0.064 (fast)
     - 0 edges
     - 0
     - 0.578
     - :doc:`rst_n_buffer`
   * - causes-1
     - ``make clock-causes`` on release-6's layout with sign-off's extraction: taps, delay from the branch, scan-shift and SRAM hold cells by cause
     - +0.67
     - -
     - +0.071 (fast)
     - -
     - -
     - 0.582
     - :doc:`clock_causes`
   * - clk15-1 to clk15-7
     - layouts of the clock rework: extraction as sign-off's, no pads on placement estimates, four trunk buffers, taps balanced on routes and extracted wires, delay cells for hold; clk15-1 stopped in the clock stage, clk15-6 and clk15-7 overflowed one or 17 gcell edges
     - -
     - -
     - -
     - 0 to 17 edges
     - -
     - -
     - :doc:`clock_recovery`
   * - clk15-8, slack15-1
     - whole layout, two group taps; sign-off's slack check: insertion 2.440 ns, skew 0.414 ns, 1,067 hold cells; 4.448 mW at 1.92 MS/s (lowload-7)
     - +0.62
     - 0.00
     - +0.066 (fast)
     - 0 edges
     - 0
     - -
     - :doc:`clock_recovery`
   * - clk15-9 to clk15-16
     - fine gates hoisted (skew 0.880 ns), a tap for ungated registers (stopped), one group tap (clk15-12, 4.085 mW, lowload-8), chains stitched after the tree (clk15-13, 872 hold cells, 4.286 mW, lowload-9), looser balance and narrower SRAM lead windows
     - -
     - -
     - -
     - 0 edges
     - -
     - -
     - :doc:`clock_recovery`
   * - clk15-17, slack15-2
     - estimates with the LEF's cut resistance; sign-off's slack check: insertion 2.385 ns, skew 0.290 ns, 885 hold cells; 4.012 mW at 1.92 MS/s (lowload-10)
     - +0.54
     - 0.00
     - +0.056 (fast)
     - 0 edges
     - 0
     - -
     - :doc:`clock_recovery`
   * - clk15-19, clk15-20
     - with ``rst_n``'s buffer in its opening: the demapper's tree started with buf_4 cells and the insertion reached 2.658 ns (clk15-19); a buf_16 at every tree's root gave 2.470 ns, skew 0.302 ns and 868 hold cells on the flow's extraction, 4.133 mW (lowload-11)
     - +0.54
     - 0.00
     - +0.078 (fast)
     - 0 edges
     - 0
     - -
     - :doc:`clock_recovery`
   * - signoff-12
     - ``make signoff --record`` on 1abf8c7, layout equal to clk15-20's: SIGNOFF PASS with 32 checks and the frozen check against release 1.4, every project script; clock report on sign-off's extraction: insertion 2.445 ns, skew 0.289 ns; 868 hold cells
     - +0.61
     - 0.00
     - +0.077 (fast)
     - 0 edges
     - 0
     - 0.579
     - :doc:`release`
   * - lowload-12
     - sign-off's power check on the 128-point run at 1.92 MS/s with the 5.0 mW goal, layout of signoff-12: 4.133 mW, and 4.870 mW with the SRAM accesses counted
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`../doc/power`
   * - causes-2
     - ``make clock-causes`` on signoff-12's layout with sign-off's extraction: taps, pads, scan-shift and SRAM hold cells against causes-1
     - +0.61
     - -
     - +0.077 (fast)
     - -
     - -
     - 0.579
     - :doc:`clock_recovery`
   * - margin-3
     - ``make route-margin`` on signoff-12's layout: 322 gcell edges at capacity, none over with one track less
     - -
     - -
     - -
     - 0 edges
     - -
     - -
     - :doc:`route_margin`
   * - release-7
     - clean checkout of fafe620 beside the locked limits, release bars, SIGNOFF PASS with 33 checks, lock, frozen and record included, low-load goal met at 4.133 mW (lowload-13, equal to lowload-12), every project script, the clock report (2.445 ns, 0.289 ns) and the hold-cell bar (868) on sign-off's extraction among them; release 1.5
     - +0.61
     - 0.00
     - +0.077 (fast)
     - 0 edges
     - 0
     - 0.579
     - :doc:`release`
   * - equivalence-1-5-1 to equivalence-1-5-4, eq15-list, eq15-t1 to eq15-t13
     - proof of release 1.6's development netlist against release 1.5's RTL, clock gates as enables: the listed point ``u_regs.access_read_data[3]:data`` alone, self-test named outside the list (equivalence-1-5-2, 101 s), and 4 of 16 final jobs without a verdict, now run again
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`equivalence_1_5`
   * - eq16-release
     - release proof of the same netlist against 1.6's RTL applied to the working tree, clock gates as enables: PASS with its self-test
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`equivalence_1_5`
   * - bench-16
     - bench with the command error phases on release 1.5's RTL (fafe620): the five runs with new phases fail on bit 3, the other seven pass
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`bench_command_error`
   * - bench-17, cmdvar-1
     - the same bench on release 1.6's RTL: 12 runs pass, 98.6% of lines and 98.3% of branches; eleven copies with one fault each in the flag all fail
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`bench_command_error`
   * - bench-18, bench-19, activity-2
     - both mutant draws on release 1.6's RTL: 29 of 30 and 17 of 20 (default draw, survivors 19, 90, 96, 100), 29 of 30 and 18 of 20 (seed 2, survivors 13, 97, 110); gate activity in all 12 runs
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`bench_command_error`
   * - start16-1
     - release 1.5 rebuilt from fafe620 by its own make views in 58 s, abstract, timing models and chain view equal to the committed ones, DEF equal to release-7's
     - +0.61
     - 0.00
     - +0.077 (fast)
     - -
     - -
     - 0.579
     - :doc:`eco_patch`
   * - patch16-1 to patch16-5
     - metal-only patch of start16-1: 14 to 16 spare cells, the set's driver and site, scan stitch, the flop by distance and its pads tied off; patch16-2 moved an untouched net's wire, which the stage now fails; patch16-5 is the release, 15 cells and 40 nets
     - +0.61
     - 0.00
     - +0.077 (fast)
     - -
     - 0
     - 0.579
     - :doc:`eco_patch`
   * - signoff-13
     - whole sign-off on patch16-2's layout: 32 checks pass, record fails on 4,412 excepted endpoints against 1.5's 4,410
     - +0.61
     - 0.00
     - +0.077 (fast)
     - -
     - 0
     - 0.579
     - :doc:`eco_patch`
   * - signoff-14
     - whole sign-off and the scripts on patch16-4's layout: record fails as in signoff-13, worst setup +0.601 ns on hop_valid into the hop command gate's enable; the scripts ran partly on patch16-5's layout, which a make target rebuilt during the run
     - +0.60
     - 0.00
     - +0.077 (fast)
     - -
     - 0
     - 0.579
     - :doc:`eco_patch`
   * - signoff-15, lowload-15
     - ``--record`` on patch16-5's layout (committed as 2a3cf67 and 9cbcbb0): SIGNOFF PASS, 32 checks, frozen with 0 cells changed and 41 nets rerouted, 24.51 mW, low load 4.140 mW (4.877 counted); every script passes but the spare flop report, which had a path fault, fixed in 0f1ac01 and run again alone
     - +0.61
     - 0.00
     - +0.077 (fast)
     - -
     - 0
     - 0.579
     - :doc:`eco_patch`
   * - ci16-1, ci16-2
     - .ci/run with an empty HOME on d9ab7d5: the continuous flow on 1.6's RTL stops in the clock stage (no SRAM clock net for ``u_state1`` within 0.3 ns of lead and 0.2 ns of slew); with the 0.4 ns fallback (504c47f) the whole run passes in 3 min 47 s
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`eco_patch`
   * - release-8a
     - rehearsal of the release command on a fresh clone of d9ab7d5: SIGNOFF PASS with 33 checks, every script, the proof against 1.5's RTL at the second run of its job; 19 min 35 s
     - +0.61
     - 0.00
     - +0.077 (fast)
     - -
     - 0
     - 0.579
     - :doc:`release`
   * - release-8
     - clean checkout of 95da7a5 beside the locked limits, release bars, SIGNOFF PASS with 33 checks, lock, frozen and record included, low-load goal met at 4.140 mW (lowload-16), every project script; DEF and views equal to signoff-15's and the committed ones; 16 min 57 s; release 1.6
     - +0.61
     - 0.00
     - +0.077 (fast)
     - -
     - 0
     - 0.579
     - :doc:`release`
   * - ci16-3
     - .ci/run with an empty HOME on a fresh clone of 02ea084, from an empty build/: model tests, pin stage self-test, bench with mutants and coverage, gate activity, the continuous flow on 1.6's RTL through the scan stitch, early sign-off, floorplan check and the proof of the stitched netlist; passes in 3 min 1 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - spare-clock-4
     - ``make spare-clock-trial`` on release 1.6's layout with the start's trunk rings: the rule's near spare on ``u_rotator.second_pass``'s leaf net gives 0.215 ns at the slow corner, over the trial's 0.2 ns, and the trial fails
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`spare_clock_trial`
   * - full16-1
     - ``make reimplement`` on 4bba241: release 1.6's RTL through every stage on 1.6's outline, the baseline of the compact plan; 917 hold cells, 580,308 um2 of standard cells
     - +0.54
     - -
     - -
     - 0
     - -
     - 0.580
     - :doc:`compact_floorplan`
   * - compact-1
     - global route of the planned compact core with 1.6's stagger of ``u_state1``: 40 gcell edges over between ``u_state1`` and ``u_est1``; placed -1.257 ns
     - -1.26
     - -
     - -
     - 40
     - -
     - -
     - :doc:`compact_floorplan`
   * - compact-2
     - as compact-1 with ``u_state1`` 200 um east of ``u_state0``: no overflow, placed -1.171 ns with half the butterfly's registers pushed north of the banks
     - +0.42
     - -
     - -
     - 0
     - -
     - -
     - :doc:`compact_floorplan`
   * - compact-3
     - as compact-2 with a 250 um FFT band: 54 spare sites, placed -0.783 ns, recovery -0.368 ns at global route; rejected
     - +0.25
     - -
     - -
     - 0
     - -
     - -
     - :doc:`compact_floorplan`
   * - compact-4
     - as compact-2 with a placement density of 0.66: placed -0.676 ns, no overflow, one edge over with one track less; on to the final layout, 923 hold cells; the release floorplan
     - +0.44
     - 0.00
     - +0.052 (fast)
     - 0
     - 0
     - 0.578
     - :doc:`compact_floorplan`
   * - signoff-16, lowload-17
     - ``make signoff`` on compact-4's layout (42ecc2d): SIGNOFF FAIL on the IR sources left at 1.6's taps, the views not yet committed and the record's die and core areas; every other check passes; 24.94 mW, low load 4.182 mW (4.919 counted); the spare clock trial and route margin pass, the proof against 1.5's RTL ends without a verdict five times, and the clock report and hold cell count found the DEF rebuilt after the extraction
     - +0.59
     - 0.00
     - +0.058 (fast)
     - 0
     - 0
     - 0.578
     - :doc:`compact_floorplan`
   * - ir17-1
     - sign-off's ``ir`` alone on signoff-16's layout with the compact taps as sources: 0.197% (VSS) at 24.94 mW; current density 61% of the bar at worst
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`../doc/power`
   * - spare-clock-5
     - ``make spare-clock-trial`` in signoff-16 on the compact tree: near and far spares onto the leaf net of ``u_sample_in.s_axis_tready``, worst slew 0.082 ns at the slow corner, routing clean
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`spare_clock_trial`
   * - margin-4
     - ``make route-margin`` in signoff-16 on compact-4's global route: no edge over at the flow's capacity, one with one track less (bar 2)
     - -
     - -
     - -
     - 0
     - -
     - -
     - :doc:`compact_floorplan`
   * - signoff-17, lowload-18
     - ``make signoff SIGNOFF_FLAGS=--record`` on d06c800 with the compact taps as IR sources and the views committed: SIGNOFF PASS, 32 checks, frozen (ports, pin order) against 1.6 rebuilt from 95da7a5, both die-area goals; 24.94 mW, low load 4.182 mW (4.919 counted); every script passes: clock 2.347 / 0.255 ns over 4,080 pins, 923 hold cells, trunk 1,658 um, current density 61%, spare clock trial 0.082 ns, route margin 1 edge; same DEF as signoff-16; 23 min 48 s
     - +0.59
     - 0.00
     - +0.058 (fast)
     - 0
     - 0
     - 0.578
     - :doc:`compact_floorplan`
   * - ci17-1
     - .ci/run with an empty HOME on a fresh clone of 2622214, from an empty build/: model tests, pin stage self-test, bench with mutants and coverage, gate activity, the continuous flow on the compact outline through the scan stitch, early sign-off, floorplan check and the proof of the stitched netlist; passes in 3 min 28 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - release-9
     - clean checkout of 2622214 beside the locked limits and testbench, release bars, SIGNOFF PASS with 33 checks, lock, frozen, goals and record included, low-load goal met at 4.182 mW (lowload-19), every project script; DEF and views equal to signoff-17's and the committed ones; 16 min 55 s; release 1.7
     - +0.59
     - 0.00
     - +0.058 (fast)
     - 0
     - 0
     - 0.578
     - :doc:`release`
   * - ci17-2
     - .ci/run with an empty HOME on a fresh clone of 140b965 (records and docs after 2622214), from an empty build/: passes in 3 min 33 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - rtl-mends-1
     - the three mends' tests in the simulator on the RTL of release 1.7 (d8060e1) and on the mended RTL: registers fails at all seven stop points, dwells at the write 8 edges after the sample, the state input check flags five windows; all pass on the mended RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`rtl_mends`
   * - layout-18-1, signoff-18
     - every stage on the mended RTL with 1.7's settings (placement density 0.66), then ``make signoff``: layout and timing checks pass, frozen (ports, pins, outline) against 1.7 rebuilt from 2622214; the route margin fails with 7 edges over with one track less (bar 2), beside ``u_bank3``; bench runs half-written at the time
     - +0.55
     - 0.00
     - +0.077 (fast)
     - 0
     - 0
     - 0.579
     - :doc:`layout_1_8`
   * - layout-18-2
     - as layout-18-1 with placement density 0.68: butterfly registers north of the bank row 43 to 18, one edge over with one track less, +0.623 ns at global route
     - +0.51 (flow)
     - 0.00
     - +0.071 (fast, flow)
     - 0
     - 0
     - -
     - :doc:`layout_1_8`
   * - signoff-19, lowload-20
     - ``make signoff SIGNOFF_FLAGS=--record`` on layout-18-2 with its views committed: SIGNOFF PASS, 32 checks, frozen against 1.7; 24.84 mW, low load 4.174 mW (4.911 counted); every script passes: clock 2.317 / 0.303 ns over 4,082 pins, 976 hold cells, trunk 1,658 um, current density 66%, spare clock trial 0.113 ns, route margin 1 edge, state input hold; mutants 29 of 30 and 17 of 20 with the same four survivors; 53 min, 32 of them in DRC
     - +0.59
     - 0.00
     - +0.068 (fast)
     - 0
     - 0
     - 0.579
     - :doc:`layout_1_8`
   * - ci18-1
     - .ci/run with an empty HOME on a fresh clone of 5e85734, from an empty build/, beside release-10: passes in 8 min, the state input check included
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - release-10, lowload-21
     - clean checkout of 5e85734 beside the locked limits, release bars, SIGNOFF PASS with 33 checks, lock, frozen (ports, pins, outline against 1.7 rebuilt from 2622214), goals and record included, low-load goal met at 4.174 mW, every project script; DEF and views equal to signoff-19's and the committed ones; 42 min 28 s; release 1.8
     - +0.59
     - 0.00
     - +0.068 (fast)
     - 0
     - 0
     - 0.579
     - :doc:`release`
   * - ci18-2
     - .ci/run with an empty HOME on a fresh clone of 78ff42a (records and docs after 5e85734), from an empty build/: passes in 6 min 44 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
