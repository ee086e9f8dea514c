source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 8.138 [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# The timing models set scan_paths_timed to leave both controls free, so that
# each model holds the shift arcs as well.
if {![info exists scan_paths_timed] || !$scan_paths_timed} {
  # Functional mode: flops take their D input, not the chain.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: resets come through their synchronizers.
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# SAMPLES IN
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.3 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$outside -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_output_delay {*}$outside -max 3.3 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# HOP COMMANDS
set_input_delay {*}$outside -max 3.7 [get_ports {hop_data[*] hop_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {hop_data[*] hop_valid}]
set_output_delay {*}$outside -max 3.7 [get_ports hop_ready]
set_output_delay {*}$outside -min 0.0 [get_ports hop_ready]

# RES AND ESTIMATES OUT
set_input_delay {*}$outside -max 4.1 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 4.1 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]

# SCAN PORTS ON CLK
# The chains are idle in this mode; their ports keep the shift budget's fifth
# of the period, so that every chain head and tail stays timed.
set_input_delay {*}$outside -max 1.63 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set_output_delay {*}$outside -max 1.63 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# REGISTER PORT
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 10.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# SCAN PORTS ON REG_CLK
# Chain 7 holds the reg_clk flops; the same fifth of the period applies.
set_input_delay {*}$outside -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS RESETS
# Both resets assert at any time and are released through two-stage
# synchronizers, so they get a bound of one core period and no hold check.
set_max_delay 8.138 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# No hold check on an asynchronous input; the bound above still holds.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# REGISTER BRIDGE
# The request and acknowledge cross through two-flop synchronizers, and the
# payload is held stable while the synchronized request is seen, so every
# path between the clocks is bounded by one core period.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between asynchronous clocks is meaningless; the bound above still holds.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge and read data cross back the same way.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between asynchronous clocks is meaningless; the bound above still holds.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
