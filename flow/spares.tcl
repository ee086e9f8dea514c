source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 5_global_place
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [core_box] core_llx core_lly core_urx core_ury
lassign [site_size] site_width row_height

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
  lassign $a a_llx a_lly a_urx a_ury
  lassign $b b_llx b_lly b_urx b_ury
  return [expr {$a_llx < $b_urx && $b_llx < $a_urx && $a_lly < $b_ury && $b_lly < $a_ury}]
}

# KEEP-OUTS
# Macros with their halo and pin band, and the hard blockages (macro gaps and
# the trunk channel). A site keeps spare_clearance from all of them.
set keepouts {}
foreach {pattern master orientation faces} $macro_places {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set llx [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set lly [expr {[$box yMin] / double($dbu) - $macro_halo}]
    set urx [expr {[$box xMax] / double($dbu) + $macro_halo}]
    set ury [expr {[$box yMax] / double($dbu) + $macro_halo}]
    if {$faces eq "north"} {
      set ury [expr {$ury + $pin_band_depth}]
    } else {
      set lly [expr {$lly - $pin_band_depth}]
    }
    lappend keepouts [list $llx $lly $urx $ury]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Row segments by row index, since rows are cut around the macros.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {int(round(([$box yMin] / double($dbu) - $core_lly) / $row_height))}]
  dict lappend rows $index [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [$row getOrient]]
}

proc row_segment {index llx urx} {
  global rows
  if {![dict exists $rows $index]} {
    return ""
  }
  foreach segment [dict get $rows $index] {
    lassign $segment from to
    if {$llx >= $from && $urx <= $to} {
      return $segment
    }
  }
  return ""
}

# SITE LAYOUT
# The cells of a site stand side by side in two rows of about equal length.
# Each tie cell feeds at most spare_tie_fanout inputs.
set cells {}
set input_count 0
foreach {master count} $spare_mix {
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    error "no master $master"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list [regsub {^sg13g2_(.*)_\d+$} $master {\1}]_$index $master_object]
    foreach mterm [$master_object getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne $spare_clock_pin} {
        incr input_count
      }
    }
  }
}
set tie_master [[ord::get_db] findMaster $spare_tie]
set tie_count [expr {int(ceil($input_count / double($spare_tie_fanout)))}]
for {set index 0} {$index < $tie_count} {incr index} {
  lappend cells [list tie_$index $tie_master]
}

set total_width 0.0
foreach cell $cells {
  set total_width [expr {$total_width + [[lindex $cell 1] getWidth] / double($dbu)}]
}
set row_layout {{} {}}
set lower_width 0.0
foreach cell $cells {
  set width [expr {[[lindex $cell 1] getWidth] / double($dbu)}]
  if {$lower_width + $width / 2.0 <= $total_width / 2.0} {
    lset row_layout 0 [concat [lindex $row_layout 0] [list $cell]]
    set lower_width [expr {$lower_width + $width}]
  } else {
    lset row_layout 1 [concat [lindex $row_layout 1] [list $cell]]
  }
}
set site_width_um [expr {ceil(max($lower_width, $total_width - $lower_width) / $site_width) * $site_width}]

# GRID POINTS
# A point holds a site only where both rows run unbroken under it, clear of
# every keep-out.
lassign $spare_pitch pitch_x pitch_y
set columns [expr {int(floor(($core_urx - $core_llx) / $pitch_x))}]
set grid_rows [expr {int(floor(($core_ury - $core_lly) / $pitch_y))}]
set sites {}
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set x [expr {$core_llx + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_lly + ($grid_row + 0.5) * $pitch_y}]
    set row_index [expr {int(floor(($y - $core_lly) / $row_height))}]
    set llx [expr {$core_llx + round(($x - $site_width_um / 2.0 - $core_llx) / $site_width) * $site_width}]
    set urx [expr {$llx + $site_width_um}]
    set lly [expr {$core_lly + $row_index * $row_height}]
    set ury [expr {$lly + 2 * $row_height}]
    set clear [list [expr {$llx - $spare_clearance}] [expr {$lly - $spare_clearance}] \
      [expr {$urx + $spare_clearance}] [expr {$ury + $spare_clearance}]]
    set free 1
    foreach keepout $keepouts {
      if {[overlaps $clear $keepout]} {
        set free 0
        break
      }
    }
    if {!$free || [row_segment $row_index $llx $urx] eq "" ||
        [row_segment [expr {$row_index + 1}] $llx $urx] eq ""} {
      continue
    }
    lappend sites [list $column $grid_row $llx $row_index]
  }
}

if {[llength $sites] != $spare_site_count} {
  error "[llength $sites] spare sites, the settings plan $spare_site_count"
}

# SPARE CELLS
# Every input is tied low, so the flop is held in reset and its output is
# known from power-up. The timer reports a register with a tied clock as
# unclocked, which sign-off fails, so the flop's clock pin goes on the gated
# clock of the nearest fine clock gate of the core clock. It then sees an edge
# only when that gate opens, and costs almost no clock power. The spare flop
# has no scan input, so the stitch after the clock tree passes it over.
set spare_clock_gates {}
foreach inst [$block getInsts] {
  if {![string match $spare_clock_gate [$inst getName]]} {
    continue
  }
  set clock_in [[$inst findITerm CLK] getNet]
  if {$clock_in eq "NULL" || [$clock_in getName] eq $spare_excluded_clock} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend spare_clock_gates [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [[$inst findITerm GCLK] getNet]]
}
if {[llength $spare_clock_gates] == 0} {
  error "no clock gate matches $spare_clock_gate for the spare flops"
}

proc nearest_gated_clock {x y} {
  global spare_clock_gates
  set best ""
  set best_distance 1e30
  foreach gate $spare_clock_gates {
    lassign $gate gate_x gate_y net
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

set spares {}
foreach site $sites {
  lassign $site column grid_row llx row_index
  set prefix spare_${column}_${grid_row}
  set inputs {}
  set ties {}
  foreach row_cells $row_layout offset {0 1} {
    set segment [row_segment [expr {$row_index + $offset}] $llx [expr {$llx + $site_width_um}]]
    set x $llx
    set y [expr {$core_lly + ($row_index + $offset) * $row_height}]
    foreach cell $row_cells {
      lassign $cell suffix master
      set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
      $inst setOrient [lindex $segment 2]
      $inst setLocation [to_dbu $x] [to_dbu $y]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth] / double($dbu)}]
      lappend spares $inst
      if {$master eq $tie_master} {
        lappend ties $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq $spare_clock_pin} {
          $iterm connect [nearest_gated_clock $x $y]
        } elseif {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }
  set index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block ${prefix}_low_$index]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    incr index
  }
}

# The gates and ties are kept from repair and removal. The flops are left
# free, since the tree builder stops on a dont_touch sink when it moves the
# sink's clock pin onto a leaf net.
foreach inst $spares {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
global_connect

# LEGALIZE
# The spares stand on legal sites already. The rest of the design is still
# as globally placed, and is legalized round them.
detailed_placement
check_placement -verbose -report_file_name $reports_dir/spares_placement.rpt

# LIST
set spare_area 0.0
set list_file [open $results_dir/spares.txt w]
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $list_file [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
}
close $list_file
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
puts [format "Spares: %d sites of %d cells on a %g x %g um grid, %.0f um2, %.2f%% of the core" \
  [llength $sites] [llength $cells] $pitch_x $pitch_y $spare_area [expr {100.0 * $spare_area / $core_area}]]

save_stage 6_1_spares
