set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/load.tcl

proc give_up {text} {
  puts "FAIL clock causes: $text"
  exit 1
}

# LOAD
# The slow corner gives the clock's arrivals and the read paths, the fast one
# the hold cells' paths, each on its own extraction.
set database [setting_from_env CAUSES_DB ""]
set slow_spef [setting_from_env CAUSES_SLOW_SPEF ""]
set fast_spef [setting_from_env CAUSES_FAST_SPEF ""]
foreach file [list $database $slow_spef $fast_spef] {
  if {$file eq "" || ![file exists $file]} {
    give_up "missing input '$file'"
  }
}
read_corner_libraries
read_db $database
set clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef
# Arrivals are read without derates, as the clock report reads them.
unset_timing_derate
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc late {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc early_fast {pin} {
  set value ""
  foreach path [find_timing_paths -through [get_pins $pin] -path_delay min -corner fast -group_path_count 1] {
    set value [get_property $path arrival]
  }
  return $value
}

# CLOCK PARENTS
# Each register or SRAM clock pin is traced up to its leaf net, every clock
# gate on the way, and its tap.
proc parents_of {iterm} {
  set net [$iterm getNet]
  set leaf [$net getName]
  set gates {}
  set stages {}
  while {1} {
    if {[string match clock_tap_* [$net getName]]} {
      return [list [$net getName] $gates $leaf]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $gates $leaf]
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_clock_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$net getName] $gates $leaf]
    }
  }
}

set taps {}
foreach net [$block getNets] {
  if {[string match clock_tap_* [$net getName]]} {
    lappend taps [$net getName]
  }
}
if {[llength $taps] == 0} {
  give_up "no clock taps"
}
set sink_parent {}
set tap_sinks {}
foreach tap $taps {
  foreach pin [clock_sinks_below [$block findNet $tap]] {
    lassign [split $pin /] inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    dict set sink_parent $inst_name [parents_of $iterm]
    dict lappend tap_sinks $tap $pin
  }
}

