source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 6_1_spares
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# REPAIR AND LEGALIZE
# The reset and test ports get the smallest buffer at the pin, which no later
# repair may size or remove. Sign-off holds the test controls in both modes,
# gives the scan outputs a fifth of the 50 ns shift period and bounds the
# resets by one core period, so none of their paths needs a stronger cell,
# while a larger one, or a long wire to a buffer far from the pin, loads the
# chip's driver. buffer_ports would pass over the scan outputs, which the
# functional mode holds low. Behind these buffers, repair_design builds the
# trees of scan_en and test_mode, whose port nets it leaves alone under case
# analysis.
set port_buffers {}
foreach net [reset_tree_nets] {
  unset_dont_touch [get_nets [$net getName]]
}
foreach pattern $control_ports {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    error "no port $pattern"
  }
  foreach port $ports {
    set name [string map {[ _ ] {}} [get_name $port]]
    set buffer [insert_buffer -net [get_name [get_nets -of_objects $port]] -buffer_cell $control_port_buffer \
      -buffer_name port_buffer_$name -net_name port_net_$name]
    set_dont_touch $buffer
    lappend port_buffers [list [get_full_name $buffer] [get_name $port]]
  }
}

# PORT BUFFERS IN A BLOCKAGE
# rst_n's pin lies under the clock trunk's channel, from which the legalizer
# would move its buffer to the nearest free site, about 110 um of wire away.
# A buffer whose site nearest the pin lies in a placement blockage stands on
# that site, in an opening of the blockage of exactly its size.
lassign [site_size] site_width
set site_step [expr {round($site_width * $dbu)}]
foreach entry $port_buffers {
  lassign $entry buffer_name port_name
  set inst [$block findInst $buffer_name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set pin [[$block findBTerm $port_name] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_xl [$row_box xMin]
    set row_xh [$row_box xMax]
    if {$row_xh - $row_xl < $width} {
      continue
    }
    set x [expr {$row_xl + round(($pin_x - $width / 2 - $row_xl) / double($site_step)) * $site_step}]
    set x [expr {min(max($x, $row_xl), $row_xh - $width)}]
    set distance [expr {abs($x + $width / 2 - $pin_x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x [$row_box yMin] [$row getOrient]]
    }
  }
  lassign $best distance x y orient
  set site [list $x $y [expr {$x + $width}] [expr {$y + $height}]]

  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] < [lindex $site 2] && [lindex $site 0] < [$box xMax] &&
        [$box yMin] < [lindex $site 3] && [lindex $site 1] < [$box yMax]} {
      lappend blocked [list $blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $blocked] == 0} {
    continue
  }
  foreach piece $blocked {
    odb::dbBlockage_destroy [lindex $piece 0]
    cut_blockage [lrange $piece 1 end] [list $site]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "Port buffer %s at (%.2f, %.2f) um, %.1f um from the pin of %s, in an opening of the blockage" \
    $buffer_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}] $port_name]
}

estimate_parasitics -placement
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
detailed_placement
check_placement -verbose -report_file_name $reports_dir/placement.rpt

# Later legalizations would push these buffers away from their pins.
foreach entry $port_buffers {
  [$block findInst [lindex $entry 0]] setPlacementStatus FIRM
}

# RESET TREES
# repair_design has just built each reset's buffer tree by fanout. Timing
# repair would rebuffer it into chains by slack, so the trees from the reset
# ports and from the synchronizers' outputs are kept from every later repair.
set reset_nets [reset_tree_nets]
foreach net $reset_nets {
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}
puts "Reset trees: [llength $reset_nets] nets kept from repair"

# CHECKS
set faults {}

if {[llength $unmatched_constraints] > 0} {
  foreach item $unmatched_constraints {
    puts "Constraint matches nothing: $item"
  }
  lappend faults "[llength $unmatched_constraints] constraints match nothing"
}

# The scan inputs stay open until the chains are stitched after the clock
# tree, and the stitch stage runs this check again with none passed over.
lassign [unconstrained_endpoints $reports_dir/unconstrained.rpt] unconstrained open_scan_inputs
puts "Unconstrained endpoints [llength $unconstrained], open scan inputs $open_scan_inputs passed over"
if {[llength $unconstrained] > 0} {
  puts [join $unconstrained \n]
  lappend faults "[llength $unconstrained] unconstrained endpoints"
}

lassign [core_box] core_llx core_lly core_urx core_ury
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] llx lly urx ury
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "[$inst getName] turned [$inst getOrient]"
  }
  if {$llx < $core_llx + $macro_clearance - 0.005 || $lly < $core_lly + $macro_clearance - 0.005 ||
      $urx > $core_urx - $macro_clearance + 0.005 || $ury > $core_ury - $macro_clearance + 0.005} {
    lappend faults "[$inst getName] is closer than $macro_clearance um to the core edge"
  }
  foreach other $macros {
    lassign $other name other_llx other_lly other_urx other_ury
    if {$llx < $other_urx && $other_llx < $urx && $lly < $other_ury && $other_lly < $ury} {
      lappend faults "[$inst getName] overlaps $name"
    }
  }
  lappend macros [list [$inst getName] $llx $lly $urx $ury]
}

# Shift holds scan_en at 1, which must open every clock gate, so each gate's
# test enable comes from scan_en through buffers and an even count of
# inverters, which repair puts into the scan_en tree.
set closed_gates {}
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  set inversions 0
  while {$net ne "NULL" && [$net getName] ne $scan_enable_port} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set master_name [expr {$driver eq "NULL" ? "" : [[$driver getMaster] getName]}]
    if {[string match sg13g2_buf_* $master_name]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master_name]} {
      set net [[$driver findITerm A] getNet]
      incr inversions
    } else {
      set net NULL
    }
  }
  if {$net eq "NULL" || $inversions % 2} {
    lappend closed_gates [$inst getName]
  }
}
if {[llength $closed_gates] > 0} {
  lappend faults "[llength $closed_gates] clock gates take their test enable from elsewhere than $scan_enable_port, such as [lindex $closed_gates 0]"
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend faults "$open_supplies supply pins open"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports_dir/grid_$net.rpt} message]} {
    lappend faults "$net grid: $message"
  }
}

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 3 \
  > $reports_dir/setup.rpt
report_failing_paths -format tsv -max_count 200 -file $reports_dir/failing_paths.tsv
report_tns
report_wns
set worst [sta::worst_slack_cmd max]
puts [format "Worst setup slack %.3f ns, target %.3f ns" [expr {$worst * 1e9}] $placed_setup_target]

save_stage 7_detail_place
write_verilog $results_dir/7_detail_place.v

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAIL: $fault"
  }
  exit 1
}
puts "Placement checks pass"
