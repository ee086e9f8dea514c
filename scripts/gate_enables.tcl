set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/load.tcl

set mode [setting_from_env GATE_MODE func]
set database [setting_from_env GATE_DB $results_dir/11_final.odb]
set spef [setting_from_env GATE_SPEF $results_dir/final_slow.spef]
foreach path [list $database $spef $root_dir/constraints/$mode.sdc] {
  if {![file exists $path]} {
    puts "FAIL gate enables: no file at $path"
    exit 1
  }
}

# LOAD
# One extraction serves both corners, as in the flow. The mode's own
# constraints hold the test controls by case analysis.
read_corner_libraries
read_db $database
set clock_tree_built 1
read_sdc $root_dir/constraints/$mode.sdc
source $platform_dir/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "Mode $mode, parasitics [file tail $spef], database [file tail $database]"

# GATE ENABLES
set setup [report_gate_enables max slow $gate_enable_paths $reports_dir/gate_setup_$mode.rpt]
set hold [report_gate_enables min fast $gate_enable_paths $reports_dir/gate_hold_$mode.rpt]
if {$setup eq "" || $hold eq ""} {
  puts "FAIL gate enables: no path reaches a gate in $mode"
  exit 1
}
puts [format "Gate enables in %s: setup %.3f ns at slow, hold %.3f ns at fast" $mode $setup $hold]