# TAPS
puts "TAPS (slow corner, ns; span in um)"
puts [format "%-22s %6s %6s %6s %7s %-19s %7s %7s %7s %7s" Tap Sinks SRAM Gated Levels Span Earliest Mean Latest Spread]
dict for {tap pins} $tap_sinks {
  set values {}
  set xs {}
  set ys {}
  set levels {}
  set srams 0
  set gated 0
  foreach pin $pins {
    lassign [split $pin /] inst_name pin_name
    set inst [$block findInst $inst_name]
    lappend values [late $pin]
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
    if {[[$inst getMaster] isBlock]} {
      incr srams
    }
    set count [llength [lindex [dict get $sink_parent $inst_name] 1]]
    dict incr levels $count
    if {$count > 0} {
      incr gated
    }
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set level_text [join [lmap level [lsort -integer [dict keys $levels]] {string cat $level ":" [dict get $levels $level]}] ,]
  puts [format "%-22s %6d %6d %6d %7s %4.0f-%4.0f,%4.0f-%4.0f %7.3f %7.3f %7.3f %7.3f" $tap [llength $pins] $srams $gated $level_text \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
    [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# WHERE THE DELAY GOES
# From the branch net to each sink: the tap buffer, tree buffers and pads,
# clock gates, and wires, at the slow corner. Means over each tap's sinks,
# and the latest sink of each tap alone.
proc stages_to {pin} {
  global block
  lassign [split $pin /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set parts [dict create wire 0.0 buffer 0.0 gate 0.0 pad 0.0 buffers 0 gates 0 pads 0]
  set load $pin
  while {1} {
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set out "[$inst getName]/[[$driver getMTerm] getName]"
    dict set parts wire [expr {[dict get $parts wire] + [late $load] - [late $out]}]
    if {[is_clock_gate $inst]} {
      set iterm [$inst findITerm CLK]
      set kind gate
    } elseif {[is_clock_buffer $inst]} {
      set iterm [$inst findITerm A]
      set kind [expr {[string match clock_*pad_* [$inst getName]] ? "pad" : "buffer"}]
    } else {
      break
    }
    set in "[$inst getName]/[[$iterm getMTerm] getName]"
    dict set parts $kind [expr {[dict get $parts $kind] + [late $out] - [late $in]}]
    dict incr parts ${kind}s
    set load $in
    if {[string match clock_tap_*_buffer [$inst getName]]} {
      break
    }
  }
  dict set parts start [late $load]
  return $parts
}

puts ""
puts "DELAY FROM THE BRANCH (slow corner, ns): tap input arrival, then buffers, pads, gates and wires, and the count of each"
puts [format "%-22s %-8s %7s %7s %7s %7s %7s %7s %8s %5s %6s  %s" Tap Sinks Branch Buffers Pads Gates Wires Total "Buffers" Pads Gates Latest]
dict for {tap pins} $tap_sinks {
  set sums [dict create wire 0.0 buffer 0.0 gate 0.0 pad 0.0 buffers 0 gates 0 pads 0 start 0.0]
  set latest ""
  foreach pin $pins {
    set parts [stages_to $pin]
    foreach key {wire buffer gate pad buffers gates pads start} {
      dict set sums $key [expr {[dict get $sums $key] + [dict get $parts $key]}]
    }
    if {$latest eq "" || [late $pin] > [late $latest]} {
      set latest $pin
    }
  }
  set count [llength $pins]
  puts [format "%-22s %-8s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %8.1f %5.1f %6.1f" $tap "mean" \
    [expr {[dict get $sums start] / $count}] [expr {[dict get $sums buffer] / $count}] \
    [expr {[dict get $sums pad] / $count}] \
    [expr {[dict get $sums gate] / $count}] [expr {[dict get $sums wire] / $count}] \
    [expr {([dict get $sums start] + [dict get $sums buffer] + [dict get $sums pad] + [dict get $sums gate] + [dict get $sums wire]) / $count}] \
    [expr {[dict get $sums buffers] / double($count)}] [expr {[dict get $sums pads] / double($count)}] \
    [expr {[dict get $sums gates] / double($count)}]]
  set parts [stages_to $latest]
  puts [format "%-22s %-8s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %8d %5d %6d  %s" "" "latest" [dict get $parts start] \
    [dict get $parts buffer] [dict get $parts pad] [dict get $parts gate] [dict get $parts wire] [late $latest] \
    [dict get $parts buffers] [dict get $parts pads] [dict get $parts gates] $latest]
}

# THE PATH TO THE LATEST SINK
proc path_lines {pin} {
  global block
  lassign [split $pin /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set lines {}
  set load $pin
  while {1} {
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set out "[$inst getName]/[[$driver getMTerm] getName]"
    set fanout [expr {[llength [$net getITerms]] - 1}]
    lassign [[$driver getInst] getLocation] dx dy
    lappend lines [format "  %7.3f  wire %6.3f  %-40s fanout %d, driver at (%.0f, %.0f)" [late $load] \
      [expr {[late $load] - [late $out]}] [$net getName] $fanout [expr {$dx / 1000.0}] [expr {$dy / 1000.0}]]
    if {[is_clock_gate $inst]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_clock_buffer $inst]} {
      set iterm [$inst findITerm A]
    } else {
      break
    }
    set in "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend lines [format "  %7.3f  cell %6.3f  %-40s %s" [late $out] [expr {[late $out] - [late $in]}] \
      [$inst getName] [[$inst getMaster] getName]]
    set load $in
    if {[$net getName] eq "clock_trunk_0"} {
      break
    }
  }
  return [lreverse $lines]
}

dict for {tap pins} $tap_sinks {
  set latest_pin ""
  foreach pin $pins {
    if {$latest_pin eq "" || [late $pin] > [late $latest_pin]} {
      set latest_pin $pin
    }
  }
  puts ""
  puts "PATH TO THE LATEST SINK OF $tap ($latest_pin)"
  foreach line [path_lines $latest_pin] {
    if {![string match "*clock_trunk*" $line]} {
      puts $line
    }
  }
}

# HOLD CELLS
# A hold cell is followed through other hold cells and plain buffers to the
# pins it serves, and back to the pin that drives its chain.
proc is_pass_through {inst} {
  if {[string match hold* [$inst getName]]} {
    return 1
  }
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^sg13g2_(buf|dlygate)} $master] && ![regexp {^(clk|clock)} [$inst getName]]}]
}

proc endpoints_of {inst} {
  set found {}
  set queue [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set next [$sink getInst]
        if {[is_pass_through $next]} {
          if {![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend queue $next
          }
        } else {
          lappend found $sink
        }
      }
    }
  }
  return $found
}

# The launching cell, or the port that starts a chain (port NAME).
proc launch_of {inst} {
  while {[is_pass_through $inst]} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver [driver_of [$input getNet]]
    if {$driver eq "NULL"} {
      set ports [[$input getNet] getBTerms]
      return [expr {[llength $ports] > 0 ? "port [[lindex $ports 0] getName]" : ""}]
    }
    set inst [$driver getInst]
  }
  return $inst
}

proc branch_name {inst} {
  global sink_parent
  set name [$inst getName]
  if {![dict exists $sink_parent $name]} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      return [list reg_clk {} [[$clock getNet] getName]]
    }
    return [list none {} none]
  }
  return [dict get $sink_parent $name]
}

