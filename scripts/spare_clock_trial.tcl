set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/load.tcl

proc give_up {text} {
  puts "FAIL spare clock trial: $text"
  exit 1
}

# INPUTS
set database [setting_from_env TRIAL_DB $results_dir/11_final.odb]
set out_dir [file normalize [setting_from_env TRIAL_OUT $root_dir/build/spare_clock_trial]]
set rings_file [setting_from_env TRIAL_RINGS [file join [file dirname $database] trunk_rings.txt]]
set flow_results [file normalize $results_dir]
if {[string first $flow_results/ $out_dir/] == 0} {
  give_up "the output folder $out_dir lies in the flow's results"
}
if {![file isfile $database]} {
  give_up "no database at '$database'"
}
if {$trunk_wires && ![file isfile $rings_file]} {
  give_up "no trunk rings at '$rings_file'"
}
file mkdir $out_dir

set ::clock_tree_built 1
read_corner_libraries
read_db $database
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scenes [lmap scene [get_scenes] {get_name $scene}]

# CLOCK NETWORK
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

proc is_register {inst} {
  global clock_spare_flops
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![is_clock_gate $inst] &&
                ![string match $clock_spare_flops [$inst getName]]}]
}

proc register_loads {net} {
  return [lmap iterm [loads_of $net] {expr {[is_register [$iterm getInst]] ? $iterm : [continue]}}]
}

