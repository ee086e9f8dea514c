source [file join [file dirname [file normalize [info script]]] load.tcl]

set ::clock_tree_built 1
load_stage 8_1_scan_stitch both
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# LAYER CAPACITY
# Metal2 carries the cells' pin access, so it gives up the most.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# A route that overflows is saved all the same, for its congestion map, and
# the stage then fails. The repairs below move cells, so the nets are routed
# afresh after them rather than incrementally, which left single edges full.
# Nets are routed by congestion alone: routed by slack, the critical nets kept
# to the corners of the state memories and left an edge a track over there.
global_route -congestion_report_file $reports_dir/congestion.rpt -allow_congestion -verbose -critical_nets_percentage 0

# TAPS ON GLOBAL ROUTES
# Each tap's tree is built alone, so the taps are balanced here, on the
# routes, before hold repair sees the paths between them. Placement
# estimates read a die-wide tree's long wires 0.3 ns faster than the routes
# do, so no tap is padded before this. The ECO stage trims the balance on the
# routed wires.
estimate_parasitics -global_routing
set tap_nets {}
foreach net [$block getNets] {
  if {[regexp {^clock_tap_(group|gate)_[0-9]+$} [$net getName]]} {
    lappend tap_nets $net
  }
}
if {[llength $tap_nets] == 0} {
  error "no clock taps"
}
foreach pad [pad_early_taps $tap_nets clock_route_pad {estimate_parasitics -global_routing}] {
  set_dont_touch $pad
}
detailed_placement

# REPAIR ON GLOBAL ROUTES
# Detours round the macros load the SRAM outputs past their capacitance limit.
estimate_parasitics -global_routing
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_repair_margin -skip_pin_swap
read_hold_modes
estimate_parasitics -global_routing
repair_hold
detailed_placement

# The router writes the congestion report only when edges overflow, so a
# report left from the first route or an earlier run must not be read.
set congestion_report $reports_dir/congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -critical_nets_percentage 0
set overflow 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  set overflow [regexp -all {violation type} [read $report]]
  close $report
}

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $reports_dir/global_route_antennas.rpt

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $reports_dir/global_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $reports_dir/global_route_hold.rpt
report_failing_paths -format tsv -max_count 200 -file $reports_dir/global_route_failing_paths.tsv
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 3
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 9_global_route
puts "Global route overflow on $overflow gcell edges, $overflow_allowance allowed"
if {$overflow > $overflow_allowance} {
  puts "FAIL: global route overflows"
  exit 1
}