set scan_pairs {}
set scan_relations {}
set scan_cells 0
set sram_cells {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set endpoints [endpoints_of $inst]
  set sram ""
  set capture ""
  foreach sink $endpoints {
    set target [$sink getInst]
    if {[[$target getMaster] isBlock]} {
      set sram [$target getName]
      break
    }
    if {[[$sink getMTerm] getName] eq "SCD"} {
      set capture $target
    }
  }
  if {$sram ne ""} {
    dict incr sram_cells $sram
    continue
  }
  if {$capture eq ""} {
    continue
  }
  # A cell that also serves a reset pin is counted there, as make hold-cells does.
  set other 0
  foreach sink $endpoints {
    if {[[$sink getMTerm] getName] eq "RESET_B" || [string match *reset_sync* [[$sink getInst] getName]]} {
      set other 1
    }
  }
  if {$other} {
    continue
  }
  incr scan_cells
  set launch [launch_of $inst]
  if {$launch eq ""} {
    give_up "hold cell [$inst getName] has no launching cell"
  }
  set capture_pin "[$capture getName]/CLK"
  lassign [branch_name $capture] capture_tap capture_gates capture_leaf
  if {[string match "port *" $launch]} {
    set pair "[lindex $launch 1] -> $capture_tap"
    dict incr scan_pairs $pair
    dict incr scan_relations "from a port"
    continue
  }
  lassign [branch_name $launch] launch_tap launch_gates launch_leaf
  set pair "$launch_tap -> $capture_tap"
  dict incr scan_pairs $pair
  if {$launch_leaf eq $capture_leaf} {
    set relation "same leaf net"
  } elseif {$launch_gates eq $capture_gates} {
    set relation [expr {[llength $launch_gates] == 0 ? "both ungated, other leaf" : "same gate, other leaf"}]
  } elseif {[llength $launch_gates] == 0 || [llength $capture_gates] == 0} {
    set relation "ungated and gated"
  } else {
    set relation "different gates"
  }
  dict incr scan_relations $relation
  if {![info exists skew_sum($pair)]} {
    set skew_sum($pair) 0.0
    set skew_count($pair) 0
  }
  set launch_pin "[$launch getName]/CLK"
  set launch_fast [get_property [get_pins $launch_pin] arrival_min_rise]
  set capture_fast [get_property [get_pins $capture_pin] arrival_min_rise]
  set skew_sum($pair) [expr {$skew_sum($pair) + $capture_fast - $launch_fast}]
  incr skew_count($pair)
}
puts ""
puts "SCAN SHIFT HOLD CELLS BY LAUNCH AND CAPTURE TAP ($scan_cells cells; capture clock after launch clock, fast corner, ns)"
foreach pair [lsort [dict keys $scan_pairs]] {
  if {[info exists skew_sum($pair)]} {
    puts [format "  %-48s %5d cells, capture later by %.3f ns on average" $pair [dict get $scan_pairs $pair] \
      [expr {$skew_sum($pair) / $skew_count($pair)}]]
  } else {
    puts [format "  %-48s %5d cells" $pair [dict get $scan_pairs $pair]]
  }
}
puts "SCAN SHIFT HOLD CELLS BY BRANCH"
dict for {relation count} $scan_relations {
  puts [format "  %-28s %5d" $relation $count]
}

# SRAMS
# The lead is the mean arrival of the interface registers less the SRAM
# clock's, at the slow corner. A read path gains from the lead, so the lead
# it needs is the present lead less the worst read slack (never below 0).
puts ""
puts "SRAMS (slow corner arrivals and read slack; fast corner input hold)"
puts [format "%-30s %6s %7s %7s %8s %8s %8s" SRAM "Hold" "Clock" "Lead" "Read" "Needs" "In hold"]
foreach master $macro_masters {
  foreach sram [get_cells -quiet -hierarchical * -filter "ref_name==$master"] {
    set name [get_full_name $sram]
    set clock_pin [lindex [get_pins -of_objects $sram -filter "is_register_clock==1"] 0]
    set outputs [get_pins -of_objects $sram -filter "direction==output"]
    set inputs [get_pins -of_objects $sram -filter "direction==input && is_register_clock==0"]
    set registers {}
    foreach pin [concat [get_fanout -from $outputs -endpoints_only -flat] [get_fanin -to $inputs -startpoints_only -flat]] {
      set cell [get_cells -of_objects $pin]
      if {$cell ne "" && [get_full_name $cell] ne $name} {
        foreach register_clock [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"] {
          dict set registers [get_full_name $register_clock] 1
        }
      }
    }
    set mean 0.0
    foreach register [dict keys $registers] {
      set mean [expr {$mean + [late $register]}]
    }
    set mean [expr {$mean / max(1, [dict size $registers])}]
    set clock_arrival [late [get_full_name $clock_pin]]
    set lead [expr {$mean - $clock_arrival}]
    set read_slack ""
    foreach path [find_timing_paths -from $clock_pin -path_delay max -corner slow -group_path_count 1] {
      set read_slack [get_property $path slack]
    }
    set hold_slack ""
    foreach path [find_timing_paths -to $inputs -path_delay min -corner fast -group_path_count 1] {
      set hold_slack [get_property $path slack]
    }
    set cells [expr {[dict exists $sram_cells $name] ? [dict get $sram_cells $name] : 0}]
    if {$read_slack eq ""} {
      set needs "-"
      set read_text "-"
    } else {
      set needs [format %.3f [expr {max(0.0, $lead - $read_slack)}]]
      set read_text [format %.3f $read_slack]
    }
    puts [format "%-30s %6d %7.3f %7.3f %8s %8s %8s" [string map {.u_macro ""} $name] $cells $clock_arrival $lead \
      $read_text $needs [expr {$hold_slack eq "" ? "-" : [format %.3f $hold_slack]}]]
  }
}
puts "PASS clock causes"
exit 0