# The net and every net below it through buffers, not through gates.
proc buffer_tree_nets {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [loads_of $current] {
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

# Up through buffers to the net that a gate or a tap drives.
proc tree_root {net} {
  while {![string match clock_tap_* [$net getName]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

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

proc clock_source {net} {
  while {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    set net [[$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]] getNet]
  }
  return [$net getName]
}

proc root_gate {net} {
  set driver [driver_of [tree_root $net]]
  if {$driver ne "NULL" && [is_clock_gate [$driver getInst]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

proc pin_distance {iterm other} {
  lassign [$iterm getAvgXY] found x y
  lassign [$other getAvgXY] other_found other_x other_y
  if {!$found || !$other_found} {
    give_up "no pin shapes on [pin_name $iterm] or [pin_name $other]"
  }
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

# ARRIVAL AND SLEW BY SCENE
# The timer's pin properties give the worst over all scenes, so each scene's
# figures are read from its own report, and a line out of form fails.
proc scene_report {command scene_option scene pin} {
  set pins [get_pins -quiet $pin]
  if {[llength $pins] != 1} {
    give_up "the timer finds no pin $pin"
  }
  sta::redirect_string_begin
  $command $scene_option $scene -digits 4 $pins
  return [sta::redirect_string_end]
}

proc late_arrival {scene pin} {
  set text [scene_report report_arrival -scene $scene $pin]
  if {![regexp -line {^\(clk \^\) r -?[0-9.]+:(-?[0-9.]+) f } $text -> value]} {
    give_up "no rising clk arrival for $pin in scene $scene: [string trim $text]"
  }
  return $value
}

proc late_slew {scene pin} {
  set text [scene_report report_slews -scenes $scene $pin]
  if {![regexp -line {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)$} $text -> rise fall]} {
    give_up "no slew for $pin in scene $scene: [string trim $text]"
  }
  return [expr {max($rise, $fall)}]
}

proc tap_registers {tap_name} {
  global block
  set pins {}
  foreach pin [clock_sinks_below [$block findNet $tap_name]] {
    if {[is_register [$block findInst [lindex [split $pin /] 0]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The mean over a tap's registers, kept until the wires change.
set tap_means {}

proc tap_mean {scene tap_name} {
  global tap_means
  if {![dict exists $tap_means $scene $tap_name]} {
    set pins [tap_registers $tap_name]
    if {[llength $pins] == 0} {
      give_up "no register below $tap_name"
    }
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [late_arrival $scene $pin]}]
    }
    dict set tap_means $scene $tap_name [expr {$total / [llength $pins]}]
  }
  return [dict get $tap_means $scene $tap_name]
}

proc wire_length {net} {
  global dbu
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
}

# SPARE FLOPS
# A spare is near, as the clock stage decides it, where a register behind a
# fine gate of clk stands within spare_clock_reach, and far otherwise.
proc is_spare_gate {inst} {
  global spare_clock_gate spare_excluded_clock
  return [expr {[string match $spare_clock_gate [$inst getName]] &&
                [clock_source [[$inst findITerm CLK] getNet]] ne $spare_excluded_clock}]
}

set gated_points {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || ![is_spare_gate $inst]} {
    continue
  }
  foreach pin [clock_sinks_below [[$inst findITerm GCLK] getNet]] {
    set register [$block findInst [lindex [split $pin /] 0]]
    if {[is_register $register]} {
      lappend gated_points [$register getLocation]
    }
  }
}
if {[llength $gated_points] == 0} {
  give_up "no register behind a fine gate of clk"
}

# Pads from the spare's clock pin up to the net above them.
proc spare_pads {iterm} {
  set pads {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [driver_of $net]] ne "NULL" &&
         [string match clock_spare_pad_* [[$driver getInst] getName]]} {
    lappend pads [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $pads $net]
}

set spares {}
foreach inst [$block getInsts] {
  if {![string match $clock_spare_flops [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set iterm [$inst findITerm $spare_clock_pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    give_up "spare [$inst getName] has no clock net"
  }
  lassign [$inst getLocation] spare_x spare_y
  set nearest 1e30
  foreach point $gated_points {
    lassign $point x y
    set nearest [expr {min($nearest, abs($x - $spare_x) + abs($y - $spare_y))}]
  }
  lassign [spare_pads $iterm] pads net
  set class [expr {$nearest / double($dbu) <= $spare_clock_reach ? "near" : "far"}]
  set gate [root_gate $net]
  set on_gated_leaf [expr {$gate ne "" && [is_spare_gate [$block findInst $gate]] &&
                           [llength [register_loads $net]] > 0}]
  dict set spares [$inst getName] [dict create class $class pads [llength $pads] net [$net getName] \
    gate $gate on_gated_leaf $on_gated_leaf]
}
puts [format "Spare flops: %d, %d near and %d far" [dict size $spares] \
  [llength [lsearch -all [lmap spare [dict values $spares] {dict get $spare class}] near]] \
  [llength [lsearch -all [lmap spare [dict values $spares] {dict get $spare class}] far]]]

# Of the near spares on a gated leaf net, and of the far spares, the one with
# the most pads, so that their removal is tried, and the first name among
# equals.
proc choose_spare {class} {
  global spares
  set best ""
  foreach name [lsort -dictionary [dict keys $spares]] {
    set spare [dict get $spares $name]
    if {[dict get $spare class] ne $class || ($class eq "near" && ![dict get $spare on_gated_leaf])} {
      continue
    }
    if {$best eq "" || [dict get $spare pads] > [dict get $spares $best pads]} {
      set best $name
    }
  }
  return $best
}

# UNGATED REGISTERS OF CLK
set ungated {}
foreach net [$block getNets] {
  if {![string match clock_tap_* [$net getName]] || [clock_source $net] ne "clk"} {
    continue
  }
  foreach below [buffer_tree_nets $net] {
    lappend ungated {*}[register_loads $below]
  }
}
if {[llength $ungated] == 0} {
  give_up "no ungated register of clk"
}
puts "Ungated registers of clk: [llength $ungated]"

# A name may be given as the netlist escapes it or without the escapes.
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
  }
  return $inst
}

proc find_target {name spare_iterm} {
  global block ungated spare_clock_pin
  if {$name ne ""} {
    set inst [find_inst $name]
    if {$inst eq "NULL" || ![is_register $inst]} {
      give_up "no target register $name"
    }
    set iterm [$inst findITerm $spare_clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      give_up "target register $name has no clock net"
    }
    return [list $iterm named]
  }
  set best ""
  foreach iterm $ungated {
    set distance [pin_distance $iterm $spare_iterm]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return [list $best "nearest ungated register of clk"]
}

# The target's own leaf net if it has room under the fanout limit, or else
# the leaf net of the same tree with room whose nearest pin is closest to the
# spare.
proc new_clock_net {target_iterm spare_iterm} {
  global clock_fanout_limit
  set leaf [$target_iterm getNet]
  if {[llength [loads_of $leaf]] < $clock_fanout_limit} {
    return [list $leaf "the target's leaf net"]
  }
  set best ""
  foreach net [buffer_tree_nets [tree_root $leaf]] {
    if {[llength [register_loads $net]] == 0 || [llength [loads_of $net]] >= $clock_fanout_limit} {
      continue
    }
    foreach iterm [loads_of $net] {
      set distance [pin_distance $iterm $spare_iterm]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    give_up "no leaf net with room under [[tree_root $leaf] getName] for [pin_name $spare_iterm]"
  }
  return [list $best "nearest leaf net of the target's tree with room"]
}

# CASES
set cases {}
foreach class {near far} {
  set variable [string toupper $class]
  set spare_name [setting_from_env TRIAL_${variable}_SPARE [choose_spare $class]]
  if {$spare_name eq "" || ![dict exists $spares $spare_name]} {
    give_up "no $class spare flop '$spare_name'"
  }
  set spare_iterm [[$block findInst $spare_name] findITerm $spare_clock_pin]
  lassign [find_target [setting_from_env TRIAL_${variable}_TARGET ""] $spare_iterm] target_iterm target_rule
  set spare [dict get $spares $spare_name]
  puts [format "Case %s: spare %s (%s, %d pads, on %s behind %s), target %s (%s, %.1f um away)" \
    $class $spare_name [dict get $spare class] [dict get $spare pads] [dict get $spare net] \
    [expr {[dict get $spare gate] eq "" ? "no gate" : [dict get $spare gate]}] \
    [[$target_iterm getInst] getName] $target_rule [expr {[pin_distance $target_iterm $spare_iterm] / double($dbu)}]]
  dict set cases $class [dict create spare $spare_name spare_iterm $spare_iterm spare_pin [pin_name $spare_iterm] \
    target [[$target_iterm getInst] getName] target_iterm $target_iterm target_pin [pin_name $target_iterm] \
    target_rule $target_rule]
}
if {[dict get $cases near spare] eq [dict get $cases far spare]} {
  give_up "the near and far cases name one spare"
}

# FIGURES BEFORE
proc placement_snapshot {} {
  global block
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

proc timing_figures {} {
  set figures {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    dict set figures "setup $name" [format %.3f [worst_slack -max -scene $name]]
    dict set figures "hold $name" [format %.3f [worst_slack -min -scene $name]]
  }
  return $figures
}

read_signoff_extraction $out_dir/before
set timing_before [timing_figures]
set snapshot [placement_snapshot]
dict for {class case} $cases {
  set spare_pin [dict get $case spare_pin]
  set old_tap [tap_of [[dict get $case spare_iterm] getNet]]
  dict set cases $class old_tap $old_tap
  foreach scene $scenes {
    dict set cases $class before $scene [dict create \
      spare [late_arrival $scene $spare_pin] slew [late_slew $scene $spare_pin] \
      target [late_arrival $scene [dict get $case target_pin]] tap [tap_mean $scene $old_tap]]
  }
}

# RECLOCK
# Every change is a connection. The pads' sites are left empty and no other
# cell is placed again.
global_route -start_incremental
set touched_nets {}
set removed_pads {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] $net
  }
}

dict for {class case} $cases {
  set spare_iterm [dict get $case spare_iterm]
  set target_iterm [dict get $case target_iterm]
  lassign [spare_pads $spare_iterm] pads old_net
  set pad_nets [lmap pad $pads {[$pad findITerm X] getNet}]
  foreach net $pad_nets {
    if {[llength [loads_of $net]] != 1} {
      give_up "pad net [$net getName] of [dict get $case spare] has [llength [loads_of $net]] loads, not 1"
    }
  }
  dict set cases $class pads [lmap pad $pads {$pad getName}]
  $spare_iterm disconnect
  foreach pad $pads {
    lappend removed_pads [$pad getName]
    $pad setDoNotTouch 0
    odb::dbInst_destroy $pad
  }
  foreach net $pad_nets {
    odb::dbNet_destroy $net
  }
  touch $old_net
  lassign [new_clock_net $target_iterm $spare_iterm] new_net net_rule
  set kept [$new_net isDoNotTouch]
  $new_net setDoNotTouch 0
  $spare_iterm connect $new_net
  $new_net setDoNotTouch $kept
  touch $new_net
  dict set cases $class old_net [$old_net getName]
  dict set cases $class old_loads [llength [loads_of $old_net]]
  dict set cases $class new_net [$new_net getName]
  dict set cases $class net_rule $net_rule
  dict set cases $class pad_count [llength $pads]
  puts [format "Case %s: %d pads removed, %s from %s to %s (%s, %d loads)" $class [llength $pads] \
    [dict get $case spare_pin] [$old_net getName] [$new_net getName] $net_rule [llength [loads_of $new_net]]]
}
set lengths_before {}
dict for {name net} $touched_nets {
  dict set lengths_before $name [wire_length $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Rerouting [dict size $touched_nets] nets: [lsort [dict keys $touched_nets]]"

# ROUTE
# The trunk's rings keep the detailed router at the rule's spacing from its
# via stacks, as in the routing stages, and go again before the database is
# written.
set rings {}
if {$trunk_wires} {
  set tech [ord::get_db_tech]
  set ring_channel [open $rings_file]
  foreach line [split [string trim [read $ring_channel]] \n] {
    lassign $line layer xl yl xh yh
    lappend rings [odb::dbObstruction_create $block [$tech findLayer $layer] $xl $yl $xh $yh]
  }
  close $ring_channel
  if {[llength $rings] == 0} {
    give_up "no trunk rings in $rings_file"
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $route_iterations \
  -droute_time_limit $route_time_limit -verbose 1
foreach ring $rings {
  odb::dbObstruction_destroy $ring
}
set antenna_faults [check_antennas -report_file $out_dir/antennas.rpt]
set wiring_faults [check_wiring]
write_db $out_dir/spare_clock_trial.odb

# CELLS AFTER
set changed_cells {}
set after [placement_snapshot]
dict for {name entry} $snapshot {
  if {[lsearch -exact $removed_pads $name] >= 0} {
    if {[dict exists $after $name]} {
      lappend changed_cells "$name still stands"
    }
  } elseif {![dict exists $after $name]} {
    lappend changed_cells "$name is gone"
  } elseif {[dict get $after $name] ne $entry} {
    lappend changed_cells "$name from $entry to [dict get $after $name]"
  }
}
dict for {name entry} $after {
  if {![dict exists $snapshot $name]} {
    lappend changed_cells "$name is new ($entry)"
  }
}

# FIGURES AFTER
read_signoff_extraction $out_dir/after
set tap_means {}
set timing_after [timing_figures]
dict for {class case} $cases {
  set spare_pin [dict get $case spare_pin]
  set new_tap [tap_of [[dict get $case spare_iterm] getNet]]
  dict set cases $class new_tap $new_tap
  foreach scene $scenes {
    dict set cases $class after $scene [dict create \
      spare [late_arrival $scene $spare_pin] slew [late_slew $scene $spare_pin] \
      target [late_arrival $scene [dict get $case target_pin]] tap [tap_mean $scene $new_tap]]
  }
}
set slew_faults {}
set worst_slew {0.0 ""}
dict for {name net} $touched_nets {
  foreach iterm [loads_of $net] {
    set slew [late_slew slow [pin_name $iterm]]
    if {$slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew [pin_name $iterm]]
    }
    if {$slew > $clock_sink_slew} {
      lappend slew_faults [format "%s %.3f ns" [pin_name $iterm] $slew]
    }
  }
}

# REPORT
set report [open $out_dir/spare_clock_trial.rpt w]
puts $report "Database $database"
dict for {class case} $cases {
  puts $report ""
  puts $report [format "%s spare %s, target %s (%s)" [string totitle $class] [dict get $case spare] \
    [dict get $case target] [dict get $case target_rule]]
  puts $report [format "  pads removed: %d %s" [dict get $case pad_count] [dict get $case pads]]
  puts $report [format "  clock net %s (%s, %d loads left) to %s (%s, %s)" [dict get $case old_net] \
    [dict get $case old_tap] [dict get $case old_loads] [dict get $case new_net] [dict get $case new_tap] \
    [dict get $case net_rule]]
  puts $report [format "  %-6s %-7s %9s %9s %9s %9s %9s %9s" Scene Stage Arrival Target "to target" "Tap mean" \
    "to mean" Slew]
  foreach scene $scenes {
    foreach stage {before after} {
      set figures [dict get $case $stage $scene]
      puts $report [format "  %-6s %-7s %9.3f %9.3f %+9.3f %9.3f %+9.3f %9.3f" $scene $stage \
        [dict get $figures spare] [dict get $figures target] \
        [expr {[dict get $figures spare] - [dict get $figures target]}] [dict get $figures tap] \
        [expr {[dict get $figures spare] - [dict get $figures tap]}] [dict get $figures slew]]
    }
  }
}
puts $report ""
puts $report [format "%-36s %10s %10s" "Rerouted net" "Before um" "After um"]
dict for {name net} $touched_nets {
  puts $report [format "%-36s %10.1f %10.1f" $name [dict get $lengths_before $name] [wire_length $net]]
}
puts $report ""
puts $report [format "%-16s %10s %10s" Slack Before After]
dict for {figure value} $timing_before {
  puts $report [format "%-16s %10s %10s" $figure $value [dict get $timing_after $figure]]
}
set drc_channel [open $out_dir/drc.rpt]
set markers [regexp -all {violation type} [read $drc_channel]]
close $drc_channel
puts $report ""
puts $report "Router markers $markers, antenna faults $antenna_faults, wiring faults $wiring_faults"
puts $report "Cells removed: [llength $removed_pads] pads, other cells changed: [llength $changed_cells]"
foreach line [lrange $changed_cells 0 9] {
  puts $report "  $line"
}
puts $report [format "Worst slew on the rerouted nets at slow: %.3f ns at %s" {*}$worst_slew]
puts $report "Clock pins of the rerouted nets over $clock_sink_slew ns at slow: [llength $slew_faults]"
foreach line $slew_faults {
  puts $report "  $line"
}
close $report
set report [open $out_dir/spare_clock_trial.rpt]
puts [read $report]
close $report

# CHECKS
set faults {}
if {$markers > 0 || $antenna_faults > 0 || $wiring_faults > 0} {
  lappend faults "routing is not clean: $markers router markers, $antenna_faults antenna faults, $wiring_faults wiring faults"
}
if {[llength $changed_cells] > 0} {
  lappend faults "[llength $changed_cells] cells other than the pads changed, first [lindex $changed_cells 0]"
}
if {[llength $slew_faults] > 0} {
  lappend faults "[llength $slew_faults] clock pins over $clock_sink_slew ns at slow, first [lindex $slew_faults 0]"
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAIL spare clock trial: $fault"
  }
  exit 1
}
puts "PASS spare clock trial: [dict size $cases] spares reclocked on metal alone, routing clean"
