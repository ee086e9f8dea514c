source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $thread_count
file mkdir $results_dir $reports_dir

proc read_timing_libraries {{corner slow}} {
  global platform_dir sram_dir macro_masters slow_corner fast_corner fast_macro_corner
  set cell_corner [expr {$corner eq "fast" ? $fast_corner : $slow_corner}]
  set macro_corner [expr {$corner eq "fast" ? $fast_macro_corner : $slow_corner}]
  read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
  foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_$macro_corner.lib
  }
}

# Stages from the clock tree on repair setup at the slow corner and hold at
# both. The SRAMs' fast view is at -55 C, the cells' at -40 C.
proc read_corner_libraries {} {
  global platform_dir sram_dir macro_masters slow_corner fast_corner fast_macro_corner
  define_corners slow fast
  foreach corner {slow fast} cell_corner [list $slow_corner $fast_corner] \
      macro_corner [list $slow_corner $fast_macro_corner] {
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master $macro_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$macro_corner.lib
    }
  }
}

proc read_physical_libraries {} {
  global tech_lef cell_lef sram_dir macro_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}

# Every object that a constraint names must exist; read_sdc only warns.
proc read_constraints {} {
  global sdc_files platform_dir dont_use_cells
  set ::scan_paths_timed 1
  set ::unmatched_constraints {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::${command}_unchecked
    proc ::$command args [string map [list COMMAND $command] {
      set found [COMMAND_unchecked {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::unmatched_constraints "COMMAND $args"
      }
      return $found
    }]
  }
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::${command}_unchecked ::$command
  }
  source $platform_dir/setRC.tcl
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  set_dont_use $dont_use_cells
}

# Hold repair with a wider margin into the SRAM inputs, where sign-off's
# fast corner reads up to 35 ps below the flow. The extra margin stands as a
# hold uncertainty on the SRAM clock pins while the repair runs, and the
# clocks' own uncertainty holds again after it.
proc repair_hold {} {
  global hold_margin sram_hold_uncertainty setup_margin macro_masters
  set clock_pins {}
  foreach master $macro_masters {
    foreach sram [get_cells -quiet -hierarchical * -filter "ref_name==$master"] {
      lappend clock_pins {*}[get_pins -of_objects $sram -filter "is_register_clock==1"]
    }
  }
  if {[llength $clock_pins] == 0} {
    error "no SRAM clock pins for the hold repair"
  }
  set_clock_uncertainty -hold $sram_hold_uncertainty $clock_pins
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  unset_clock_uncertainty -hold $clock_pins
}

proc load_stage {name {corners slow}} {
  global results_dir
  if {$corners eq "both"} {
    read_corner_libraries
  } else {
    read_timing_libraries $corners
  }
  read_db $results_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
               [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

proc site_size {} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$site getWidth] / double($dbu)}] [expr {[$site getHeight] / double($dbu)}]]
}

proc scan_twin_map {} {
  set twins {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^sg13g2_(df.*)$} $name -> base]} {
        set twin [[ord::get_db] findMaster sg13g2_s$base]
        if {$twin ne "NULL"} {
          dict set twins $name $twin
        }
      }
    }
  }
  return $twins
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# Worst enable paths into the clock gates at one corner, late or early, with
# the clock arrival at the launching register and at the gate. The lines go
# to the log and the full paths to the report file.
proc report_gate_enables {delay corner count file_name} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$inst getName]/GATE]
    }
  }
  if {[llength $pins] == 0} {
    puts "Gate enables: no clock gates"
    return ""
  }
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  report_checks -to $pins -path_delay $delay -corner $corner -group_path_count $count \
    -endpoint_path_count 1 -format full_clock_expanded -digits 3 > $file_name
  set paths [find_timing_paths -to $pins -path_delay $delay -corner $corner \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  puts [format "Gate enables, %s at the %s corner, worst %d paths into %d gates:" $check $corner \
    [expr {min($count, [llength $paths])}] [llength $pins]]
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    set slack [get_property $path slack]
    set launch [get_property $path startpoint]
    set gate_pin [get_property $path endpoint]
    set gate [get_full_name [get_cells -of_objects $gate_pin]]
    set launch_clock [get_pins -quiet -of_objects [get_cells -quiet -of_objects $launch] -filter "is_register_clock==1"]
    set launch_arrival port
    if {[llength $launch_clock] == 1} {
      set launch_arrival [format %.3f [get_property $launch_clock arrival_max_rise]]
    }
    set gate_arrival [format %.3f [get_property [get_pins $gate/CLK] arrival_max_rise]]
    puts [format "  %7.3f ns  from %-44s (clock %s ns) to %s (clock %s ns)" $slack \
      [get_full_name $launch] $launch_arrival $gate $gate_arrival]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
