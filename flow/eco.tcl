source [file join [file dirname [file normalize [info script]]] load.tcl]

set ::clock_tree_built 1
load_stage 10_detail_route both
read_hold_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc read_extraction {name} {
  global results_dir
  read_signoff_extraction $results_dir/$name
}

proc timing_figures {} {
  set figures {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    dict set figures "setup $name" [format %.3f [worst_slack -max -scene $name]]
    dict set figures "hold $name" [format %.3f [worst_slack -min -scene $name]]
  }
  dict set figures "slew faults" [sta::max_slew_violation_count]
  dict set figures "capacitance faults" [sta::max_capacitance_violation_count]
  dict set figures "fanout faults" [sta::max_fanout_violation_count]
  return $figures
}

# Rows from offset to offset plus depth (um) past each macro's pin edge:
# {name xmin ymin xmax ymax away} in database units, where away is 1 if the
# band lies above the macro and -1 if below.
proc pin_bands {offset depth} {
  global block dbu
  set halo [expr {round($offset * $dbu)}]
  set depth [expr {round($depth * $dbu)}]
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
      set away 1
    } else {
      set ymax [expr {[$box yMin] - $halo}]
      set ymin [expr {$ymax - $depth}]
      set away -1
    }
    lappend bands [list [$inst getName] [$box xMin] $ymin [$box xMax] $ymax $away]
  }
  return $bands
}

# Each band cut into equal pieces about width um long, named macro/index,
# since crowding along a pin edge is local.
proc split_bands {bands width} {
  global dbu
  set pieces {}
  foreach band $bands {
    lassign $band name xmin ymin xmax ymax away
    set count [expr {max(1, round(($xmax - $xmin) / ($width * $dbu)))}]
    for {set index 0} {$index < $count} {incr index} {
      set piece_xmin [expr {$xmin + ($xmax - $xmin) * $index / $count}]
      set piece_xmax [expr {$xmin + ($xmax - $xmin) * ($index + 1) / $count}]
      lappend pieces [list $name/$index $piece_xmin $ymin $piece_xmax $ymax $away]
    }
  }
  return $pieces
}

