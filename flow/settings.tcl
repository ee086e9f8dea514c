proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# PATHS
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set design_top tobago_dfe
set netlist [setting_from_env NETLIST $root_dir/build/synth/tobago_dfe.v]
set sdc_files [setting_from_env SDC_FILES [list $root_dir/constraints/func.sdc]]
set hold_mode_sdc_files [dict create shift [list $root_dir/constraints/shift.sdc]]
set results_dir [setting_from_env RESULTS_DIR $root_dir/build/pnr]
set reports_dir $results_dir/reports
set thread_count [setting_from_env NUM_CORES 8]

# LIBRARIES
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}
set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C
set fast_macro_corner fast_1p32V_m55C
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# FLOORPLAN
# Release 1.7 is a compact derivative of release 1.6 in a die of at most
# 2,400,000 um2 at 1.5:1 (doc/physical.rst, Compact outline). Its core is the
# largest whole-row, whole-site core whose die meets both, and the scan netlist,
# the spare cells, the hold-cell reserve and the macros fill 62.7% of it.
set target_utilization 0.63                   ;# cells after scan insertion, spares and hold reserve plus macros, over the core
set utilization_tolerance 0.02
set die_area_limit 2400000.0                  ;# um2, the derivative's goal; the specification's outline is 2,846,206
set aspect_tolerance 0.01                     ;# die width over height within 1% of aspect_ratio
set aspect_ratio 1.5                          ;# width over height
set core_margin 10.0                          ;# die edge to core edge, um
set site CoreSite
set hold_cell_area 20000.0                    ;# SRAM input hold cells, um2
set core_size {1873.44 1239.84}               ;# {width height} in um; release 1.6 and before: 2037.12 x 1360.80

# MACROS
# Each entry: instance pattern, master, orientation, the edge that the pins face.
set macro_places {
  *u_state0*  RM_IHPSG13_1P_64x64_c2_bm_bist  MX north
  *u_state1*  RM_IHPSG13_1P_64x64_c2_bm_bist  MX north
  *u_bank0*   RM_IHPSG13_2P_256x32_c2_bm_bist MX north
  *u_bank1*   RM_IHPSG13_2P_256x32_c2_bm_bist MX north
  *u_bank2*   RM_IHPSG13_2P_256x32_c2_bm_bist R0 south
  *u_bank3*   RM_IHPSG13_2P_256x32_c2_bm_bist R0 south
  *u_inbuf0*  RM_IHPSG13_1P_512x32_c2_bm_bist R0 south
  *u_inbuf1*  RM_IHPSG13_1P_512x32_c2_bm_bist R0 south
  *u_outbuf0* RM_IHPSG13_1P_512x32_c2_bm_bist R0 south
  *u_outbuf1* RM_IHPSG13_1P_512x32_c2_bm_bist R0 south
  *u_est0*    RM_IHPSG13_1P_256x48_c2_bm_bist MX north
  *u_est1*    RM_IHPSG13_1P_256x48_c2_bm_bist R0 south
}
set macro_clearance 10.0                      ;# macro to core edge
set macro_halo 10.0                           ;# hard keep-out around every macro
set macro_gap 60.0                            ;# between side-by-side macros, north-south routes
set trunk_channel 80.0                        ;# west of the state memories, clock trunk
set memory_channel 100.0                      ;# between the state memories
set est_channel 80.0                          ;# between the estimate memories, the averaging logic
set est_clearance 30.0                        ;# estimate memories to the east core edge, north-south routes
set fft_band_offset 40.0                      ;# the FFT band's middle north of the core's, room below the banks
set state_stagger 200.0                       ;# u_state1 east of u_state0, so the hop channel also opens north; 280 up to release 1.6
set front_end_column 360.0                    ;# west column for NCO, rotator, gain and loops
set fft_band 220.0                            ;# between the bank rows

# PINS
set pin_table [setting_from_env PIN_TABLE $root_dir/constraints/pins.tsv]
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set top_signal_layer Metal5

