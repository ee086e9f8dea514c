set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/load.tcl

# LIMITS
set insertion_limit 3.0                       ;# ns, the specification's
set skew_limit 0.6                            ;# ns, the specification's
set insertion_target 2.6                      ;# ns, release 1.5's target for clk, held since
set skew_target 0.45                          ;# ns, the same
set macro_early_limit 0.4                     ;# ns, SRAM clock ahead of its interface registers

set failures 0
set checks 0
proc result {passed text} {
  incr ::checks
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc give_up {text} {
  puts "FAIL clock report: $text"
  exit 1
}

# LOAD
set database [setting_from_env CLOCK_DB ""]
if {$database eq "" || ![file exists $database]} {
  give_up "no database at '$database'"
}
read_timing_libraries
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_physical_libraries
  read_def $database
}

# The tree is built, so the constraints give propagated clocks. Derates are
# taken off, since the limits hold at the slow corner without OCV.
set clock_tree_built 1
foreach sdc [setting_from_env CLOCK_SDC $root_dir/constraints/func.sdc] {
  read_sdc $sdc
}
unset_timing_derate
set_propagated_clock [all_clocks]

set spef [setting_from_env CLOCK_SPEF ""]
if {$spef ne ""} {
  if {![file exists $spef]} {
    give_up "no parasitics at $spef"
  }
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "Slow corner ($slow_corner), $parasitics, no derates"

# ARRIVALS
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc clock_pins_of {pins} {
  set result {}
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      lappend result $pin
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {$cell ne ""} {
      foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock==1"] {
        lappend result $clock_pin
      }
    }
  }
  return $result
}

# INSERTION AND SKEW
set sinks 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[llength [get_property $clock sources]] == 0} {
    continue
  }
  set pins [all_registers -clock_pins -clock $clock]
  if {[llength $pins] == 0} {
    result 0 "$name: no register or macro clock pins"
    continue
  }
  set earliest {}
  set latest {}
  set missing {}
  foreach pin $pins {
    set value [arrival $pin]
    if {$value eq ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    if {$earliest eq "" || $value < [lindex $earliest 0]} {
      set earliest [list $value [get_full_name $pin]]
    }
    if {$latest eq "" || $value > [lindex $latest 0]} {
      set latest [list $value [get_full_name $pin]]
    }
  }
  incr sinks [llength $pins]
  if {[llength $missing] > 0} {
    result 0 "$name: [llength $missing] clock pins have no arrival, first [lindex $missing 0]"
    continue
  }
  lassign $latest latest_value latest_pin
  lassign $earliest earliest_value earliest_pin
  result [expr {$latest_value <= $insertion_limit}] [format "%s insertion delay: %.3f ns at most (limit %.1f) over %d clock pins, at %s" \
    $name $latest_value $insertion_limit [llength $pins] $latest_pin]
  set skew [expr {$latest_value - $earliest_value}]
  result [expr {$skew <= $skew_limit}] [format "%s skew: %.3f ns (limit %.1f), %.3f ns at %s to %.3f ns at %s" \
    $name $skew $skew_limit $earliest_value $earliest_pin $latest_value $latest_pin]
  if {$name eq "clk"} {
    result [expr {$latest_value <= $insertion_target && $skew <= $skew_target}] \
      [format "clk against the release target: insertion %.3f ns (target %.2f), skew %.3f ns (target %.2f)" \
      $latest_value $insertion_target $skew $skew_target]
  }
}
if {$sinks == 0} {
  give_up "no clock reaches a register"
}

# TRUNK
# From each clock's pin through single-load buffers to the first net with
# more than one load, which is the branch. Its slew is held to the kit's
# limit, the Liberty default_max_transition of the slow corner.
set liberty [open $platform_dir/lib/sg13g2_stdcell_$slow_corner.lib]
set slew_limit ""
regexp {default_max_transition\s*:\s*([0-9.]+)} [read $liberty] -> slew_limit
close $liberty
if {$slew_limit eq ""} {
  give_up "no default_max_transition in the slow Liberty file"
}

proc worst_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] == 0} {
    continue
  }
  set net [get_nets -of_objects [lindex $sources 0]]
  set buffers 0
  set loads [get_pins -of_objects $net -filter "direction==input"]
  while {[llength $loads] == 1} {
    set cell [get_cells -of_objects [lindex $loads 0]]
    set outputs [get_pins -of_objects $cell -filter "direction==output"]
    if {[llength $outputs] != 1 || [llength [get_pins -of_objects $cell -filter "direction==input"]] != 1} {
      break
    }
    incr buffers
    set net [get_nets -of_objects [lindex $outputs 0]]
    set loads [get_pins -of_objects $net -filter "direction==input"]
  }
  if {$buffers == 0} {
    continue
  }
  set slew 0.0
  set latest 0.0
  foreach pin $loads {
    if {[arrival $pin] eq ""} {
      give_up "[get_full_name $pin] at the branch of [get_name $clock] has no arrival"
    }
    set slew [expr {max($slew, [worst_slew $pin])}]
    set latest [expr {max($latest, [arrival $pin])}]
  }
  result [expr {$slew <= $slew_limit}] [format \
    "%s trunk: %d buffers to the branch (%s, %d loads), which the edge reaches at %.3f ns with a slew of %.3f ns (limit %.3f)" \
    [get_name $clock] $buffers [get_full_name $net] [llength $loads] $latest $slew $slew_limit]
}

