source [file join [file dirname [file normalize [info script]]] load.tcl]

set ::clock_tree_built 1
load_stage 8_cts
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CLOCK BRANCHES
# On a branch from the port down, the nearest clock gate above the leaf net
# (PATTERN gate) or the nearest net that matches PATTERN, else "".
proc branch_point {branch pattern} {
  global block
  foreach net_name [lreverse $branch] {
    if {$pattern eq "gate"} {
      set driver [driver_of [$block findNet $net_name]]
      if {$driver ne "NULL" && [is_clock_gate [$driver getInst]]} {
        return [[$driver getInst] getName]
      }
    } elseif {[string match $pattern $net_name]} {
      return $net_name
    }
  }
  return ""
}

# FLOPS BY DOMAIN
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set branch [clock_branch [$inst findITerm CLK]]
  set port [lindex $branch 0]
  if {![dict exists $scan_clock_chains $port]} {
    error "[$inst getName]: clock from $port, which has no chains"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $branch]
}

# ORDER BY BRANCH
# The flops below each net of the tree stay together, from the tap through
# the gates down to the leaf net, so that neighbours on a chain share the
# deepest branch they can and a shift path rarely runs between branches that
# see the edge at different times. The groups below a net are taken nearest
# first from the last flop taken, and the flops of a leaf net likewise.
proc nearest {items x y} {
  set best 0
  set best_distance 1e30
  set index 0
  foreach item $items {
    lassign $item item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc order_leaf {flops x y} {
  set order {}
  set left [lmap flop $flops {list [lindex $flop 1] [lindex $flop 2] $flop}]
  while {[llength $left] > 0} {
    set index [nearest $left $x $y]
    lassign [lindex $left $index] x y flop
    lappend order $flop
    set left [lreplace $left $index $index]
  }
  return $order
}

# Flops whose branch ends at DEPTH sit on this net, the others in groups by
# the next net down.
proc order_branch {flops depth x y} {
  set here {}
  set below {}
  foreach flop $flops {
    if {[llength [lindex $flop 3]] == $depth} {
      lappend here $flop
    } else {
      dict lappend below [lindex $flop 3 $depth] $flop
    }
  }
  set groups {}
  set leaf 1
  foreach group [concat [list $here] [dict values $below]] {
    if {[llength $group] > 0} {
      set xs [lmap flop $group {lindex $flop 1}]
      set ys [lmap flop $group {lindex $flop 2}]
      lappend groups [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $leaf $group]
    }
    set leaf 0
  }
  set order {}
  while {[llength $groups] > 0} {
    set index [nearest $groups $x $y]
    lassign [lindex $groups $index] centre_x centre_y leaf group
    set groups [lreplace $groups $index $index]
    if {$leaf} {
      set part [order_leaf $group $x $y]
    } else {
      set part [order_branch $group [expr {$depth + 1}] $x $y]
    }
    lappend order {*}$part
    lassign [lindex $part end] inst x y
  }
  return $order
}

# PORTS
# Each chain starts at a buffer beside its scan_in pin. The netlist ties
# scan_out low, behind the port buffer of the placement stage. That tie goes,
# and the buffer takes the last flop's output through an AND with test_mode,
# so that in functional mode the port stays low as in the RTL and never shows
# a flop that holds unknown data.
set added {}

proc pin_location {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    error "port [$bterm getName] is not placed"
  }
  return [list $x $y]
}

proc add_cell {master_name name x y} {
  global block added
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

# Removes a net that nothing reads any more, and its driver, and so on back
# through the driver's inputs.
proc remove_dead_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}

proc chain_input {name} {
  global block control_port_buffer
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port $name"
  }
  set buffer_name [string map {[ _ ] {}} $name]_buffer
  set net [odb::dbNet_create $block ${buffer_name}_out]
  set buffer [add_cell $control_port_buffer $buffer_name {*}[pin_location $bterm]]
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm X] connect $net
  return $net
}

# The buffered test_mode, behind the buffer at its pin.
set test_bterm [$block findBTerm $scan_test_port]
set test_loads [[$test_bterm getNet] getITerms]
if {[llength $test_loads] != 1 || ![is_clock_buffer [[lindex $test_loads 0] getInst]]} {
  error "$scan_test_port does not drive a single port buffer"
}
set test_net [[[[lindex $test_loads 0] getInst] findITerm X] getNet]

