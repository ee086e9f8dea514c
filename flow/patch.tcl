source [file join [file dirname [file normalize [info script]]] load.tcl]

# The metal-only change of release 1.1 that keeps an answered register read
# through a core reset. It starts from release 1.1's routed database, and
# only spare cells take new connections: no cell is added, moved or resized,
# so every layer below Metal1 stays as released.
set ::clock_tree_built 1
read_corner_libraries
read_db [setting_from_env START_DB $results_dir/start.odb]
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set touched_nets {}
set used_spares {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $inst_name"
  }
  return $iterm
}

proc pin_net {inst_name pin} {
  set net [[find_iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    error "pin $inst_name/$pin is not connected"
  }
  return $net
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] $net
  }
}

proc connect_pin {inst_name pin net} {
  set iterm [find_iterm $inst_name $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# A spare gate is taken only while every input is still on its site's tie
# net and its output drives nothing.
proc take_spare {name} {
  set inst [find_inst $name]
  if {![string match spare_* $name] || [lsearch -exact $::used_spares $name] >= 0} {
    error "$name is not a free spare cell"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
      error "spare $name has input [[$iterm getMTerm] getName] off its tie net"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "spare $name already drives [$net getName]"
    }
  }
  $inst setDoNotTouch 0
  lappend ::used_spares $name
  return $inst
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# ACKNOWLEDGE
# core_ack loses its reset and takes core_ack & request_seen as a hold term
# beside the old next-state logic. request_seen is the inverse of the
# request synchronizer's output, from a NOR2 whose other input stays tied
# low, and an AOI21 and inverter make the OR.
set ack_flop {u_reg_bridge.core_ack$_DFF_PN0_}
set ack [pin_net $ack_flop Q]
set ack_next_old [pin_net $ack_flop D]
set request_idle [pin_net {u_reg_bridge.u_request_sync.q$_DFF_PN0_} Q]
set ack_site spare_8_0

take_spare ${ack_site}_nor2_0
set request_seen [new_net eco_ack_request_seen]
connect_pin ${ack_site}_nor2_0 A $request_idle
connect_pin ${ack_site}_nor2_0 Y $request_seen

take_spare ${ack_site}_a21oi_0
set ack_next_low [new_net eco_ack_next_n]
connect_pin ${ack_site}_a21oi_0 A1 $ack
connect_pin ${ack_site}_a21oi_0 A2 $request_seen
connect_pin ${ack_site}_a21oi_0 B1 $ack_next_old
connect_pin ${ack_site}_a21oi_0 Y $ack_next_low

take_spare ${ack_site}_inv_0
set ack_next [new_net eco_ack_next]
connect_pin ${ack_site}_inv_0 A $ack_next_low
connect_pin ${ack_site}_inv_0 Y $ack_next
connect_pin $ack_flop D $ack_next

# A NAND2 with both inputs tied low is the constant 1 on the flop's reset.
take_spare ${ack_site}_nand2_0
set ack_reset_off [new_net eco_ack_reset_off]
connect_pin ${ack_site}_nand2_0 Y $ack_reset_off
connect_pin $ack_flop RESET_B $ack_reset_off

# READ DATA
# The read-data registers lose their reset, and their gate loses its reset
# term, so that it stays shut while the reset holds the load condition low.
# The gate's enable cell has the reset on exactly one input, the net that
# also reaches the reset pins of the read-data registers.
set read_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.access_read_data\\?\[\d+\\?\]\$_DFF_PN0_$} [$inst getName]]} {
    lappend read_flops [$inst getName]
  }
}
if {[llength $read_flops] != 32} {
  error "expected 32 read-data registers, found [llength $read_flops]"
}
set reset_nets {}
foreach flop $read_flops {
  dict set reset_nets [[pin_net $flop RESET_B] getName] 1
}
set gate_enable [[pin_net u_regs.u_gate_read_data.u_cell GATE] getName]
set enable_cell ""
foreach iterm [[$block findNet $gate_enable] getITerms] {
  if {[$iterm isOutputSignal]} {
    set enable_cell [[$iterm getInst] getName]
  }
}
set gate_reset_pins {}
foreach iterm [[find_inst $enable_cell] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $reset_nets [[$iterm getNet] getName]]} {
    lappend gate_reset_pins [[$iterm getMTerm] getName]
  }
}
if {[llength $gate_reset_pins] != 1} {
  error "expected one reset input on $enable_cell, found [llength $gate_reset_pins]"
}
puts "Read-data gate enable $enable_cell, reset on pin $gate_reset_pins"

