set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/load.tcl

proc give_up {text} {
  puts "FAIL hold cells: $text"
  exit 1
}

# LOAD
# The fast corner, where hold binds, in functional mode.
set database [setting_from_env HOLD_DB ""]
set spef [setting_from_env HOLD_SPEF ""]
if {$database eq "" || ![file exists $database]} {
  give_up "no database at '$database'"
}
if {$spef eq "" || ![file exists $spef]} {
  give_up "no fast-corner parasitics at '$spef'"
}
read_timing_libraries fast
read_db $database
set clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc
read_spef $spef
set block [ord::get_db_block]

# ENDPOINTS OF EACH HOLD CELL
# A hold cell is followed through other hold cells and plain buffers to the
# pins that end its paths.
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
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
      }
      foreach sink [$net getITerms] {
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
          lappend found [list [$next getName] [[$sink getMTerm] getName]]
        }
      }
    }
  }
  return $found
}

# CLASSES
# A hold cell that serves several classes goes to the first in this order.
set class_order {sram reset scan register gate port functional}
array set class_text {
  sram "SRAM inputs"
  reset "reset and recovery"
  scan "scan shift"
  register "register port"
  gate "clock gate enables"
  port "output ports"
  functional "other functional paths"
}

proc endpoint_class {endpoint} {
  global block
  lassign $endpoint inst_name pin_name
  if {$inst_name eq "port"} {
    return [expr {[string match reg_* $pin_name] ? "register" : "port"}]
  }
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {$pin_name eq "RESET_B" || [string match *reset_sync* $inst_name]} {
    return reset
  }
  if {$pin_name in {SCD SCE}} {
    return scan
  }
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    return gate
  }
  foreach clock_pin {CLK} {
    set iterm [$inst findITerm $clock_pin]
    if {$iterm ne "NULL"} {
      set pin [get_pins -quiet $inst_name/$clock_pin]
      if {$pin ne "" && [lsearch [lmap clock [get_property $pin clocks] {get_name $clock}] reg_clk] >= 0} {
        return register
      }
    }
  }
  set paths [find_timing_paths -to [get_pins -quiet $inst_name/$pin_name] -path_delay min]
  if {[llength $paths] > 0} {
    set start [get_property [lindex $paths 0] startpoint]
    set start_clock [get_property [lindex $paths 0] startpoint_clock]
    if {[string match reg_* [get_full_name $start]] ||
        ($start_clock ne "" && [get_name $start_clock] eq "reg_clk")} {
      return register
    }
  }
  return functional
}

set counts [dict create]
set endpoints_by_class [dict create]
foreach class $class_order {
  dict set counts $class 0
  dict set endpoints_by_class $class {}
}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set endpoints [endpoints_of $inst]
  if {[llength $endpoints] == 0} {
    give_up "[$inst getName] reaches no endpoint"
  }
  set classes {}
  foreach endpoint $endpoints {
    set class [endpoint_class $endpoint]
    lappend classes $class
    dict set endpoints_by_class $class [lsort -unique [concat [dict get $endpoints_by_class $class] [list [join $endpoint /]]]]
  }
  foreach class $class_order {
    if {$class in $classes} {
      dict incr counts $class
      break
    }
  }
}

# REPORT
puts [format "%-24s %8s %10s %12s" Class "Hold cells" Endpoints "Worst hold"]
foreach class $class_order {
  set worst ""
  foreach endpoint [dict get $endpoints_by_class $class] {
    if {[string match port/* $endpoint]} {
      set pin [get_ports -quiet [lindex [split $endpoint /] 1]]
    } else {
      set pin [get_pins -quiet $endpoint]
    }
    if {$pin eq ""} {
      continue
    }
    set paths [find_timing_paths -to $pin -path_delay min]
    if {[llength $paths] > 0} {
      set slack [get_property [lindex $paths 0] slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  puts [format "%-24s %8d %10d %12s" $class_text($class) [dict get $counts $class] \
    [llength [dict get $endpoints_by_class $class]] [expr {$worst eq "" ? "-" : [format %.3f $worst]}]]
}
puts [format "%-24s %8d" Total $total]