proc drive_scan_out {name q_net} {
  global block scan_out_gate test_net
  set bterm [$block findBTerm $name]
  set port_driver [driver_of [$bterm getNet]]
  if {$port_driver eq "NULL" || ![is_clock_buffer [$port_driver getInst]]} {
    error "$name has no port buffer"
  }
  # The port buffer is kept from repair, and kept again once rewired.
  set port_buffer [$port_driver getInst]
  $port_buffer setDoNotTouch 0
  set buffer_input [$port_buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  if {$tie_net ne "NULL"} {
    remove_dead_net $tie_net
  }
  set gate_name [string map {[ _ ] {}} $name]_gate
  set gate [add_cell $scan_out_gate $gate_name {*}[pin_location $bterm]]
  set out_net [odb::dbNet_create $block ${gate_name}_out]
  [$gate findITerm A] connect $q_net
  [$gate findITerm B] connect $test_net
  [$gate findITerm X] connect $out_net
  $buffer_input connect $out_net
  $port_buffer setDoNotTouch 1
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# A flop has a reset when its reset pin traces back, through buffers and
# inverters, to logic or a port rather than to a tie cell.
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return 0
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set driver [$driver getInst]
    set master [[$driver getMaster] getName]
    if {[string match *tie* $master]} {
      return 0
    }
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} {
      return 1
    }
    set iterm [$driver findITerm A]
  }
  return 0
}

# STITCH
set chain_file [open $results_dir/scan_chains.txt w]
set shared {leaf 0 gate 0 tap 0 port 0}
foreach {port chains} $scan_clock_chains {
  if {![dict exists $domains $port]} {
    error "no flops on $port"
  }
  lassign [pin_location [$block findBTerm $scan_in_port\[[lindex $chains 0]\]]] start_x start_y
  set order [order_branch [dict get $domains $port] 1 [expr {$start_x / double($dbu)}] [expr {$start_y / double($dbu)}]]
  set count [llength $order]
  set chain_count [llength $chains]
  set start 0
  set index 0
  foreach chain $chains {
    set length [expr {$count / $chain_count + ($index < $count % $chain_count ? 1 : 0)}]
    incr index
    set flops [lrange $order $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]

    # The last flop drives scan_out in functional mode too. A synchronizer's
    # first stage would carry its unsettled output to the port, and a flop
    # without a reset leaves the port unknown after reset, so the nearest
    # flop that is neither moves to the end.
    for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
      set candidate [lindex $flops $last 0]
      if {![string match $sync_first_stage_pattern [$candidate getName]] && [has_reset $candidate]} {
        break
      }
    }
    if {$last < 0} {
      error "chain $chain has no flop with a reset to end on"
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    # Neighbours by the deepest branch that they share
    set counts {leaf 0 gate 0 tap 0 port 0}
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
      set from_branch [lindex $from 3]
      set to_branch [lindex $to 3]
      set from_gate [branch_point $from_branch gate]
      set from_tap [branch_point $from_branch clock_tap_*]
      if {[lindex $from_branch end] eq [lindex $to_branch end]} {
        dict incr counts leaf
      } elseif {$from_gate ne "" && $from_gate eq [branch_point $to_branch gate]} {
        dict incr counts gate
      } elseif {$from_tap ne "" && $from_tap eq [branch_point $to_branch clock_tap_*]} {
        dict incr counts tap
      } else {
        dict incr counts port
      }
    }
    dict for {level number} $counts {
      dict incr shared $level $number
    }

    set previous [chain_input $scan_in_port\[$chain\]]
    foreach flop $flops {
      set inst [lindex $flop 0]
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }
    drive_scan_out $scan_out_port\[$chain\] $previous
    puts [format "Chain %d on %s: %d flops, %s to %s, neighbours on one leaf net %d, behind one gate %d, on one tap %d, apart %d" \
      $chain $port [llength $flops] [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName] \
      {*}[dict values $counts]]
    foreach flop $flops {
      puts $chain_file "$chain $port [[lindex $flop 0] getName]"
    }
  }
}
close $chain_file
puts [format "Neighbours on one leaf net %d, behind one first gate %d, on one tap %d, apart below the port %d" \
  {*}[dict values $shared]]

# LEGALIZE
# The added buffers and gates alone are legalized. Every other cell, the
# clock tree's among them, is held in place while the legalizer runs.
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} {
    continue
  }
  dict set held $inst [list [$inst getPlacementStatus] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
global_connect
detailed_placement
set moved 0
dict for {inst entry} $held {
  lassign $entry status location
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
if {$moved > 0} {
  error "legalizing the scan ports' cells moved $moved other cells"
}
check_placement -verbose -report_file_name $reports_dir/scan_stitch_placement.rpt
puts "Scan port cells [llength $added] legalized, no other cell moved"

# CHECKS
lassign [unconstrained_endpoints $reports_dir/scan_stitch_unconstrained.rpt] unconstrained open_scan_inputs
if {[llength $unconstrained] > 0 || $open_scan_inputs > 0} {
  puts [join $unconstrained \n]
  puts "FAIL: [llength $unconstrained] unconstrained endpoints, $open_scan_inputs scan inputs open"
  exit 1
}

save_stage 8_1_scan_stitch
write_verilog $results_dir/8_1_scan_stitch.v
