source [file join [file dirname [file normalize [info script]]] load.tcl]

set ::clock_tree_built 1
load_stage 10_detail_route both
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The extraction rules hold one process corner, so both corners read the
# same file.
proc read_extraction {name} {
  global platform_dir results_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/$name.spef
  }
}

proc timing_figures {} {
  set figures {}
  foreach corner {slow fast} {
    dict set figures "setup $corner" [format %.3f [worst_slack -max -corner $corner]]
    dict set figures "hold $corner" [format %.3f [worst_slack -min -corner $corner]]
  }
  dict set figures "slew faults" [sta::max_slew_violation_count]
  dict set figures "capacitance faults" [sta::max_capacitance_violation_count]
  dict set figures "fanout faults" [sta::max_fanout_violation_count]
  return $figures
}

# The rows right past a macro's halo on its pin edge, where the SRAM pins'
# wires leave the macro: {name xmin ymin xmax ymax} in database units.
proc pin_bands {} {
  global block dbu macro_halo pin_band_depth
  set halo [expr {round($macro_halo * $dbu)}]
  set depth [expr {round($pin_band_depth * $dbu)}]
  set bands {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pin_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        set pin_box [$iterm getBBox]
        set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr pins
      }
    }
    if {$pin_y / $pins > ([$box yMin] + [$box yMax]) / 2.0} {
      set ymin [expr {[$box yMax] + $halo}]
      set ymax [expr {$ymin + $depth}]
    } else {
      set ymax [expr {[$box yMin] - $halo}]
      set ymin [expr {$ymax - $depth}]
    }
    lappend bands [list [$inst getName] [$box xMin] $ymin [$box xMax] $ymax]
  }
  return $bands
}

# Cells, hold cells and cell density of each pin band, by cell centre.
proc band_figures {bands} {
  global block
  set figures {}
  foreach band $bands {
    dict set figures [lindex $band 0] {0 0 0.0}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach band $bands {
      lassign $band name xmin ymin xmax ymax
      if {$x < $xmin || $x >= $xmax || $y < $ymin || $y >= $ymax} {
        continue
      }
      lassign [dict get $figures $name] cells holds area
      incr cells
      if {[string match hold* [$inst getName]]} {
        incr holds
      }
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
      dict set figures $name [list $cells $holds $area]
      break
    }
  }
  foreach band $bands {
    lassign $band name xmin ymin xmax ymax
    lassign [dict get $figures $name] cells holds area
    set density [expr {$area / (double($xmax - $xmin) * ($ymax - $ymin))}]
    dict set figures $name [list $cells $holds [format %.3f $density]]
  }
  return $figures
}

proc placement_snapshot {} {
  global block
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}

# FIGURES BEFORE
read_extraction eco_before
set timing_before [timing_figures]
set bands [pin_bands]
set bands_before [band_figures $bands]
set snapshot [placement_snapshot]

# REPAIR
# Hold repair keeps the setup margin of the earlier stages, so it never
# spends setup slack that the routed wires still need.
global_route -start_incremental
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# PIN BANDS
# A band fuller than the placer's density target, once the repair has added
# its cells, leaves too little room for the SRAM pins' wires. Its hold cells,
# and the cells that this stage adds or resizes there, move to the rows behind
# it. A hold cell's delay hardly depends on where it stands, and the longer
# wire to the SRAM pin only adds hold slack.
set bands_repaired [band_figures $bands]
set crowded {}
foreach band $bands {
  set name [lindex $band 0]
  if {[lindex [dict get $bands_repaired $name] 2] > $place_density} {
    lappend crowded $band
  }
}
set band_blockages {}
foreach band $crowded {
  lassign $band name xmin ymin xmax ymax
  lappend band_blockages [odb::dbBlockage_create $block $xmin $ymin $xmax $ymax]
}
set free_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  set moves [expr {![dict exists $snapshot $name] ||
    [dict get $snapshot $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]}]
  if {!$moves && [string match hold* $name]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach band $crowded {
      lassign $band band_name xmin ymin xmax ymax
      if {$x >= $xmin && $x < $xmax && $y >= $ymin && $y < $ymax} {
        set moves 1
      }
    }
  }
  if {$moves} {
    lappend free_cells $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}

# LEGALIZE
# Only new, resized and hold cells may move; every other cell keeps its
# place and its wires.
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach blockage $band_blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose -report_file_name $reports_dir/eco_placement.rpt

# TOUCHED NETS
set changed_cells 0
set touched_nets {}
foreach inst $free_cells {
  set name [$inst getName]
  if {[dict exists $snapshot $name] &&
      [dict get $snapshot $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO changed or moved $changed_cells cells, rerouting [dict size $touched_nets] nets"

# ROUTE
global_route -end_incremental
detailed_route -output_drc $reports_dir/eco_drc.rpt -droute_end_iter $route_iterations \
  -droute_time_limit $route_time_limit -verbose 1
if {[check_antennas -report_file $reports_dir/eco_antennas.rpt] > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $reports_dir/eco_drc.rpt -droute_end_iter $route_iterations \
    -droute_time_limit $route_time_limit -verbose 1
}
set antenna_faults [check_antennas -report_file $reports_dir/eco_antennas.rpt]
set wiring_faults [check_wiring]
save_stage 10_1_eco

# FIGURES AFTER
read_extraction eco_after
set timing_after [timing_figures]
set bands_after [band_figures $bands]
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $reports_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

set report [open $reports_dir/eco.rpt w]
puts $report [format "%-20s %10s %10s" Figure Before After]
dict for {figure value} $timing_before {
  puts $report [format "%-20s %10s %10s" $figure $value [dict get $timing_after $figure]]
}
puts $report ""
puts $report [format "%-32s %16s %16s %16s" "Pin band" "Cells" "Hold cells" "Density"]
foreach band $bands {
  set name [lindex $band 0]
  lassign [dict get $bands_before $name] cells_before holds_before density_before
  lassign [dict get $bands_after $name] cells_after holds_after density_after
  puts $report [format "%-32s %7d to %-6d %7d to %-6d %7s to %-6s" $name $cells_before $cells_after \
    $holds_before $holds_after $density_before $density_after]
}
puts $report ""
puts $report "Crowded bands: [llength $crowded], changed or moved cells: $changed_cells, rerouted nets: [dict size $touched_nets]"
close $report
set report [open $reports_dir/eco.rpt]
puts [read $report]
close $report

# CHECKS
set faults {}
set drc_report [open $reports_dir/eco_drc.rpt]
set markers [regexp -all {violation type} [read $drc_report]]
close $drc_report
if {$markers > 0 || $antenna_faults > 0 || $wiring_faults > 0} {
  lappend faults "routing is not clean: $markers router markers, $antenna_faults antenna faults, $wiring_faults wiring faults"
}
foreach corner {slow fast} {
  if {[dict get $timing_after "hold $corner"] < 0} {
    lappend faults "hold misses at the $corner corner"
  }
}
foreach figure {"slew faults" "capacitance faults" "fanout faults"} {
  if {[dict get $timing_after $figure] > 0} {
    lappend faults "[dict get $timing_after $figure] $figure"
  }
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAIL: $fault"
  }
  exit 1
}
puts "ECO checks pass"
