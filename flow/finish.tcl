source [file join [file dirname [file normalize [info script]]] load.tcl]

set ::clock_tree_built 1
load_stage 10_1_eco both
set block [ord::get_db_block]

# TRUNK OBSTRUCTIONS
# The clock stage's obstructions beside the trunk's via stacks have served
# the router and go before the final database is written.
set obstructions [$block getObstructions]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "Removed [llength $obstructions] routing obstructions"

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports_dir/final_placement.rpt

# DATABASE AND NETLIST
save_stage 11_final
file copy -force $results_dir/11_final.def $results_dir/final.def
write_verilog -remove_cells $fill_cells $results_dir/11_final.v
write_sdc $results_dir/final.sdc

# PARASITICS
# At sign-off's max RC for the slow corner and min RC for the fast one.
read_signoff_extraction $results_dir/final {slow fast}

# FINAL TIMING
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 3
}
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $reports_dir/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $reports_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