# Six constant-1 outputs of one site share the 33 pins, six pins each at
# most, in order of height.
set read_site spare_7_0
set constant_cells [list ${read_site}_nand2_0 ${read_site}_nand2_1 ${read_site}_nor2_0 ${read_site}_nor2_1 \
  ${read_site}_inv_0 ${read_site}_a21oi_0]
set loads [list [list $enable_cell $gate_reset_pins]]
foreach flop $read_flops {
  lappend loads [list $flop RESET_B]
}
set loads [lsort -command {apply {{a b} {
  set ya [lindex [[find_inst [lindex $a 0]] getLocation] 1]
  set yb [lindex [[find_inst [lindex $b 0]] getLocation] 1]
  return [expr {$ya - $yb}]
}}} $loads]
set index 0
foreach cell $constant_cells {
  take_spare $cell
  set net [new_net eco_read_data_reset_off_$index]
  connect_pin $cell Y $net
  foreach load [lrange $loads [expr {$index * 6}] [expr {$index * 6 + 5}]] {
    connect_pin {*}$load $net
  }
  incr index
}

# Used spares stay kept from repair, as the free ones are.
foreach name $used_spares {
  [find_inst $name] setDoNotTouch 1
}

# REROUTE
# Only nets whose pins changed lose their wires. The spare cells stand where
# they were placed, so the cells and their layers stay as released.
global_route -start_incremental
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Patch: [llength $used_spares] spare cells used, [dict size $touched_nets] nets to reroute"
puts "Spare cells used: $used_spares"
set used_file [open $results_dir/spares_used.txt w]
puts $used_file [join $used_spares \n]
close $used_file
puts "Nets rerouted: [lsort [dict keys $touched_nets]]"
global_route -end_incremental
detailed_route -output_drc $reports_dir/patch_drc.rpt -droute_end_iter $route_iterations \
  -droute_time_limit $route_time_limit -verbose 1
set antenna_faults [check_antennas -report_file $reports_dir/patch_antennas.rpt]
set wiring_faults [check_wiring]
save_stage 12_patch
file copy -force $results_dir/12_patch.def $results_dir/final.def
write_verilog -remove_cells $fill_cells $results_dir/12_patch.v
write_sdc $results_dir/final.sdc

# TIMING ON EXTRACTED WIRES
# The extraction rules hold one process corner, so both corners read the
# same file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final_slow.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/final_slow.spef
}
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 3
}
set patch_pins {}
foreach name $used_spares {
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend patch_pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
}
report_checks -through $patch_pins -path_delay max -corner slow -group_path_count 10 -digits 3 \
  > $reports_dir/patch_setup.rpt
report_checks -through $patch_pins -path_delay min -corner fast -group_path_count 10 -digits 3 \
  > $reports_dir/patch_hold.rpt
report_checks -to [get_pins "$ack_flop/D"] -path_delay min_max -corner slow -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set report [open $reports_dir/patch_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "Router markers $markers, antenna faults $antenna_faults, wiring faults $wiring_faults"
if {$markers > 0 || $antenna_faults > 0 || $wiring_faults > 0} {
  puts "FAIL: the patched routing is not clean"
  exit 1
}
puts "Patch routed clean"
