source [file join [file dirname [file normalize [info script]]] load.tcl]

read_physical_libraries
read_timing_libraries
read_verilog $netlist
link_design $design_top
read_constraints

# AREA OF THE SCAN NETLIST
set twins [scan_twin_map]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[dict exists $twins [$master getName]]} {
    incr flop_count
    set twin [dict get $twins [$master getName]]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}
set logic_area [expr {$cell_area + $scan_growth + $hold_cell_area}]
set core_area [expr {($logic_area + $macro_area) / $target_utilization}]
puts [format "Cells %.0f um2, scan growth %.0f um2 (%d flops), hold cells %.0f um2, macros %.0f um2" \
  $cell_area $scan_growth $flop_count $hold_cell_area $macro_area]

# OUTLINE
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_master $found
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_width [expr {sqrt($core_area * $aspect_ratio)}]
  set core_height [expr {$core_width / $aspect_ratio}]
}
# Up to whole sites and rows, where a size already on the grid stays as it is.
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set core_llx [expr {ceil($core_margin / $site_width) * $site_width}]
set core_lly [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_llx}]
set die_height [expr {$core_height + 2 * $core_lly}]
puts [format "Core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($logic_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly [expr {$core_llx + $core_width}] [expr {$core_lly + $core_height}]]

# TRACKS
# Metal1 to Metal5 tracks sit on the cell grid, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

save_stage 1_floorplan
