source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $thread_count
file mkdir $results_dir $reports_dir

# The SRAMs' fast view is at -55 C, the cells' at -40 C.
proc corner_libraries {corner} {
  global platform_dir sram_dir macro_masters slow_corner fast_corner fast_macro_corner
  set cell_corner [expr {$corner eq "fast" ? $fast_corner : $slow_corner}]
  set macro_corner [expr {$corner eq "fast" ? $fast_macro_corner : $slow_corner}]
  set files [list $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib]
  foreach master $macro_masters {
    lappend files $sram_dir/lib/${master}_$macro_corner.lib
  }
  return $files
}

# The one corner is named as well, since the functional mode takes the named
# corners as its scenes.
proc read_timing_libraries {{corner slow}} {
  define_corners $corner
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}

# Stages from the clock tree on repair setup at the slow corner and hold at
# both.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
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
proc read_mode_constraints {mode files} {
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
  foreach sdc $files {
    read_sdc -mode $mode $sdc
  }
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::${command}_unchecked ::$command
  }
}

# The functional mode as sign-off reads it, with scan_en and test_mode held
# at 0, at the corners of the stage.
proc read_constraints {} {
  global sdc_files platform_dir dont_use_cells cut_resistance
  set ::unmatched_constraints {}
  read_mode_constraints func $sdc_files
  source $platform_dir/setRC.tcl
  # The platform gives each cut a tenth of the LEF's resistance, which
  # sign-off extracts with. At the LEF's value the global routes read each
  # tap within 70 ps of the routed wires, against 140 ps at the platform's.
  dict for {layer ohms} $cut_resistance {
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  set_dont_use $dont_use_cells
}

# Hold repair also meets the shift mode, with a scene at each corner of the
# stage (shift_slow, shift_fast), so that the scan chains get their hold
# cells. Setup repair runs before it, in the functional mode alone: the
# shift clocks leave every path nanoseconds of setup slack, and with both
# modes loaded its sizing changed twice as many cells for less slack. The
# stage estimates or reads the parasitics again after this, since the new
# scenes have none.
proc read_hold_modes {} {
  global hold_mode_sdc_files
  set corners [lmap scene [get_scenes -modes func] {get_name $scene}]
  set unmatched [llength $::unmatched_constraints]
  dict for {mode files} $hold_mode_sdc_files {
    read_mode_constraints $mode $files
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
  }
  if {[llength $::unmatched_constraints] > $unmatched} {
    error "constraints that match nothing: [lrange $::unmatched_constraints $unmatched end]"
  }
  set_mode func
}

# Hold repair with a wider margin into the SRAM inputs, where sign-off's
# fast corner reads up to 35 ps below the flow. The extra margin stands as a
# hold uncertainty on the SRAM clock pins of every mode while the repair runs,
# and the clocks' own uncertainty holds again after it.
proc repair_hold {} {
  global hold_margin sram_hold_uncertainty setup_margin macro_masters hold_dont_use
  set clock_pins {}
  foreach master $macro_masters {
    foreach sram [get_cells -quiet -hierarchical * -filter "ref_name==$master"] {
      lappend clock_pins {*}[get_pins -of_objects $sram -filter "is_register_clock==1"]
    }
  }
  if {[llength $clock_pins] == 0} {
    error "no SRAM clock pins for the hold repair"
  }
  set modes [lmap mode [get_modes] {get_name $mode}]
  foreach mode $modes {
    set_mode $mode
    set_clock_uncertainty -hold $sram_hold_uncertainty $clock_pins
  }
  # Delay cells only, so that each end needing hold gets one cell where a
  # chain of the smallest buffers would take several.
  set_dont_use $hold_dont_use
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  unset_dont_use $hold_dont_use
  foreach mode $modes {
    set_mode $mode
    unset_clock_uncertainty -hold $clock_pins
  }
  set_mode func
}

# Extraction of the routed database as sign-off extracts it, written to
# PREFIX_CORNER.spef for each corner named and read into that corner's scenes.
# The corners default to those of the loaded scenes.
proc read_signoff_extraction {prefix {corners ""}} {
  global platform_dir cut_resistance corner_capacitance_scale
  set tech [ord::get_db_tech]
  dict for {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $prefix.spef
  set source [open $prefix.spef]
  set text [read $source]
  close $source
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "no '*C_UNIT 1 PF' line in $prefix.spef"
  }
  if {$corners eq ""} {
    set corners [lsort -unique [lmap scene [get_scenes] {lindex [split [get_name $scene] _] end}]]
  }
  set files {}
  foreach corner $corners {
    set scale [dict get $corner_capacitance_scale $corner]
    set copy [open ${prefix}_$corner.spef w]
    puts -nonewline $copy [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $copy
    dict set files $corner ${prefix}_$corner.spef
  }
  file delete $prefix.spef
  foreach scene [get_scenes] {
    set corner [lindex [split [get_name $scene] _] end]
    if {[dict exists $files $corner]} {
      read_spef -corner [get_name $scene] [dict get $files $corner]
    }
  }
  return $files
}

# Endpoints that no constraint reaches, less the scan inputs that are still
# open, and the count of those. The timer's report goes to REPORT_FILE.
proc unconstrained_endpoints {report_file} {
  set open_inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm SCD]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      dict set open_inputs "[string map {\\ {}} [$inst getName]]/SCD" 1
    }
  }
  check_setup -verbose -unconstrained_endpoints > $report_file
  set report [open $report_file]
  set lines [split [read $report] \n]
  close $report
  set endpoints {}
  foreach line $lines {
    set pin [string trim $line]
    if {$pin eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $pin] ||
        [dict exists $open_inputs $pin]} {
      continue
    }
    lappend endpoints $pin
  }
  return [list $endpoints [dict size $open_inputs]]
}

