source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 7_detail_place both
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [core_box] core_llx core_lly core_urx core_ury
lassign [site_size] site_width row_height
set core_middle_x [expr {($core_llx + $core_urx) / 2.0}]
set core_middle_y [expr {($core_lly + $core_ury) / 2.0}]

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Places a fixed buffer on the row and site grid at (x, y) um, between two nets.
# It is flipped so that its input lies on the west side, facing the driver
# of the eastward trunk.
proc add_clock_buffer {name master_name x y input_net output_net} {
  global core_llx core_lly site_width row_height
  set block [ord::get_db_block]
  set x [expr {$core_llx + round(($x - $core_llx) / $site_width) * $site_width}]
  set row_index [expr {int(round(($y - $core_lly) / $row_height))}]
  set y [expr {$core_lly + $row_index * $row_height}]
  set orient [expr {$row_index % 2 ? "R180" : "MY"}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus LOCKED
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  return $inst
}

# PORT BUFFERS
# Every port that switches meets a buffer first. The clock ports are left out
# here: clk feeds the trunk and reg_clk its own tree, and the reset and test
# ports have theirs from the placement stage.
buffer_ports -inputs -outputs

# SPARE FLOPS OFF THE TREE
# The spare flops stand on their own grid across the die, each on the gated
# clock of the nearest fine gate. On that net they would pull the gate away
# from its registers, so they are off while the gates are placed.
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match $clock_spare_flops [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm $spare_clock_pin]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend spare_flops [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# CLOCK GATES BY THEIR REGISTERS
# Each gate moves to the centroid of the clock pins that it drives, before
# the tree is built, so that its tree starts among its registers. Gates
# behind other gates go first, so that a unit gate follows the new places
# of its child gates.
set clock_gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend clock_gates $inst
  }
}
set placed_gates {}
set gate_moves {}
while {[dict size $placed_gates] < [llength $clock_gates]} {
  set progress 0
  foreach gate $clock_gates {
    if {[dict exists $placed_gates [$gate getName]]} {
      continue
    }
    set points {}
    set ready 1
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_clock_gate $load] && ![dict exists $placed_gates [$load getName]]} {
        set ready 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$load getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend points [list $x $y]
    }
    if {!$ready} {
      continue
    }
    set box [$gate getBBox]
    set old_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set old_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x $old_x
    set y $old_y
    if {[llength $points] > 0} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    }
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    dict set placed_gates [$gate getName] 1
    lappend gate_moves [list [$gate getName] [llength $points] \
      [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set progress 1
  }
  if {!$progress} {
    error "clock gates drive each other in a loop"
  }
}
set moves [lsort -real [lmap move $gate_moves {lindex $move 2}]]
if {[llength $moves] > 0} {
  puts [format "Clock gates %d moved to their registers, median %.0f um, farthest %.0f um" [llength $moves] \
    [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]]
}
set report [open $reports_dir/clock_gates.rpt w]
puts $report [format "%-48s %6s %10s %16s" Gate Loads "Moved (um)" "Centroid (um)"]
foreach move $gate_moves {
  lassign $move name loads distance x y
  puts $report [format "%-48s %6d %10.1f %7.1f, %7.1f" $name $loads $distance $x $y]
}
close $report
detailed_placement

# SRAM CLOCK PINS OFF THE TREE
# The builder would put the SRAMs on a tree of their own. They go back on the
# register tree once it is built, each beside its interface registers.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# TRUNK
# From the clk pin north in the channel west of the state memories to the
# FFT band, then east along the band to the middle of the core.
set trunk_x [expr {$core_llx + ($trunk_channel - $macro_halo) / 2.0}]
set band_y [expr {$core_middle_y + $fft_band_offset}]
set trunk_points {}
set north_steps [expr {int(ceil(($band_y - $core_lly) / $trunk_step))}]
for {set step 0} {$step < $north_steps} {incr step} {
  lappend trunk_points [list $trunk_x [expr {$core_lly + $step * ($band_y - $core_lly) / $north_steps}]]
}
set east_steps [expr {int(ceil(($core_middle_x - $trunk_x) / $trunk_step))}]
for {set step 0} {$step <= $east_steps} {incr step} {
  lappend trunk_points [list [expr {$trunk_x + $step * ($core_middle_x - $trunk_x) / $east_steps}] $band_y]
}