# POWER GRID
set tap_layer TopMetal1
set rail_width 0.44                           ;# Metal1 follow-pins, the cells' own rail width
set top_strap_width 8.0                       ;# TopMetal1, upright
set top_strap_pitch 50.0                      ;# one VDD and one VSS strap in each pitch
set metal5_strap_width 4.0                    ;# Metal5 over the logic, horizontal
set metal5_strap_pitch 98.28                  ;# 26 rows, so each strap lies on a rail of its own net
set macro_strap_width 3.0                     ;# Metal5 across each SRAM
set macro_strap_pitch 30.0
set state_strap_pitch 15.0                    ;# VDDARRAY! of the 64x64 memories is 18.9 um tall
set spreader_half_span 150.0                  ;# about the centre tap
set spreader_strap_width 16.0                 ;# TopMetal1 on each net's centre tap strap
set spreader_metal5_width 6.0
set corner_reach 300.0                        ;# wide Metal5 this far from each corner tap, past the corner macros
set rail_via_columns 8                        ;# cuts across each follow-pin stack, 3.3 um of Metal2 to Metal4
set tap_via_keepout 100.0                     ;# no follow-pin stacks under the tap strap this close to the centre tap
set remove_centre_stacks 1                    ;# 0 keeps those stacks
set tap_inset 5.0                             ;# corner taps sit this far inside the core corner

# SCAN
set scan_chain_count 8
set scan_clock_chains {clk {0 1 2 3 4 5 6} reg_clk {7}}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_test_port test_mode
set scan_out_gate sg13g2_and2_1               ;# holds scan_out low in functional mode
set sync_first_stage_pattern *_sync.stage1*   ;# first stage of dfe_sync and dfe_reset_sync
set scan_strip_height 60.0                    ;# serpentine strip for ordering by location