# SRAM CLOCKS
# The interface registers of an SRAM are those that start a path into its
# inputs and those that end a path from its outputs.
set macros {}
foreach master $macro_masters {
  lappend macros {*}[get_cells -quiet -hierarchical * -filter "ref_name==$master"]
}
foreach macro $macros {
  set macro_name [get_full_name $macro]
  set data_in [get_pins -of_objects $macro -filter "direction==input && is_register_clock==0"]
  set data_out [get_pins -of_objects $macro -filter "direction==output"]
  set interface {}
  if {[llength $data_in] > 0} {
    set interface [get_fanin -to $data_in -startpoints_only -flat]
  }
  if {[llength $data_out] > 0} {
    lappend interface {*}[get_fanout -from $data_out -endpoints_only -flat]
  }
  set registers {}
  foreach pin [clock_pins_of $interface] {
    if {[get_cells -of_objects $pin] ne $macro} {
      dict set registers [get_full_name $pin] $pin
    }
  }
  foreach clock_pin [get_pins -of_objects $macro -filter "is_register_clock==1"] {
    set pin_name [get_full_name $clock_pin]
    set value [arrival $clock_pin]
    if {$value eq "" || [dict size $registers] == 0} {
      result 0 "$pin_name: no arrival or no interface registers"
      continue
    }
    set total 0.0
    set latest -1e9
    foreach {register pin} $registers {
      set register_value [arrival $pin]
      if {$register_value eq ""} {
        continue
      }
      set total [expr {$total + $register_value}]
      set latest [expr {max($latest, $register_value)}]
    }
    set mean [expr {$total / [dict size $registers]}]
    set early [expr {$mean - $value}]
    set side [expr {$early >= 0.0 ? "ahead of" : "behind"}]
    result [expr {$early >= 0.0 && $early <= $macro_early_limit}] [format \
      "%s: %.3f ns, %.3f ns %s the mean of its %d interface registers (%.3f ns, latest %.3f), planned 0 to %.1f ahead" \
      $pin_name $value [expr {abs($early)}] $side [dict size $registers] $mean $latest $macro_early_limit]
  }
}

# SINKS BY CLASS
# Each clock pin is traced up through buffers to the first clock gate and to
# its tap, and the earliest and latest pins of each class are listed. These
# lines read the tree's structure and judge nothing.
set block [ord::get_db_block]
proc clock_parent {iterm} {
  set net [$iterm getNet]
  set gate ""
  while {$net ne "NULL"} {
    if {[string match clock_tap_* [$net getName]]} {
      return [list [$net getName] $gate]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $gate]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[$inst findITerm A] ne "NULL" && [llength [$inst getITerms]] <= 4} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$net getName] $gate]
    }
  }
  return [list none $gate]
}

proc class_line {class entries} {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] early_value early_pin
  lassign [lindex $sorted end] late_value late_pin
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 0]}]
  }
  puts [format "CLASS %-40s %5d pins, mean %.3f, spread %.3f, earliest %.3f at %s, latest %.3f at %s" \
    $class [llength $entries] [expr {$total / [llength $entries]}] [expr {$late_value - $early_value}] \
    $early_value $early_pin $late_value $late_pin]
}

set arrivals_file [setting_from_env CLOCK_ARRIVALS ""]
set arrivals_channel [expr {$arrivals_file eq "" ? "" : [open $arrivals_file w]}]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[llength [get_property $clock sources]] == 0} {
    continue
  }
  set classes {}
  set gate_groups {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set value [arrival $pin]
    set pin_name [get_full_name $pin]
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $cell_name]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[[$inst getMaster] isBlock]} {
      set class "$name SRAM clock pins"
    } else {
      lassign [clock_parent $iterm] tap gate
      if {$gate eq ""} {
        set class "$name $tap, ungated"
      } else {
        set class "$name $tap, gated"
        dict lappend gate_groups "$name $gate" [list $value $pin_name]
      }
    }
    dict lappend classes $class [list $value $pin_name]
    if {$arrivals_channel ne ""} {
      puts $arrivals_channel [format "%.4f %s %s" $value $pin_name [string map {" " _} $class]]
    }
  }
  foreach class [lsort [dict keys $classes]] {
    class_line $class [dict get $classes $class]
  }
  # The gated leaf groups with the earliest and latest means.
  set means {}
  dict for {group entries} $gate_groups {
    set total 0.0
    foreach entry $entries {
      set total [expr {$total + [lindex $entry 0]}]
    }
    lappend means [list [expr {$total / [llength $entries]}] $group]
  }
  set means [lsort -real -index 0 $means]
  set count [llength $means]
  foreach index [lsort -integer -unique [concat [list 0 1 2] [list [expr {$count - 3}] [expr {$count - 2}] [expr {$count - 1}]]]] {
    if {$index >= 0 && $index < $count} {
      set group [lindex $means $index 1]
      class_line "gate [lindex $group 1]" [dict get $gate_groups $group]
    }
  }
}
if {$arrivals_channel ne ""} {
  close $arrivals_channel
}

if {$failures > 0} {
  puts "FAIL clock report: $failures of $checks checks failed"
  exit 1
}
puts "PASS clock report: $checks checks"
exit 0
