source [file join [file dirname [file normalize [info script]]] load.tcl]

set ::clock_tree_built 1
load_stage 9_global_route both
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# TRUNK RINGS
# Obstructions round the trunk's via stacks on Metal2, which the clock stage
# wrote, keep other wires at the rule's spacing. The finish stage removes them.
if {$trunk_wires} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set ring_file [open $results_dir/trunk_rings.txt]
  set rings 0
  foreach line [split [string trim [read $ring_file]] "\n"] {
    lassign $line layer xl yl xh yh
    odb::dbObstruction_create $block [$tech findLayer $layer] $xl $yl $xh $yh
    incr rings
  }
  close $ring_file
  if {$rings == 0} {
    error "no trunk rings in $results_dir/trunk_rings.txt"
  }
}

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/route_drc.rpt -droute_end_iter $route_iterations \
  -droute_time_limit $route_time_limit -verbose 1

# ANTENNAS
# A second round of diodes costs another route of the nets it touches.
if {[check_antennas -report_file $reports_dir/route_antennas.rpt] > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $reports_dir/route_drc.rpt -droute_end_iter $route_iterations \
    -droute_time_limit $route_time_limit -verbose 1
}
set antenna_faults [check_antennas -report_file $reports_dir/route_antennas.rpt]
set wiring_faults [check_wiring]
save_stage 10_detail_route

# TIMING ON EXTRACTED WIRES
read_signoff_extraction $results_dir/route
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $reports_dir/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $reports_dir/route_hold.rpt
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 3
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

set report [open $reports_dir/route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "Router markers $markers, antenna faults $antenna_faults, wiring faults $wiring_faults"
if {$markers > 0 || $antenna_faults > 0 || $wiring_faults > 0} {
  puts "FAIL: routing is not clean"
  exit 1
}