# The nets of the reset trees: from the ports and pins named in
# reset_tree_roots through every buffer behind them.
proc reset_tree_nets {} {
  global reset_tree_roots
  set block [ord::get_db_block]
  set pending [lmap root $reset_tree_roots {
    set term [expr {[string first / $root] < 0 ? [$block findBTerm $root] : [$block findITerm $root]}]
    if {$term eq "NULL"} {
      error "no reset tree root $root"
    }
    $term getNet
  }]
  set nets {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

# CLOCK NETWORK WALKS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_clock_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match {*lgcp*} [[$inst getMaster] getName]]
}

# A flop's branch is the list of clock nets from its clock port down to the
# leaf net on its clock pin, through clock gates (CLK) and buffers (their one
# input). The port gives the flop's domain.
proc clock_branch {iterm} {
  set branch {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength $branch] < 64} {
    set branch [linsert $branch 0 [$net getName]]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $branch
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "[[$iterm getInst] getName]: its clock reaches no clock port"
}

# Register and macro clock pins below a net, through buffers and gates.
proc clock_sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      set sinks [concat $sinks [clock_sinks_below [[$inst findITerm X] getNet]]]
    } elseif {[is_clock_gate $inst]} {
      set sinks [concat $sinks [clock_sinks_below [[$inst findITerm GCLK] getNet]]]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean_arrival {pin_names} {
  set total 0.0
  foreach pin $pin_names {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / max(1, [llength $pin_names])}]
}