set clock_net [$block findNet clk]
set clock_sinks [$clock_net getITerms]
set trunk_nets [list $clock_net]
set input_net $clock_net
set index 0
foreach point $trunk_points {
  set output_net [odb::dbNet_create $block clock_trunk_$index]
  $output_net setSigType CLOCK
  lassign $point x y
  add_clock_buffer clock_trunk_buffer_$index $trunk_buffer $x $y $input_net $output_net
  lappend trunk_nets $output_net
  set input_net $output_net
  incr index
}
set branch_net $input_net

# BRANCH
# The ungated sinks are split by location into groups of about
# clock_tap_sinks, and each group gets a tap of its own, so that every tap
# drives registers that are really there. The ungated sinks are the ungated
# registers and the clock gates on clk with at most clock_gate_tap_sinks
# registers behind them. A larger gate gets a tap of its own, since its
# deep tree and the gate's delay would push every other register of a group
# later. The taps stand side by side in the row above the last trunk buffer.
set ungated_sinks {}
set gate_sinks {}
foreach iterm $clock_sinks {
  set inst [$iterm getInst]
  if {[$iterm getNet] eq "NULL" || [$inst getName] eq "clock_trunk_buffer_0"} {
    continue
  }
  lassign [$inst getLocation] x y
  set registers 0
  if {[is_clock_gate $inst]} {
    set registers [llength [clock_sinks_below [[$inst findITerm GCLK] getNet]]]
  }
  if {$registers > $clock_gate_tap_sinks} {
    lappend gate_sinks [list $registers $x $y $iterm]
  } else {
    lappend ungated_sinks [list $x $y $iterm [expr {max(1, $registers)}]]
  }
}

# The branch drives at most clock_fanout_limit taps, so past that the
# smallest of the large gates join the groups.
# A small gate counts with the registers behind it, since its tree hangs on
# the group's tap.
proc sink_weight {sinks} {
  return [tcl::mathop::+ 0 {*}[lmap sink $sinks {lindex $sink 3}]]
}

while {[llength $gate_sinks] > 0 && [llength $gate_sinks] +
       max(1, int(round([sink_weight $ungated_sinks] / double($clock_tap_sinks)))) > $clock_fanout_limit} {
  set smallest [lindex [lsort -integer -index 0 $gate_sinks] 0]
  lassign $smallest registers x y iterm
  lappend ungated_sinks [list $x $y $iterm $registers]
  set gate_sinks [lsearch -all -inline -not -exact $gate_sinks $smallest]
}
set gate_sinks [lmap sink $gate_sinks {lassign $sink registers x y iterm; list $x $y $iterm $registers}]

