source [file join [file dirname [file normalize [info script]]] load.tcl]

set view [setting_from_env VIEW slow]
if {$view ni {slow typ fast func shift scan}} {
  error "unknown view session $view"
}
set views_dir [setting_from_env VIEWS_DIR $root_dir/build/views]
set final_db [setting_from_env FINAL_DB $results_dir/11_final.odb]
set typical_corner typ_1p20V_25C
file mkdir $views_dir

# The writer's own first comment lines give way to a line of ours, so that a
# committed view names its generator and equals the one that make rebuilds.
proc stamp_view {path writer_comment header} {
  set source [open $path]
  set lines [split [read -nonewline $source] \n]
  close $source
  while {[llength $lines] > 0 && [string match $writer_comment [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set target [open $path w]
  puts $target $header
  puts $target [join $lines \n]
  close $target
}

# The die less the holes, as upright slabs between the holes' edges; equal
# neighbouring slabs are merged.
proc die_less_holes {die_box holes} {
  lassign $die_box die_left die_bottom die_right die_top
  set edges [list $die_left $die_right]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]
  set slabs {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole hole_left hole_bottom hole_right hole_top
      if {$hole_left <= $left && $right <= $hole_right} {
        lappend cuts [list $hole_bottom $hole_top]
      }
    }
    set spans {}
    set bottom $die_bottom
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_bottom cut_top
      if {$cut_bottom > $bottom} {
        lappend spans [list $bottom $cut_bottom]
      }
      set bottom [expr {max($bottom, $cut_top)}]
    }
    if {$bottom < $die_top} {
      lappend spans [list $bottom $die_top]
    }
    if {[llength $slabs] > 0 && [lindex $slabs end 2] eq $spans} {
      lset slabs end 1 $right
    } else {
      lappend slabs [list $left $right $spans]
    }
  }
  set rects {}
  foreach slab $slabs {
    lassign $slab left right spans
    foreach span $spans {
      lappend rects [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $rects
}

# LIBRARIES OF THE CORNER
# Sessions hold one corner each: with two loaded, the fast model takes the
# slow clock-to-output.
if {$view eq "typ"} {
  define_corners typ
  read_liberty -corner typ $platform_dir/lib/sg13g2_stdcell_$typical_corner.lib
  foreach master $macro_masters {
    read_liberty -corner typ $sram_dir/lib/${master}_$typical_corner.lib
  }
} elseif {$view eq "fast"} {
  read_timing_libraries fast
} elseif {$view ne "scan"} {
  read_timing_libraries slow
}
read_db $final_db
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_tree_built 1

if {$view eq "scan"} {
  # SCAN CHAINS
  # Each chain is traced on the final database from scan_in[N], flop by flop
  # from SCD to Q through the buffers and inverters that repair put between
  # them, to the AND that drives scan_out[N]. A break, a fork, an inversion
  # or a loop stops the session, and so does any difference from the stitch
  # stage's list.
  proc pass_on {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      return 0
    }
    if {[regexp {^sg13g2_inv} $master]} {
      return 1
    }
    return ""
  }

  # Input pins and output ports behind NET and its buffers and inverters,
  # each as {term inverted}.
  proc scan_reach {net} {
    set pins {}
    set ports {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending entry]
      lassign $entry current inverted
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ports [list $bterm $inverted]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set flip [pass_on $inst]
        if {$flip eq ""} {
          lappend pins [list $iterm $inverted]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverted ^ $flip}]]
          }
        }
      }
    }
    return [list $pins $ports]
  }

  # A flop without a scan input joins a chain through a MUX2 in front of
  # its D pin, whose A1 takes the chain while scan_en, through buffers and
  # pairs of inverters, holds S high. The flop is returned where ITERM is
  # such an A1.
  proc scan_mux_flop {iterm} {
    global block scan_enable_port
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_mux2_1" || [[$iterm getMTerm] getName] ne "A1"} {
      return ""
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} {
      return ""
    }
    set loads {}
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D" ||
        ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
      return ""
    }
    set net [[$inst findITerm S] getNet]
    set inverted 0
    while {$net ne "NULL" && [$net getBTerms] eq ""} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [set flip [pass_on $driver]] eq ""} {
        return ""
      }
      set inverted [expr {$inverted ^ $flip}]
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL" || $inverted || [[lindex [$net getBTerms] 0] getName] ne $scan_enable_port} {
      return ""
    }
    return [[lindex $loads 0] getInst]
  }

  proc trace_chain {chain} {
    global block scan_in_port scan_out_port scan_out_gate
    set port_name $scan_out_port\[$chain\]
    set net [[$block findBTerm $scan_in_port\[$chain\]] getNet]
    set flops {}
    set seen {}
    while {1} {
      lassign [scan_reach $net] pins
      set next {}
      set ends 0
      set end_inverted 0
      foreach entry $pins {
        lassign $entry iterm inverted
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend next [list $inst $inverted]
        } elseif {[scan_mux_flop $iterm] ne ""} {
          lappend next [list [scan_mux_flop $iterm] $inverted]
        } elseif {[[$inst getMaster] getName] eq $scan_out_gate} {
          foreach port [lindex [scan_reach [[$inst findITerm X] getNet]] 1] {
            lassign $port bterm port_inverted
            if {[$bterm getName] eq $port_name} {
              incr ends
              set end_inverted [expr {$end_inverted | ($inverted ^ $port_inverted)}]
            }
          }
        }
      }
      set after [lindex [concat [list $scan_in_port\[$chain\]] $flops] end]
      if {$ends > 0 && [llength $flops] > 0} {
        if {[llength $next] > 0 || $ends > 1 || $end_inverted} {
          error "chain $chain forks or is inverted after $after"
        }
        return $flops
      }
      if {[llength $next] != 1} {
        error "chain $chain breaks after $after, [llength $next] scan inputs follow"
      }
      lassign [lindex $next 0] inst inverted
      if {$inverted} {
        error "chain $chain is inverted before [$inst getName]"
      }
      if {[dict exists $seen [$inst getName]]} {
        error "chain $chain loops at [$inst getName]"
      }
      dict set seen [$inst getName] 1
      lappend flops [$inst getName]
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        error "chain $chain breaks at the open output of [$inst getName]"
      }
    }
  }

  # Lines of the view, CHAIN CLOCK FLOP in shift order.
  proc chain_lines {} {
    global block scan_clock_chains
    set lines {}
    foreach {port chains} $scan_clock_chains {
      foreach chain $chains {
        foreach flop [trace_chain $chain] {
          set clock [lindex [clock_branch [[$block findInst $flop] findITerm CLK]] 0]
          if {$clock ne $port} {
            error "chain $chain on $port holds $flop on $clock"
          }
          lappend lines "$chain $clock $flop"
        }
      }
    }
    return $lines
  }

  proc first_difference {lines expected} {
    foreach line $lines other $expected {
      if {$line ne $other} {
        return "'$line' where the list has '$other'"
      }
    }
    return ""
  }

  set list_file [open $results_dir/scan_chains.txt]
  set listed [lsearch -all -inline -not [split [read $list_file] \n] {}]
  close $list_file
  set lines [chain_lines]

  # Self-test: the view must refuse a chain cut at one flop's scan input,
  # and the comparison must find two neighbours swapped.
  set cut_flop [$block findInst [lindex [split [lindex $lines [expr {[llength $lines] / 2}]]] 2]]
  set cut_iterm [$cut_flop findITerm SCD]
  set cut_net [$cut_iterm getNet]
  $cut_iterm disconnect
  if {[catch chain_lines message] && [string match "chain * breaks after *" $message]} {
    puts "PASS self-test: a chain cut before [$cut_flop getName] fails, $message"
  } else {
    error "self-test: a chain cut before [$cut_flop getName] was not refused"
  }
  $cut_iterm connect $cut_net

  # The same for a flop that joins through a MUX2, with the MUX2's select
  # taken off scan_en.
  foreach line $lines {
    set flop [$block findInst [lindex [split $line] 2]]
    if {[$flop findITerm SCD] ne "NULL"} {
      continue
    }
    set mux ""
    foreach iterm [[[$flop findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set mux [$iterm getInst]
      }
    }
    set select [$mux findITerm S]
    set select_net [$select getNet]
    set kept [list [$mux isDoNotTouch] [$select_net isDoNotTouch]]
    $mux setDoNotTouch 0
    $select_net setDoNotTouch 0
    $select disconnect
    if {[catch chain_lines message] && [string match "chain * breaks after *" $message]} {
      puts "PASS self-test: [$flop getName] with its MUX2 off scan_en fails, $message"
    } else {
      error "self-test: [$flop getName] with its MUX2 off scan_en was not refused"
    }
    $select connect $select_net
    $mux setDoNotTouch [lindex $kept 0]
    $select_net setDoNotTouch [lindex $kept 1]
  }
  set swapped [lreplace $lines 1 2 [lindex $lines 2] [lindex $lines 1]]
  if {[first_difference $swapped $lines] eq ""} {
    error "self-test: two neighbours swapped were not found"
  }
  puts "PASS self-test: two neighbours swapped differ, [first_difference $swapped $lines]"

  set difference [first_difference $lines $listed]
  if {$difference ne ""} {
    error "the final database's chains differ from the stitch stage's list: $difference"
  }
  set chain_file [open $views_dir/${design_top}_scan_chains.txt w]
  puts $chain_file "# Written by make views (flow/views.tcl) from the final layout."
  puts $chain_file "# Chain, clock and flop, one flop a line, each chain from scan_in to scan_out."
  puts $chain_file [join $lines \n]
  close $chain_file
  puts "PASS scan chains: [llength $lines] flops on [llength [lsort -unique [lmap line $lines {lindex $line 0}]]] chains, traced on the final database, equal to the stitch stage's list"
} elseif {$view in {func shift}} {
  # HAND-OFF CONSTRAINTS
  # Each mode as signed off, with test controls held and port budgets tied to
  # this layout's clock arrival at the slow corner.
  read_sdc $root_dir/constraints/$view.sdc
  read_spef $views_dir/${design_top}_slow.spef
  write_sdc -digits 4 $views_dir/${design_top}_$view.sdc
} else {
  # CONSTRAINTS WITHOUT DRIVERS
  # The model would count the input ports' driving cell into every arc, so it
  # is written from a copy of the functional constraints without it. Both test
  # controls stay free (scan_paths_timed), so the model holds the shift arcs
  # as well.
  set sdc_copies {}
  foreach sdc $sdc_files {
    set source [open $sdc]
    set copy_name $views_dir/[file rootname [file tail $sdc]]_model.sdc
    set copy [open $copy_name w]
    foreach line [split [read $source] \n] {
      if {![string match {set_driving_cell *} [string trim $line]]} {
        puts $copy $line
      }
    }
    close $source
    close $copy
    lappend sdc_copies $copy_name
  }
  set sdc_files $sdc_copies
  set scan_paths_timed 1
  read_constraints
  if {[llength $unmatched_constraints] > 0} {
    error "constraints that match nothing: $unmatched_constraints"
  }

  # PARASITICS
  # At the corner's RC, as sign-off extracts it.
  read_signoff_extraction $views_dir/${design_top} [list $view]

  # TIMING MODEL
  set model $views_dir/${design_top}_$view.lib
  write_timing_model -library_name ${design_top}_$view $model
  stamp_view $model {/\**} "/* Written by make views (flow/views.tcl) from the final layout at the $view corner. */"
}