# SPARE CELLS
# One site at each free point of the grid, for metal-only fixes.
set spare_mix {
  sg13g2_nand2_1  2
  sg13g2_nor2_1   2
  sg13g2_inv_1    1
  sg13g2_buf_2    1
  sg13g2_mux2_1   1
  sg13g2_a21oi_1  1
  sg13g2_dfrbpq_1 1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 6                        ;# inputs on each tie cell, under the kit's fanout limit
set spare_pitch {130.0 110.0}                 ;# um, x and y
set spare_clearance 5.0                       ;# um from halos, pin bands and blockages
set spare_clock_gate {u_*.u_gate_*.u_cell}      ;# fine gates whose gated clocks the spare flops take
set spare_excluded_clock reg_clk
set spare_clock_pin CLK
set spare_site_count 76                       ;# 95 on release 1.6's outline, the same grid

# PLACEMENT
set control_ports {rst_n reg_rst_n scan_en test_mode scan_out[*]}
set control_port_buffer sg13g2_buf_1          ;# at each control port, kept by every repair
set reset_tree_roots {rst_n reg_rst_n u_core_reset_sync.u_bypass/X u_port_reset_sync.u_bypass/X}   ;# ports and pins
set place_density 0.68                        ;# keeps the butterfly in the FFT band, out of the gaps beside u_bank3; 0.60 up to 1.6, 0.66 in 1.7
set setup_derate_late 1.05
set setup_derate_early 0.95
set placed_setup_target -0.41                 ;# ns, 5% of the clk period

# CLOCK TREE
set trunk_buffer sg13g2_buf_16
set trunk_step 700.0                          ;# um between trunk buffers, each stage's wire at the rule's width well within the slew limit
set trunk_layers Metal3:Metal4
set trunk_rule_layers Metal2:Metal4           ;# the via pads on Metal2 too
set trunk_rule_scale 2                        ;# width and spacing over the layers' minimum
set trunk_wires 1                             ;# drawn by the clock stage, not by the router
set trunk_via_offset 100                      ;# dbu from Via1 to Via2 at least, in the trunk's via stacks
set clock_tap_sinks 1600                      ;# registers for each group tap; two regional taps cost 0.2 mW more at low load
set clock_gate_tap_sinks 200                  ;# registers behind a gate on clk that earn it a tap of its own
set clock_spare_flops spare_*                 ;# spare cells, whose flops join the gated trees after they are built
set spare_clock_reach 100.0                   ;# um to a gated register, within which a spare flop joins a leaf net
set spare_clock_early 0.1                     ;# ns before the mean of the clk registers, past which a spare flop is padded
set spare_pad_buffer sg13g2_buf_2
set spare_pad_limit 8
set clock_sink_slew 0.2                       ;# ns at the slow corner, 150 ps at typical times 1.54 less margin
set gate_enable_paths 10
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16            ;# first buffer of every tree, behind a gate's weak output
set clock_leaf_size 8                         ;# the kit's fanout limit
set clock_max_skew 0.25                       ;# ns, the builder's own share of the 0.6 ns target
set clock_build_fanout 6                      ;# while the tree is built, room for SRAM pins
set clock_pad_buffer sg13g2_buf_8             ;# delays the early taps
set clock_root_pad_buffer sg13g2_buf_16       ;# the pad that drives a padded tap's tree
set clock_balance_tolerance 0.05              ;# ns
set clock_fanout_limit 8
set sram_clock_lead_min 0.08                  ;# ns before the mean of the SRAM's interface registers, the smallest taken
set sram_clock_lead_max 0.3                   ;# ns, the largest lead taken first
set sram_clock_lead_fallback 0.4              ;# ns, review R8's bound, where no net up to 0.3 keeps the slew
set sram_clock_driver sg13g2_buf_16           ;# least drive of a net that an SRAM clock pin joins
set clock_insertion_target 3.0                ;# ns at the slow corner, the specification's
set clock_skew_target 0.6

# EXTRACTION
# As sign-off extracts: each cut at the technology LEF's resistance (the
# platform's estimate settings write a tenth of it into the database), and the
# capacitance of the slow and fast corners at sign-off's max and min RC, which
# it writes as the C_UNIT of its SPEF files. The typical corner takes the
# nominal extraction.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}   ;# ohm
set corner_capacitance_scale {slow 1.12 fast 0.88 typ 1.0}

# TIMING REPAIR
set setup_margin 0.1                          ;# ns, kept by hold repair, global routing reads worse than the placement
set setup_repair_margin 0.5                   ;# ns, sign-off reads the multiplier paths 0.1 ns below the flow
set hold_margin 0.05                          ;# ns, sign-off reads above the flow here
set hold_dont_use {sg13g2_buf_1 sg13g2_buf_2}  ;# left to the delay cells in hold repair
set sram_hold_uncertainty 0.05                ;# ns at the SRAM clock pins during hold repair, the constraints' own, since the ECO stage mends the rest on sign-off's parasitics
set electrical_margin 10                      ;# percent under the slew and capacitance limits, since extraction reads above the estimate

# ROUTING
# Capacity given up on each layer in global routing. Metal2 carries the
# cells' pin access, so it gives up the most. Metal5 gives up none, since its
# supply straps already take their tracks.
set route_layer_adjustments {Metal2 0.5 Metal3 0.45 Metal4 0.1 Metal5 0.0}
set overflow_allowance 0                      ;# gcell edges over the adjusted capacity at the end of global routing
set route_margin_limit 2                      ;# gcell edges over with one track less, release 1.4's count, the highest released
set antenna_cell sg13g2_antennanp
set antenna_margin 10                         ;# percent below the antenna ratios
set route_iterations 64
set route_time_limit 3600                     ;# s, a run that has not closed by then is stopped

# ECO
# Hold and electrical repair reuse the margins above. A piece of a pin band
# over place_density gives up its hold cells to the rows behind it.
set pin_band_depth 10.0                       ;# um past the halo on an SRAM's pin edge, three rows
set pin_band_piece 100.0                      ;# um along the pin edge, over which crowding is judged

# FINISH
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