# Cuts the sinks at a weighted quantile of the longer side of their box, in
# proportion to the groups on each side.
proc split_by_location {sinks groups} {
  if {$groups <= 1 || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set first [expr {$groups / 2}]
  set wanted [expr {[sink_weight $sorted] * double($first) / $groups}]
  set cut 0
  set weight 0
  foreach sink $sorted {
    if {$cut > 0 && $weight + [lindex $sink 3] / 2.0 > $wanted} {
      break
    }
    set weight [expr {$weight + [lindex $sink 3]}]
    incr cut
  }
  set cut [expr {min($cut, [llength $sorted] - 1)}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [split_by_location [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

set group_count [expr {max(1, int(round([sink_weight $ungated_sinks] / double($clock_tap_sinks))))}]
set tap_groups [split_by_location $ungated_sinks $group_count]
foreach gate $gate_sinks {
  lappend tap_groups [list $gate]
}

set tap_width [expr {[[[ord::get_db] findMaster $trunk_buffer] getWidth] / double($dbu)}]
set tap_pitch [expr {$tap_width + 3.0}]
set tap_x [expr {$core_middle_x - ([llength $tap_groups] - 1) * $tap_pitch / 2.0}]
set tap_nets {}
set tap_index 0
if {[llength $tap_groups] > $clock_fanout_limit} {
  error "[llength $tap_groups] taps, over the fanout limit of $clock_fanout_limit at the branch"
}
foreach group $tap_groups {
  set gated [expr {[llength $group] == 1 && [is_clock_gate [[lindex $group 0 2] getInst]]}]
  set name clock_tap_[expr {$gated ? "gate" : "group"}]_$tap_index
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  add_clock_buffer ${name}_buffer $trunk_buffer [expr {$tap_x + $tap_index * $tap_pitch}] \
    [expr {$band_y + $row_height}] $branch_net $net
  foreach sink $group {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  set xs [lmap sink $group {lindex $sink 0}]
  set ys [lmap sink $group {lindex $sink 1}]
  set gate_count [llength [lmap sink $group {expr {[is_clock_gate [[lindex $sink 2] getInst]] ? 1 : [continue]}}]]
  puts [format "Tap %-24s %4d sinks, %3d of them clock gates, %4d registers, about (%.0f, %.0f) um" $name \
    [llength $group] $gate_count [expr {$gated ? [lindex $group 0 3] : [sink_weight $group]}] \
    [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
  lappend tap_nets $net
  incr tap_index
}

# The trunk buffers stand in the channel's placement blockage, which the
# placement check does not allow, so the blockage turns soft while the tree
# is built and hard again, cut round the buffers, before the last repair. It
# comes in pieces round the port buffer of rst_n.
foreach blockage [trunk_channel_blockages] {
  $blockage setSoft
}

# TRUNK RULE
create_ndr -name clock_trunk -width [list $trunk_rule_layers *$trunk_rule_scale] \
  -spacing [list $trunk_rule_layers *$trunk_rule_scale]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers [string map {: -} $trunk_layers] [get_nets [$net getName]]
  set_dont_touch [get_nets [$net getName]]
}
foreach inst [$block getInsts] {
  if {[string match clock_trunk_buffer_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
detailed_placement

# TRUNK WIRES
# The router narrows a rule's wire to the default width where it enters a
# pin, so the trunk is drawn here at the rule's width, with via stacks
# straight onto the buffer pins, and the router takes it as fixed metal.
# Vertical runs are on Metal4 and horizontal ones on Metal3 at the height of
# the input pins, inside a row and clear of the rails, which carry the grid's
# via stacks.
set trunk_metal2 {}
if {$trunk_wires} {
  set tech [ord::get_db_tech]
  set trunk_rule [$block findNonDefaultRule clock_trunk]

  proc layer_rule {layer_name} {
    global tech trunk_rule
    return [$trunk_rule getLayerRule [$tech findLayer $layer_name]]
  }

  # Pin shapes of a placed cell in dbu, for the four orientations of a row.
  proc pin_boxes {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] xl yl xh yh
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
        }
        lappend boxes [list [expr {$x0 + $xl}] [expr {$y0 + $yl}] [expr {$x0 + $xh}] [expr {$y0 + $yh}]]
      }
    }
    return $boxes
  }

  # Point on a cell pin nearest to (x, y) where a Via1 fits inside the pin,
  # with the via that fits there. Within the chosen pin shape a Metal2 track
  # is taken where one fits, so that the Metal2 of the stack gets the same
  # clearance as the runs.
  proc pin_point {iterm x y} {
    global block tech
    set best {}
    foreach box [pin_boxes $iterm] {
      lassign $box xl yl xh yh
      foreach {via half_x half_y} {Via1_YY 105 145 Via1_XY 145 105} {
        if {$xh - $xl < 2 * $half_x || $yh - $yl < 2 * $half_y} {
          continue
        }
        set px [expr {min(max($x, $xl + $half_x), $xh - $half_x)}]
        set py [expr {min(max($y, $yl + $half_y), $yh - $half_y)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $px $py $via [expr {$xl + $half_x}] [expr {$xh - $half_x}]]
        }
      }
    }
    if {$best eq ""} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: no room for a via on the pin"
    }
    lassign $best distance px py via low high
    set nearest ""
    foreach track [[$block findTrackGrid [$tech findLayer Metal2]] getGridX] {
      if {$track >= $low && $track <= $high && ($nearest eq "" || abs($track - $px) < abs($nearest - $px))} {
        set nearest $track
      }
    }
    if {$nearest ne ""} {
      set px $nearest
    }
    return [list $px $py $via]
  }

  proc draw_segment {encoder layer_name x1 y1 x2 y2} {
    global tech
    $encoder newPath [$tech findLayer $layer_name] FIXED [layer_rule $layer_name]
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2
  }

  # Runs lie on the routing tracks, so that the router, which keeps only the
  # LEF's spacing from fixed wires, finds its nearest free track at twice the
  # minimum spacing or more. Returns the first track of a layer at or past
  # value + margin.
  proc track_after {layer_name value {margin 0}} {
    global block tech
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    foreach track [lsort -integer $tracks] {
      if {$track >= $value + $margin} {
        return $track
      }
    }
    error "no $layer_name track past $value"
  }

  # Via stack from a Metal1 pin up to Metal3 on the track above the pin, or
  # on to Metal4 on the track at or east of the pin. The Metal2 between Via1 and
  # Via2, at the rule's width, meets the layer's minimum area and has no
  # loose end. Returns where the stack ends.
  proc draw_stack {encoder x y via1 top_layer} {
    global tech trunk_via_offset
    set y3 [track_after Metal3 $y $trunk_via_offset]
    $encoder newPath [$tech findLayer Metal1] FIXED [layer_rule Metal1]
    $encoder addPoint $x $y
    $encoder addTechVia [$tech findVia $via1]
    draw_segment $encoder Metal2 $x $y $x $y3
    lappend ::trunk_metal2 [list $x $y $y3]
    $encoder addTechVia [$tech findVia Via2_s]
    if {$top_layer eq "Metal3"} {
      return [list $x $y3]
    }
    set x4 [track_after Metal4 $x]
    if {$x4 != $x} {
      draw_segment $encoder Metal3 $x $y3 $x4 $y3
    }
    $encoder addTechVia [$tech findVia Via3_s]
    return [list $x4 $y3]
  }

  proc draw_corner {encoder x y} {
    global tech
    $encoder newPath [$tech findLayer Metal3] FIXED [layer_rule Metal3]
    $encoder addPoint $x $y
    $encoder addTechVia [$tech findVia Via3_s]
  }

  proc cell_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  foreach net $trunk_nets {
    set driver [driver_of $net]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL"} {
      set pin [lindex [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBoxes] 0]
      set driver_centre [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    } else {
      set driver_centre [cell_centre $driver]
    }
    set load_points {}
    foreach load $loads {
      lappend load_points [pin_point $load {*}$driver_centre]
    }
    set xs [lmap point $load_points {lindex $point 0}]
    set ys [lmap point $load_points {lindex $point 1}]
    set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]

    set eastward [expr {$driver ne "NULL" && [llength $loads] == 1 &&
                        abs($load_x - [lindex $driver_centre 0]) > abs($load_y - [lindex $driver_centre 1])}]
    if {$driver eq "NULL"} {
      lassign $driver_centre driver_x driver_y
    } else {
      lassign [pin_point $driver $load_x $load_y] driver_x driver_y via1
      lassign [draw_stack $encoder $driver_x $driver_y $via1 [expr {$eastward ? "Metal3" : "Metal4"}]] \
        driver_x driver_y
    }
    set load_y [track_after Metal3 $load_y $trunk_via_offset]

    if {$eastward} {
      # Along Metal3, and over Metal4 to the pin's height if it differs.
      draw_segment $encoder Metal3 $driver_x $driver_y $load_x $driver_y
      if {$load_y != $driver_y} {
        draw_corner $encoder $load_x $driver_y
        draw_segment $encoder Metal4 $load_x $driver_y $load_x $load_y
        draw_corner $encoder $load_x $load_y
      }
    } else {
      # Up Metal4 to the loads' row, then along Metal3 through every load.
      draw_segment $encoder Metal4 $driver_x $driver_y $driver_x $load_y
      draw_corner $encoder $driver_x $load_y
      set west [tcl::mathfunc::min $driver_x {*}$xs]
      set east [tcl::mathfunc::max $driver_x {*}$xs]
      if {$east > $west} {
        draw_segment $encoder Metal3 $west $load_y $east $load_y
      }
    }
    foreach point $load_points {
      lassign $point x y via1
      if {[track_after Metal3 $y $trunk_via_offset] != $load_y} {
        error "[$net getName]: the loads of the trunk are not in one row"
      }
      draw_stack $encoder $x $y $via1 Metal3
    }
    $encoder end
    puts [format "Trunk wire %-14s %d loads, drawn at the rule's width" [$net getName] [llength $loads]]
  }

  # The Metal2 of a via stack stands on a track, and the router keeps only
  # the LEF's spacing from it, so a wire on the next track would pass within
  # the rule's spacing. A ring from the LEF's spacing out to the rule's
  # spacing round each stack is written out for the detailed router, which
  # routes round it as an obstruction. The global router never sees it, so
  # it costs no capacity.
  set half_width [expr {[[layer_rule Metal2] getWidth] / 2}]
  set inner [[$tech findLayer Metal2] getSpacing]
  set outer [[layer_rule Metal2] getSpacing]
  set ring_file [open $results_dir/trunk_rings.txt w]
  foreach stack $::trunk_metal2 {
    lassign $stack x y y3
    set xl [expr {$x - $half_width}]
    set xh [expr {$x + $half_width}]
    set yl [expr {min($y, $y3) - $half_width}]
    set yh [expr {max($y, $y3) + $half_width}]
    puts $ring_file "Metal2 [expr {$xl - $outer}] [expr {$yl - $outer}] [expr {$xl - $inner}] [expr {$yh + $outer}]"
    puts $ring_file "Metal2 [expr {$xh + $inner}] [expr {$yl - $outer}] [expr {$xh + $outer}] [expr {$yh + $outer}]"
    puts $ring_file "Metal2 [expr {$xl - $inner}] [expr {$yl - $outer}] [expr {$xh + $inner}] [expr {$yl - $inner}]"
    puts $ring_file "Metal2 [expr {$xl - $inner}] [expr {$yh + $inner}] [expr {$xh + $inner}] [expr {$yh + $outer}]"
  }
  close $ring_file
  puts "Trunk stacks [llength $::trunk_metal2] on Metal2, each ringed from [expr {$inner / double($dbu)}] to [expr {$outer / double($dbu)}] um out for the detailed router"
}

# FAR SPARE FLOPS BACK ON THEIR GATES
# A spare within spare_clock_reach of a register behind a fine gate of clk
# joins a leaf net there once the trees are built. A spare farther away goes
# back on its own gate's net now, so that the builder runs a branch out to
# it. On a leaf net it would hang on a long wire with a slow edge, and a
# buffer beside it made it the latest sink.
proc clock_port {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set net [[$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]] getNet]
  }
}

proc is_spare_gate {inst} {
  global spare_clock_gate spare_excluded_clock
  return [expr {[string match $spare_clock_gate [$inst getName]] &&
                [clock_port [[$inst findITerm CLK] getNet]] ne $spare_excluded_clock}]
}

set gated_points {}
foreach gate $clock_gates {
  if {![is_spare_gate $gate]} {
    continue
  }
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend gated_points [[$iterm getInst] getLocation]
    }
  }
}
set near_spares {}
foreach entry $spare_flops {
  lassign $entry iterm net_name
  lassign [[$iterm getInst] getLocation] spare_x spare_y
  set nearest 1e30
  foreach point $gated_points {
    lassign $point x y
    set nearest [expr {min($nearest, abs($x - $spare_x) + abs($y - $spare_y))}]
  }
  if {$nearest / double($dbu) <= $spare_clock_reach} {
    lappend near_spares $iterm
  } else {
    $iterm connect [$block findNet $net_name]
  }
}
puts "Spare flops [llength $near_spares] near a gated register, [expr {[llength $spare_flops] - [llength $near_spares]}] back on their own gates"