# Cells, hold cells, tie cells, other buffers and delay cells outside the
# clock tree, and cell density of each band, by cell centre.
proc band_figures {bands} {
  global block
  set figures {}
  foreach band $bands {
    dict set figures [lindex $band 0] {0 0 0 0 0.0}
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
      lassign [dict get $figures $name] cells holds ties buffers area
      incr cells
      set inst_name [$inst getName]
      set master_name [$master getName]
      if {[string match hold* $inst_name]} {
        incr holds
      } elseif {[string match *tie* $master_name]} {
        incr ties
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master_name] && ![regexp {^(clk|clock)} $inst_name]} {
        incr buffers
      }
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
      dict set figures $name [list $cells $holds $ties $buffers $area]
      break
    }
  }
  foreach band $bands {
    lassign $band name xmin ymin xmax ymax
    lassign [dict get $figures $name] cells holds ties buffers area
    set density [expr {$area / (double($xmax - $xmin) * ($ymax - $ymin))}]
    dict set figures $name [list $cells $holds $ties $buffers [format %.3f $density]]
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

proc hold_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# FIGURES BEFORE
read_extraction eco_before
set hold_cells_before [hold_cell_count]
set timing_before [timing_figures]
set bands [pin_bands $macro_halo $pin_band_depth]
set bands_before [band_figures $bands]
set snapshot [placement_snapshot]

# REPAIR
# Hold repair keeps the setup margin of the earlier stages, so it never
# spends setup slack that the routed wires still need.
global_route -start_incremental

# TAP BALANCE
# The taps were balanced on global routes, which read them up to 0.14 ns
# apart from the routed wires. On the routed wires, as sign-off extracts
# them, an early tap gets pads at its root here, before hold repair. The new
# nets between pads are a few microns long and count as ideal until the
# extraction after routing.
set tap_nets {}
foreach net [$block getNets] {
  if {[regexp {^clock_tap_(group|gate)_[0-9]+$} [$net getName]]} {
    lappend tap_nets $net
  }
}
if {[llength $tap_nets] == 0} {
  error "no clock taps"
}
foreach pad [pad_early_taps $tap_nets clock_eco_pad {}] {
  set_dont_touch $pad
}

repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_hold

# PIN BANDS
# A piece of a band fuller than the placer's density target, once the repair
# has added its cells, leaves too little room for the SRAM pins' wires. Its
# hold cells, and the cells that this stage adds or resizes there, move to
# the rows of twice its depth behind it, if these stay under the target with
# them. A hold cell's delay hardly depends on where it stands, and the longer
# wire to the SRAM pin only adds hold slack.
set pieces [split_bands $bands $pin_band_piece]
set rears [split_bands [pin_bands [expr {$macro_halo + $pin_band_depth}] [expr {2 * $pin_band_depth}]] \
  $pin_band_piece]
set pieces_repaired [band_figures $pieces]
set rears_repaired [band_figures $rears]

# The cells leaving a piece are dealt out in order of x over the rows behind
# it, since the legalizer alone stacks them all in the first free row.
set row_height [expr {round([lindex [site_size] 1] * $dbu)}]
set spread_rows [expr {int(2 * $pin_band_depth * $dbu / $row_height)}]
set band_blockages {}
set band_moves {}
foreach piece $pieces rear $rears {
  lassign $piece name xmin ymin xmax ymax away
  set density [lindex [dict get $pieces_repaired $name] 4]
  if {$density <= $place_density} {
    continue
  }
  set leaving {}
  set leaving_area 0.0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $xmin || $x >= $xmax || $y < $ymin || $y >= $ymax} {
      continue
    }
    if {[string match hold* $inst_name] || ![dict exists $snapshot $inst_name] ||
        [dict get $snapshot $inst_name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      lappend leaving [list $x $inst]
      set master [$inst getMaster]
      set leaving_area [expr {$leaving_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  lassign $rear rear_name rear_xmin rear_ymin rear_xmax rear_ymax
  set rear_area [expr {double($rear_xmax - $rear_xmin) * ($rear_ymax - $rear_ymin)}]
  set rear_density [expr {[lindex [dict get $rears_repaired $rear_name] 4] + $leaving_area / $rear_area}]
  set move [format "%-36s %.3f, %3d cells to go, rows behind %.3f with them" $name $density \
    [llength $leaving] $rear_density]
  if {$rear_density > $place_density} {
    dict set band_moves $name "$move, kept"
    continue
  }
  dict set band_moves $name "$move, moved"
  lappend band_blockages [odb::dbBlockage_create $block $xmin $ymin $xmax $ymax]
  set index 0
  foreach item [lsort -integer -index 0 $leaving] {
    set inst [lindex $item 1]
    set row [expr {$index % $spread_rows}]
    if {$away > 0} {
      set y [expr {$ymax + $row * $row_height}]
    } else {
      set y [expr {$ymin - ($row + 1) * $row_height}]
    }
    $inst setLocation [lindex [$inst getLocation] 0] $y
    incr index
  }
}

# LOCK UNCHANGED CELLS
set free_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $snapshot $name] ||
      [dict get $snapshot $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    lappend free_cells $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}

# LEGALIZE
# Only new, resized and moved cells are placed again. Every other cell keeps
# its place and its wires.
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
puts $report [format "%-32s %12s %12s %12s %12s %16s" "Pin band" Cells "Hold cells" "Tie cells" Buffers Density]
foreach band $bands {
  set name [lindex $band 0]
  set line [format %-32s $name]
  foreach before [dict get $bands_before $name] after [dict get $bands_after $name] width {12 12 12 12 16} {
    append line [format " %${width}s" "$before to $after"]
  }
  puts $report $line
}
puts $report ""
puts $report "Pieces over the density target after repair:"
dict for {name move} $band_moves {
  puts $report $move
}
puts $report "Changed or moved cells: $changed_cells, rerouted nets: [dict size $touched_nets]"
puts $report "Hold cells: $hold_cells_before before, [hold_cell_count] after"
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
# The tap pads move whole taps after the earlier stages' setup repair, so
# setup is held here too.
foreach scene [get_scenes] {
  set name [get_name $scene]
  if {[dict get $timing_after "hold $name"] < 0} {
    lappend faults "hold misses in scene $name"
  }
  if {[dict get $timing_after "setup $name"] < 0} {
    lappend faults "setup misses in scene $name"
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