if {$view eq "slow"} {
  # NETLIST AND DEF
  write_verilog -remove_cells $fill_cells $views_dir/$design_top.v
  write_def $views_dir/$design_top.def

  # SUPPLY PINS AT THE TAPS
  # The chip's TopMetal2 straps drop in only at the ten taps that sign-off
  # takes as sources, so each rail's pins are squares of the strap width
  # there, not the whole TopMetal1 straps.
  set tap_layer_object [[ord::get_db_tech] findLayer $tap_layer]
  foreach net_name {VDD VSS} {
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set taps_file [open $results_dir/taps.txt]
  set taps [lsearch -all -inline -not [split [read $taps_file] \n] {}]
  close $taps_file
  if {[llength $taps] != 10} {
    error "expected ten taps in $results_dir/taps.txt, found [llength $taps]"
  }
  set half [expr {round($top_strap_width * $dbu / 2)}]
  foreach tap $taps {
    lassign $tap net_name layer_name x y
    if {$layer_name ne $tap_layer} {
      error "tap $tap is not on $tap_layer"
    }
    set pin_box [list [expr {round($x * $dbu) - $half}] [expr {round($y * $dbu) - $half}] \
      [expr {round($x * $dbu) + $half}] [expr {round($y * $dbu) + $half}]]
    lassign $pin_box pin_left pin_bottom pin_right pin_top
    set on_strap 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $tap_layer
            && [$box xMin] <= $pin_left && $pin_right <= [$box xMax]
            && [$box yMin] <= $pin_bottom && $pin_top <= [$box yMax]} {
          set on_strap 1
        }
      }
    }
    if {!$on_strap} {
      error "the pin of tap $tap does not lie within a $tap_layer strap of $net_name"
    }
    set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
    odb::dbBox_create $bpin $tap_layer_object {*}$pin_box
    $bpin setPlacementStatus FIRM
  }

  # ABSTRACT
  set lef $views_dir/$design_top.lef
  write_abstract_lef -bloat_occupied_layers $lef
  stamp_view $lef {#*} "# Written by make views (flow/views.tcl) from the final layout."

  # OBSTRUCTIONS AROUND THE PINS
  # The writer blocks each used layer over the whole die, pins included. Each
  # layer is blocked again with a notch of its minimum spacing round every pin
  # on it, so that the chip's wires and tap vias can land.
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set pin_holes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set spacing [$layer getSpacing]
        dict lappend pin_holes [$layer getName] [list \
          [expr {max([$die xMin], [$box xMin] - $spacing)}] [expr {max([$die yMin], [$box yMin] - $spacing)}] \
          [expr {min([$die xMax], [$box xMax] + $spacing)}] [expr {min([$die yMax], [$box yMax] + $spacing)}]]
      }
    }
  }

  set source [open $lef]
  set lines [split [read -nonewline $source] \n]
  close $source
  set obs_start [lsearch -exact $lines "  OBS"]
  set obs_end [lsearch -exact -start $obs_start $lines "  END"]
  if {$obs_start < 0 || $obs_end < 0} {
    error "no obstruction section in $lef"
  }
  set blocked_layers {}
  foreach line [lrange $lines $obs_start $obs_end] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
      lappend blocked_layers $layer_name
    }
  }
  set expected_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  if {$blocked_layers ne $expected_layers} {
    error "the abstract blocks $blocked_layers, expected $expected_layers"
  }
  set obstruction {"  OBS"}
  foreach layer_name $blocked_layers {
    lappend obstruction "    LAYER $layer_name ;"
    set holes [expr {[dict exists $pin_holes $layer_name] ? [dict get $pin_holes $layer_name] : {}}]
    foreach rect [die_less_holes $die_box $holes] {
      lappend obstruction "     RECT [join [lmap value $rect {format %.3f [expr {$value / double($dbu)}]}]] ;"
    }
  }
  lappend obstruction "  END"
  set target [open $lef w]
  puts $target [join [lreplace $lines $obs_start $obs_end {*}$obstruction] \n]
  close $target
}
