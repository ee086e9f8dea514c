source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 3_scan_swap
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [core_box] core_llx core_lly core_urx core_ury
set centre_x [expr {($core_llx + $core_urx) / 2.0}]
set centre_y [expr {($core_lly + $core_ury) / 2.0}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAIL POSITIONS
# Metal5 runs along the rails. A strap over a rail of the other net would cut
# that rail's via stacks along its whole length, so each strap is centred on a
# rail of its own net.
lassign [site_size] - row_height
set first_row [lindex [$block getRows] 0]
set first_index [expr {round(([[$first_row getBBox] yMin] / double($dbu) - $core_lly) / $row_height)}]
set vss_row_parity [expr {($first_index + ([$first_row getOrient] eq "R0" ? 0 : 1)) % 2}]
proc rail_y {net near} {
  global core_lly row_height vss_row_parity
  set index [expr {round(($near - $core_lly) / $row_height)}]
  set parity [expr {$net eq "VSS" ? $vss_row_parity : 1 - $vss_row_parity}]
  if {$index % 2 != $parity} {
    incr index
  }
  return [expr {$core_lly + $index * $row_height}]
}

# CORE GRID
# The VDD strap of one pitch runs through the core's centre, so the centre tap
# sits on a strap of its own net.
set top_offset [expr {fmod($centre_x - $core_llx + $top_strap_pitch / 2.0, $top_strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins $tap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# SRAM GRIDS
# Metal5 crosses the upright Metal4 supply pins of every SRAM. VDDARRAY! of
# the 64x64 memories spans only 18.9 um, so their straps are twice as dense.
define_pdn_grid -name sram -macro -default -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

define_pdn_grid -name state_sram -macro -cells {RM_IHPSG13_1P_64x64_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid state_sram -layer Metal5 -width $macro_strap_width -pitch $state_strap_pitch \
  -offset [expr {$state_strap_pitch / 4.0}]
add_pdn_connect -grid state_sram -layers {Metal4 Metal5}
add_pdn_connect -grid state_sram -layers {Metal5 TopMetal1}

pdngen

# METAL5 OVER THE LOGIC
# pdngen can't lay Metal5 along the rails of its own core grid (it reports the
# rows beside the macros as unrepairable channels), so these straps are drawn
# here and joined to TopMetal1 by a second pass over the existing wires.
proc add_strap {net_name layer_name llx lly urx ury} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer_name] \
    [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}] STRIPE
}

proc free_spans {llx urx lly ury keepouts} {
  set spans [list [list $llx $urx]]
  foreach box $keepouts {
    lassign $box box_llx box_lly box_urx box_ury
    if {$box_ury <= $lly || $box_lly >= $ury} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span from to
      if {$box_urx <= $from || $box_llx >= $to} {
        lappend cut $span
        continue
      }
      if {$box_llx > $from} { lappend cut [list $from $box_llx] }
      if {$box_urx < $to} { lappend cut [list $box_urx $to] }
    }
    set spans $cut
  }
  return $spans
}

set macro_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_keepouts [list [expr {[$box xMin] / double($dbu) - $macro_halo}] \
      [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}

# A piece shorter than the TopMetal1 pitch may miss every strap of its net.
proc add_metal5_straps {net first_y last_y pitch width llx urx} {
  global macro_keepouts top_strap_pitch
  set min_length $top_strap_pitch
  for {set y $first_y} {$y <= $last_y} {set y [expr {$y + $pitch}]} {
    set lly [expr {$y - $width / 2.0}]
    set ury [expr {$y + $width / 2.0}]
    foreach span [free_spans $llx $urx $lly $ury $macro_keepouts] {
      lassign $span from to
      if {$to - $from >= $min_length} {
        add_strap $net Metal5 $from $lly $to $ury
      }
    }
  }
}

set vss_first [rail_y VSS [expr {$core_lly + $metal5_strap_pitch / 4.0}]]
# A VDD strap sits an odd number of rows above a VSS strap, near half a pitch.
proc rows_of_parity {length parity} {
  global row_height
  set rows [expr {int(round($length / $row_height))}]
  if {$rows % 2 != $parity} {
    incr rows -1
  }
  return $rows
}
set vdd_first [expr {$vss_first + [rows_of_parity [expr {$metal5_strap_pitch / 2.0}] 1] * $row_height}]
add_metal5_straps VSS $vss_first $core_ury $metal5_strap_pitch $metal5_strap_width $core_llx $core_urx
add_metal5_straps VDD $vdd_first $core_ury $metal5_strap_pitch $metal5_strap_width $core_llx $core_urx

# CENTRE TAP SPREADER
# About half of each rail's current enters at the centre tap. A wide TopMetal1
# strap and Metal5 at twice the density carry it out before it reaches the rails.
proc top_straps {net_name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $::tap_layer} {
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return $straps
}

# Short straps that pdngen adds between macros are passed over.
proc nearest_strap {net_name x y} {
  global core_lly core_ury
  set best {}
  foreach strap [top_straps $net_name] {
    lassign $strap llx lly urx ury
    if {$y < $lly || $y > $ury || $ury - $lly < ($core_ury - $core_lly) / 2.0} {
      continue
    }
    set distance [expr {abs(($llx + $urx) / 2.0 - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $strap]
    }
  }
  return [lindex $best 1]
}

# Widens both nets' straps nearest the point and doubles Metal5 around it.
proc spread_tap {x y} {
  global core_llx core_lly core_urx core_ury spreader_half_span spreader_strap_width tap_layer
  global vss_first row_height metal5_strap_pitch spreader_metal5_width
  set llx [expr {max($core_llx, $x - $spreader_half_span)}]
  set urx [expr {min($core_urx, $x + $spreader_half_span)}]
  set lly [expr {max($core_lly, $y - $spreader_half_span)}]
  set ury [expr {min($core_ury, $y + $spreader_half_span)}]
  set centres {}
  foreach net {VDD VSS} {
    lassign [nearest_strap $net $x $y] strap_llx - strap_urx -
    set strap [expr {($strap_llx + $strap_urx) / 2.0}]
    add_strap $net $tap_layer [expr {$strap - $spreader_strap_width / 2.0}] $lly \
      [expr {$strap + $spreader_strap_width / 2.0}] $ury
    dict set centres $net $strap
  }
  # The extra straps fall halfway between the regular ones, on rails of their own net.
  foreach {net rows} [list VSS [rows_of_parity [expr {$metal5_strap_pitch / 4.0}] 0] \
      VDD [rows_of_parity [expr {3 * $metal5_strap_pitch / 4.0}] 1]] {
    set first [expr {$vss_first + $rows * $row_height}]
    while {$first < $lly} {
      set first [expr {$first + $metal5_strap_pitch}]
    }
    add_metal5_straps $net $first $ury $metal5_strap_pitch $spreader_metal5_width $llx $urx
  }
  return $centres
}

set south_y [expr {$core_lly + $tap_inset}]
set north_y [expr {$core_ury - $tap_inset}]
array set strap_x [spread_tap $centre_x $centre_y]

# CORNER TAPS
# Macros fill the corners, so a corner tap's current leaves sideways through
# the first few Metal5 straps past them. Near each corner those straps are as
# wide as the spreader's.
set tap_points [list $core_llx $south_y $core_urx $south_y $core_llx $north_y $core_urx $north_y]
foreach {x y} $tap_points {
  set lly [expr {max($core_lly, $y - $corner_reach)}]
  set ury [expr {min($core_ury, $y + $corner_reach)}]
  foreach {net first} [list VSS $vss_first VDD $vdd_first] {
    while {$first < $lly} {
      set first [expr {$first + $metal5_strap_pitch}]
    }
    add_metal5_straps $net $first $ury $metal5_strap_pitch $spreader_metal5_width \
      [expr {max($core_llx, $x - $corner_reach)}] [expr {min($core_urx, $x + $corner_reach)}]
  }
}

pdngen -reset
define_pdn_grid -existing -name drawn
add_pdn_connect -grid drawn -layers {Metal5 TopMetal1}
pdngen

# FOLLOW-PIN STACKS OFF THE TAP STRAP
# Near the centre tap the rails would take the tap current straight down, so
# the stacks below Metal5 under each net's tap strap are removed there, unless
# remove_centre_stacks is 0.
set removed 0
if {$remove_centre_stacks} {
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set bottom [$via getBottomLayer]
        if {abs($x - $strap_x($net)) <= $spreader_strap_width / 2.0 && abs($y - $centre_y) <= $tap_via_keepout
            && [$bottom getRoutingLevel] < 5} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
}
puts "Removed $removed follow-pin vias under the centre tap straps"

# TAPS
# Five taps a rail, on TopMetal1 straps of the rail's own net: the full strap
# nearest each core corner, a few microns inside the core, and the centre strap.
set tap_file [open $results_dir/taps.txt w]
foreach net {VDD VSS} {
  foreach {x y} $tap_points {
    lassign [nearest_strap $net $x $y] llx - urx -
    puts $tap_file [format "%s %s %.2f %.2f" $net $tap_layer [expr {($llx + $urx) / 2.0}] $y]
  }
  puts $tap_file [format "%s %s %.2f %.2f" $net $tap_layer $strap_x($net) $centre_y]
}
close $tap_file
puts [exec cat $results_dir/taps.txt]

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports_dir/grid_$net.rpt
}

save_stage 4_grid