# Taps whose registers see the edge early get pads at their root, named
# PREFIX_N, until each is within clock_balance_tolerance of the latest tap.
# The newest pad drives the tree's root, which can reach a gate far from the
# branch, so it has the tap buffer's size and the pads before it the smaller
# one. ESTIMATE reads the parasitics again after each pad.
proc pad_early_taps {tap_nets prefix estimate} {
  global clock_balance_tolerance clock_pad_buffer clock_root_pad_buffer
  set block [ord::get_db_block]
  set tap_sinks {}
  foreach net $tap_nets {
    dict set tap_sinks [$net getName] [clock_sinks_below $net]
  }
  set latest 0.0
  dict for {name sinks} $tap_sinks {
    set latest [expr {max($latest, [mean_arrival $sinks])}]
  }
  set pads {}
  dict for {name sinks} $tap_sinks {
    set before [mean_arrival $sinks]
    set root_pad [[[driver_of [$block findNet $name]] getInst] getName]
    while {[mean_arrival $sinks] < $latest - $clock_balance_tolerance && [llength $pads] < 200} {
      # A kept driver refuses a buffer behind it, and is kept again after.
      set driver [$block findInst $root_pad]
      set kept [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      set pad [insert_buffer -net $name -buffer_cell $clock_root_pad_buffer \
        -buffer_name ${prefix}_[llength $pads] -net_name ${prefix}_[llength $pads]]
      if {[string match clock_*pad_* $root_pad]} {
        $driver swapMaster [[ord::get_db] findMaster $clock_pad_buffer]
      }
      $driver setDoNotTouch $kept
      set root_pad [get_full_name $pad]
      lappend pads $pad
      {*}$estimate
    }
    puts [format "Tap %-28s %4d sinks, mean arrival %.3f ns, %.3f ns after padding" \
      $name [llength $sinks] $before [mean_arrival $sinks]]
  }
  return $pads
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

# TRUNK CHANNEL
# The pieces of the channel's placement blockage: every blockage west of the
# state memories, whose edge the macro stage snaps east to a site, and south
# of the core's middle.
proc trunk_channel_blockages {} {
  global trunk_channel
  lassign [core_box] core_llx core_lly core_urx core_ury
  lassign [site_size] site_width
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set west [expr {round($core_llx * $dbu)}]
  set east [expr {$west + round(ceil($trunk_channel / $site_width - 1e-6) * $site_width * $dbu)}]
  set north [expr {round(($core_lly + $core_ury) / 2.0 * $dbu)}]
  set pieces {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $west && [$box xMax] <= $east && [$box yMax] <= $north} {
      lappend pieces $blockage
    }
  }
  return $pieces
}

# Hard blockages over BOX less the HOLES, all {xl yl xh yh} in dbu. The holes
# are cells of one row height, clipped to the box, and each row that holds
# some is cut between them. Returns the new blockages.
proc cut_blockage {box holes} {
  lassign $box xl yl xh yh
  set block [ord::get_db_block]
  set rows {}
  foreach hole $holes {
    lassign $hole hole_xl hole_yl hole_xh hole_yh
    set hole [list [expr {max($hole_xl, $xl)}] [expr {max($hole_yl, $yl)}] \
      [expr {min($hole_xh, $xh)}] [expr {min($hole_yh, $yh)}]]
    if {[lindex $hole 0] < [lindex $hole 2] && [lindex $hole 1] < [lindex $hole 3]} {
      dict lappend rows [lindex $hole 1] $hole
    }
  }
  set pieces {}
  set y $yl
  foreach row_y [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 0 [dict get $rows $row_y]]
    set row_top [tcl::mathfunc::max {*}[lmap hole $row {lindex $hole 3}]]
    if {$row_y < $y} {
      error "cells in the blockage at y = $row_y dbu overlap the row below"
    }
    if {$row_y > $y} {
      lappend pieces [odb::dbBlockage_create $block $xl $y $xh $row_y]
    }
    set x $xl
    foreach hole $row {
      lassign $hole hole_xl - hole_xh
      if {$hole_xl > $x} {
        lappend pieces [odb::dbBlockage_create $block $x $row_y $hole_xl $row_top]
      }
      set x [expr {max($x, $hole_xh)}]
    }
    if {$x < $xh} {
      lappend pieces [odb::dbBlockage_create $block $x $row_y $xh $row_top]
    }
    set y $row_top
  }
  if {$y < $yh} {
    lappend pieces [odb::dbBlockage_create $block $xl $y $xh $yh]
  }
  return $pieces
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