# TREES BELOW THE BRANCH
# Every gated net is listed, or its registers get no tree. The trees are
# built from the deepest gates up, so that the builder knows the time behind
# each gate when it balances the tree in front of it.
proc gate_depth {inst} {
  set depth 0
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $depth
    }
    set above [$driver getInst]
    if {[is_clock_gate $above]} {
      incr depth
      set net [[$above findITerm CLK] getNet]
    } elseif {[$above findITerm A] ne "NULL" && [is_clock_buffer $above]} {
      set net [[$above findITerm A] getNet]
    } else {
      return $depth
    }
  }
}

set passes {}
foreach inst $clock_gates {
  dict lappend passes [gate_depth $inst] [[[$inst findITerm GCLK] getNet] getName]
}
set tree_passes {}
foreach depth [lsort -integer -decreasing [dict keys $passes]] {
  lappend tree_passes [dict get $passes $depth]
}
# A tap that feeds one gate needs no tree. Listed, it would have the builder
# speed up every tree behind that gate to meet the ungated taps, which
# upsizes hundreds of buffers. The padding below balances the taps instead.
set last_pass reg_clk
foreach net $tap_nets {
  if {[llength [$net getITerms]] > 2} {
    lappend last_pass [$net getName]
  }
}
lappend tree_passes $last_pass
estimate_parasitics -placement
# The builder fills every net up to the fanout limit. A lower limit while it
# runs leaves room on each net for the SRAM clock pins that join later.
set_max_fanout $clock_build_fanout [current_design]
foreach tree_nets $tree_passes {
  clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_leaf_size -max_skew $clock_max_skew -apply_ndr none
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# TAP DRIVERS
# The taps' input pins carry the drawn trunk wire, so no repair may resize
# them from here on. The taps are balanced in the ECO stage, on the routed
# wires as sign-off extracts them: placement estimates read the long wires of
# a die-wide tree 0.3 ns faster than the routes do.
foreach net $tap_nets {
  set_dont_touch [get_cells [[[driver_of $net] getInst] getName]]
}
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM joins the net of its own root (clock gate or ungated taps) that
# leads its interface registers by sram_clock_lead_min to
# sram_clock_lead_max and lies above most of them, so that it shares their
# leaf subtree and sees the edge a little earlier.
proc clock_root {net} {
  while {![string match clock_tap_* [$net getName]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ungated
}

proc net_arrival {net} {
  set driver [driver_of $net]
  return [arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

proc interface_registers {inst_name} {
  set outputs [get_pins -quiet $inst_name/?_DOUT*]
  set inputs [get_pins -quiet [list $inst_name/?_ADDR* $inst_name/?_DIN* $inst_name/?_MEN \
    $inst_name/?_WEN $inst_name/?_REN $inst_name/?_BM*]]
  set registers {}
  foreach pin [concat [get_fanout -from $outputs -endpoints_only] \
                      [get_fanin -to $inputs -startpoints_only]] {
    set cell [get_cells -of_objects $pin]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
      dict set registers [$inst getName] 1
    }
  }
  return [dict keys $registers]
}

set sram_pins {}
foreach entry $sram_clock_pins {
  lassign $entry iterm old_net
  dict lappend sram_pins [[$iterm getInst] getName] [list $iterm $old_net]
}
set sram_report {}
dict for {sram_name pins} $sram_pins {
  set old_driver [driver_of [$block findNet [lindex $pins 0 1]]]
  if {$old_driver ne "NULL" && [is_clock_gate [$old_driver getInst]]} {
    set wanted_root [[$old_driver getInst] getName]
  } else {
    set wanted_root ungated
  }
  set register_pins {}
  set cover {}
  foreach register [interface_registers $sram_name] {
    set clock_iterm [[$block findInst $register] findITerm CLK]
    # A register behind a finer gate counts from the net of the root's tree
    # that feeds that gate. One under another root does not count.
    set net [$clock_iterm getNet]
    while {$net ne "" && [clock_root $net] ne $wanted_root} {
      set root [$block findInst [clock_root $net]]
      set net [expr {$root eq "NULL" ? "" : [[$root findITerm CLK] getNet]}]
    }
    if {$net eq ""} {
      continue
    }
    lappend register_pins $register/CLK
    # Count the registers below each net up to the root.
    while {1} {
      dict incr cover [$net getName]
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]] ||
          [string match clock_tap_* [$net getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  if {[llength $register_pins] == 0} {
    error "$sram_name: no interface registers on its own clock root $wanted_root"
  }
  set register_arrival [mean_arrival $register_pins]
  set pin_box [[lindex $pins 0 0] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  # The window of review R8, up to 0.4 ns, is taken only where no net of
  # the tighter window keeps the slew at the SRAM's clock pins.
  set best ""
  foreach lead_max [list $sram_clock_lead_max $sram_clock_lead_fallback] {
    set candidates {}
    dict for {name count} $cover {
      set net [$block findNet $name]
      set lead [expr {$register_arrival - [net_arrival $net]}]
      if {$lead < $sram_clock_lead_min || $lead > $lead_max ||
          [llength [$net getITerms]] - 1 + [llength $pins] > $clock_fanout_limit} {
        continue
      }
      lassign [[[driver_of $net] getInst] getLocation] x y
      lappend candidates [list $net $count [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $lead]
    }
    if {[llength $candidates] == 0} {
      puts "SRAM $sram_name: no net on its root leads its [llength $register_pins] interface registers by $sram_clock_lead_min to $lead_max ns with room"
      continue
    }

    # The smallest lead first, since the lead adds to the clock's skew and no
    # read path needs it, then the most registers below and the nearest
    # driver. With most interface registers behind gates, the nets in the
    # window can lie far from the macro edge, so a net on which any sink would
    # see a slow edge is passed over.
    set best ""
    foreach candidate [lsort -real -index 3 [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $candidates]]] {
      lassign $candidate net count distance lead
      foreach pin $pins {
        [lindex $pin 0] connect $net
      }
      # The SRAM clock pins lie at the macro edge, often far from the leaf
      # buffer, so a weak driver gets upsized to keep their slew.
      set driver [[driver_of $net] getInst]
      set driver_master [$driver getMaster]
      if {[is_clock_buffer $driver] &&
          [lsearch $clock_buffers [$driver_master getName]] < [lsearch $clock_buffers $sram_clock_driver]} {
        $driver swapMaster [[ord::get_db] findMaster $sram_clock_driver]
      }
      estimate_parasitics -placement
      set net_slew 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set pin_object [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set net_slew [expr {max($net_slew, [get_property $pin_object slew_max_rise], [get_property $pin_object slew_max_fall])}]
      }
      if {$net_slew <= $clock_sink_slew} {
        set best $net
        set best_count $count
        break
      }
      puts [format "SRAM %s passes over %s: slew %.3f ns at its sinks" $sram_name [$net getName] $net_slew]
      foreach pin $pins {
        [lindex $pin 0] disconnect
      }
      $driver swapMaster $driver_master
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "$sram_name: no net that leads its interface registers by $sram_clock_lead_min to $sram_clock_lead_fallback ns with room keeps a clock slew of $clock_sink_slew ns"
  }
  lappend sram_report [list $sram_name [$best getName] $best_count [llength $register_pins] $register_arrival]
}
estimate_parasitics -placement
foreach entry $sram_report {
  lassign $entry sram_name net_name count register_count register_arrival
  set pin [lindex [get_pins $sram_name/?_CLK] 0]
  set sram_arrival [get_property $pin arrival_max_rise]
  puts [format "SRAM %-36s on %-24s above %3d of %3d interface registers, leads them by %.3f ns" \
    $sram_name $net_name $count $register_count [expr {$register_arrival - $sram_arrival}]]
}

# SPARE FLOPS ON THE GATED TREES
# Each near spare joins the net with the nearest pin among those that a tree
# buffer drives behind a fine gate of clk, where it sees an edge only while
# that gate is open.
set spare_nets {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set root [$block findInst [clock_root $net]]
  if {$root eq "NULL" || ![is_spare_gate $root]} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [[$iterm getInst] getLocation]
  }
  lappend spare_nets [list $net $points]
}
if {[llength $near_spares] > 0 && [llength $spare_nets] == 0} {
  error "no net behind a fine gate of clk for the spare flops"
}
set spare_distances {}
foreach iterm $near_spares {
  lassign [[$iterm getInst] getLocation] spare_x spare_y
  set best ""
  foreach candidate $spare_nets {
    lassign $candidate net points
    if {[llength [$net getITerms]] > $clock_fanout_limit} {
      continue
    }
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no net with room for spare [[$iterm getInst] getName]"
  }
  $iterm connect $best
  lappend spare_distances [expr {$best_distance / double($dbu)}]
}
if {[llength $spare_distances] > 0} {
  set spare_distances [lsort -real $spare_distances]
  puts [format "Spare flops %d on gated leaf nets, nearest pin %.0f um away at the median, %.0f um at most" \
    [llength $spare_distances] [lindex $spare_distances [expr {[llength $spare_distances] / 2}]] \
    [lindex $spare_distances end]]
}
estimate_parasitics -placement

# SPARE FLOPS ON TIME
# A far spare hangs near the root of its gate's tree and sees the edge up to
# 0.35 ns before the registers around it, which sets the clock's skew. Each
# spare earlier than the mean of its own tap's registers by more than
# spare_clock_early gets buffers in front of its clock pin, so that a fix
# that uses it is also timed like its neighbours. The own tap's mean is the
# reference, since the taps are balanced against each other only later.
proc tap_of {net} {
  while {![string match clock_tap_* [$net getName]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set net [[$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]] getNet]
  }
  return [$net getName]
}

set tap_means {}
foreach net $tap_nets {
  set register_pins {}
  foreach pin [clock_sinks_below $net] {
    set inst [$block findInst [lindex [split $pin /] 0]]
    if {![[$inst getMaster] isBlock] && ![string match $clock_spare_flops [$inst getName]]} {
      lappend register_pins $pin
    }
  }
  dict set tap_means [$net getName] [mean_arrival $register_pins]
}
set spare_pads 0
set spare_padded 0
foreach entry $spare_flops {
  set iterm [lindex $entry 0]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set tap [tap_of [$iterm getNet]]
  if {$tap eq ""} {
    error "spare $pin hangs on no tap"
  }
  set register_mean [dict get $tap_means $tap]
  set before [arrival $pin]
  set count 0
  while {[arrival $pin] < $register_mean - $spare_clock_early && $count < $spare_pad_limit} {
    set pad [insert_buffer -load_pins [get_pins $pin] -buffer_cell $spare_pad_buffer \
      -buffer_name clock_spare_pad_$spare_pads -net_name clock_spare_pad_$spare_pads]
    set_dont_touch $pad
    incr spare_pads
    incr count
    estimate_parasitics -placement
  }
  if {$count > 0} {
    incr spare_padded
    puts [format "Spare %-24s %.3f ns, %.3f ns after %d buffers, %s mean %.3f ns" [[$iterm getInst] getName] $before \
      [arrival $pin] $count $tap $register_mean]
  }
}
puts [format "Spare flops %d of %d padded with %d buffers" $spare_padded [llength $spare_flops] $spare_pads]
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean arrival of the built tree.
read_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TRUNK CHANNEL
# The legalizer ignores a soft blockage, and earlier runs of it moved logic
# into the channel beside the trunk. The channel's blockage is made hard
# again, with openings for the trunk buffers and the port buffer that stand
# in it, so that every later legalization keeps logic out of it and moves out
# what stands there.
set pieces [lmap blockage [trunk_channel_blockages] {expr {[$blockage isSoft] ? $blockage : [continue]}}]
if {[llength $pieces] == 0} {
  error "no soft blockage in the trunk channel"
}
set boxes [lmap blockage $pieces {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set channel_box [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
  [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
  [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
  [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
lassign $channel_box channel_xl channel_yl channel_xh channel_yh
foreach blockage $pieces {
  odb::dbBlockage_destroy $blockage
}
set standing {}
foreach inst [$block getInsts] {
  set inst_box [$inst getBBox]
  if {[$inst getPlacementStatus] in {FIRM LOCKED} && ![[$inst getMaster] isBlock] &&
      [$inst_box xMin] < $channel_xh && [$inst_box xMax] > $channel_xl &&
      [$inst_box yMin] < $channel_yh && [$inst_box yMax] > $channel_yl} {
    lappend standing [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
  }
}
set pieces [cut_blockage $channel_box $standing]
puts "Trunk channel blockage cut round [llength $standing] fixed cells into [llength $pieces] pieces and made hard"
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup at the slow corner in the functional mode. Hold waits for the global
# routes, where the taps are balanced: a path between two taps that still
# differ here would get hold cells that the balance makes useless.
repair_timing -setup -setup_margin $setup_repair_margin -skip_pin_swap
detailed_placement
check_placement -verbose -report_file_name $reports_dir/cts_placement.rpt
estimate_parasitics -placement

# CLOCK FIGURES
# Insertion and skew at the slow corner over every register and macro clock
# pin, the SRAM offsets included. Skew is judged after the taps are balanced
# in the ECO stage.
set faults {}
foreach root [list [$block findNet clock_trunk_0] [$block findNet reg_clk]] clock {clk reg_clk} {
  set sinks [clock_sinks_below $root]
  set earliest 1e9
  set latest -1e9
  foreach pin $sinks {
    set value [arrival $pin]
    set earliest [expr {min($earliest, $value)}]
    set latest [expr {max($latest, $value)}]
  }
  set skew [expr {$latest - $earliest}]
  puts [format "Clock %-8s %5d sinks, insertion %.3f to %.3f ns, skew %.3f ns (targets %.1f and %.1f)" \
    $clock [llength $sinks] $earliest $latest $skew $clock_insertion_target $clock_skew_target]
  if {$latest > $clock_insertion_target} {
    lappend faults "$clock misses its insertion target"
  }
}

# CLOCK PIN SLEW
# The gates have a weak output, so the slew at every register and gate
# clock pin is held to clock_sink_slew here, at the slow corner.
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [concat [clock_sinks_below [$block findNet clock_trunk_0]] [clock_sinks_below [$block findNet reg_clk]] \
    [lmap gate $clock_gates {string cat [$gate getName] /CLK}]] {
  set pin_object [get_pins $pin]
  set slew [expr {max([get_property $pin_object slew_max_rise], [get_property $pin_object slew_max_fall])}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $pin
  }
}
set gate_slew 0.0
foreach gate $clock_gates {
  set pin_object [get_pins [$gate getName]/GCLK]
  set gate_slew [expr {max($gate_slew, [get_property $pin_object slew_max_rise], [get_property $pin_object slew_max_fall])}]
}
puts [format "Clock pin slew %.3f ns at %s (limit %.3f), gate outputs %.3f ns at most" \
  $worst_slew $worst_slew_pin $clock_sink_slew $gate_slew]
if {$worst_slew > $clock_sink_slew} {
  lappend faults "clock pin slew $worst_slew ns at $worst_slew_pin"
}

# GATE ENABLES
# Each gate's enable is timed against the gate's own clock, which comes
# before the leaf clock of the registers that launch it.
report_gate_enables max slow $gate_enable_paths $reports_dir/cts_gate_setup.rpt
report_gate_enables min fast $gate_enable_paths $reports_dir/cts_gate_hold.rpt

# HOLD CELLS
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
puts "Hold cells $hold_cells"
puts "scan_en drives [llength [[$block findNet scan_en] getITerms]] pins at the port"

# TIMING AT BOTH CORNERS
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $reports_dir/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $reports_dir/cts_hold.rpt
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 3
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 8_cts
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAIL: $fault"
  }
  exit 1
}
