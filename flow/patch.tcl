source [file join [file dirname [file normalize [info script]]] load.tcl]

# The metal-only change of release 1.5 that sets STATUS.command_error on a
# malformed hop command. It starts from release 1.5's final database, and
# only spare cells and their tie nets take new connections: no cell is added,
# moved or resized, so every layer below Metal1 stays as released.
set ::clock_tree_built 1
set start_dir [setting_from_env START_DIR $root_dir/build/start]
read_corner_libraries
read_db $start_dir/start.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set touched_nets {}
set used_spares {}

proc give_up {text} {
  puts "FAIL patch: $text"
  exit 1
}

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [odb_name $name]]
  }
  if {$inst eq "NULL"} {
    give_up "no instance $name in the start database"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [odb_name $name]]
  if {$net eq "NULL"} {
    give_up "no net $name in the start database"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    give_up "no pin $pin on $inst_name"
  }
  return $iterm
}

proc pin_net {inst_name pin} {
  set net [[find_iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    give_up "pin $inst_name/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  give_up "net [$net getName] has no driver"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} {
      incr count
    }
  }
  return $count
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] $net
  }
}

# Reset and clock nets are kept from repair, and the kept mark is lifted
# only for the connection.
proc connect_pin {inst_name pin net} {
  set iterm [find_iterm $inst_name $pin]
  set old [$iterm getNet]
  set kept {}
  foreach other [list $old $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      lappend kept $other
      $other setDoNotTouch 0
    }
  }
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
  foreach other $kept {
    $other setDoNotTouch 1
  }
}

# A spare cell is taken only while every input is still on its site's tie
# net and its output drives nothing.
proc take_spare {name} {
  set inst [find_inst $name]
  if {![string match spare_* $name] || [lsearch -exact $::used_spares $name] >= 0} {
    give_up "$name is not a free spare cell"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" &&
        ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
      give_up "spare $name has input [[$iterm getMTerm] getName] off its tie net"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      give_up "spare $name already drives [$net getName]"
    }
  }
  $inst setDoNotTouch 0
  lappend ::used_spares $name
  return $inst
}

proc new_net {name} {
  if {[$::block findNet [odb_name $name]] ne "NULL"} {
    give_up "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

proc expect_master {inst pattern what} {
  if {![string match $pattern [master_of $inst]]} {
    give_up "$what: [$inst getName] is a [master_of $inst], not $pattern"
  }
}

# NETS THAT THE PATCH JOINS
# Each is found from the registers of the release and checked for the
# function that the patch relies on.
set hop_symbol [lmap bit {0 1 2} {pin_net "u_hop_ctrl.hop_start_symbol\[$bit\]\$_DFF_PN0_" D}]
set hop_slot [lmap bit {2 3 4} {pin_net "u_hop_ctrl.hop_start_slot\[$bit\]\$_DFF_PN0_" D}]
foreach net [concat $hop_symbol $hop_slot] {
  if {![string match input* [[driver $net] getName]]} {
    give_up "command register input [$net getName] is not driven by an input buffer"
  }
}

# hop_valid and hop_ready meet in one NAND2, the inverse of the accepting
# condition.
set hop_ready [pin_net {u_hop_ctrl.hop_ready$_DFF_PN0_} Q]
set accept_n ""
foreach iterm [$hop_ready getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [master_of $inst] eq "sg13g2_nand2_1"} {
    set inputs [dict values [input_nets $inst]]
    set other [lsearch -inline -not -exact $inputs $hop_ready]
    if {[string match input* [[driver $other] getName]] &&
        [[[driver $other] findITerm A] getNet] eq [find_net hop_valid]} {
      set accept_n [[$inst findITerm Y] getNet]
    }
  }
}
if {$accept_n eq ""} {
  give_up "no NAND2 of hop_valid and hop_ready"
}

# The status write decode: the clear terms of bits 0 and 2 share it, and
# it drives them through the A1 pin of an O21AI whose B1 is the bit.
set status_write_n ""
foreach bit {overflow sample_overrun} {
  set found ""
  foreach iterm [[pin_net "u_regs.$bit\$_DFF_PN0_" Q] getITerms] {
    set inst [$iterm getInst]
    if {[master_of $inst] eq "sg13g2_o21ai_1" && [[$iterm getMTerm] getName] eq "B1"} {
      set found [[$inst findITerm A1] getNet]
    }
  }
  if {$found eq "" || ($status_write_n ne "" && $found ne $status_write_n)} {
    give_up "no status write decode shared by the clear terms of bits 0 and 2"
  }
  set status_write_n $found
}
expect_master [driver $status_write_n] sg13g2_nand3b_1 "status write decode"
set write_data_3 [pin_net {u_reg_bridge.access_write_data[3]$_DFFE_PP_} Q]

# The STATUS read select, which the read terms of bits 0 to 2 share and
# which also enters the status write decode.
set status_select ""
foreach iterm [[driver $status_write_n] getITerms] {
  if {[$iterm isInputSignal]} {
    set net [$iterm getNet]
    set reads 0
    foreach load [$net getITerms] {
      set inputs [dict values [input_nets [$load getInst]]]
      foreach bit {overflow state_error sample_overrun} {
        if {[lsearch -exact $inputs [pin_net "u_regs.$bit\$_DFF_PN0_" Q]] >= 0} {
          incr reads
        }
      }
    }
    if {$reads >= 3} {
      set status_select $net
    }
  }
}
if {$status_select eq ""} {
  give_up "no STATUS read select"
}

# Read data bit 3 is an A21O of the state memory bit and an A21OI, whose
# two AND inputs are the active-low terms of the register read value.
set read_flop {u_regs.access_read_data[3]$_DFF_P_}
set read_or [driver [pin_net $read_flop D]]
expect_master $read_or sg13g2_a21o_1 "read data bit 3"
set read_terms [driver [[$read_or findITerm B1] getNet]]
expect_master $read_terms sg13g2_a21oi_1 "read value bit 3"
set read_term_net [[$read_terms findITerm A2] getNet]

# The STATUS bits' own clock and reset. Bit 1's leaf net has an edge on
# every clk edge: nothing but buffers lie between it and the port.
set status_clock [pin_net {u_regs.state_error$_DFF_PN0_} CLK]
set net $status_clock
while {[$net getName] ne "clk"} {
  set buffer [driver $net]
  if {![string match sg13g2_buf_* [master_of $buffer]]} {
    give_up "the clock of STATUS bit 1 passes [$buffer getName], a [master_of $buffer]"
  }
  set net [[$buffer findITerm A] getNet]
}
set status_reset_leaf [pin_net {u_regs.state_error$_DFF_PN0_} RESET_B]
set status_reset [[[driver $status_reset_leaf] findITerm A] getNet]
if {[pin_net {u_regs.overflow$_DFF_PN0_} RESET_B] ni [lmap iterm [$status_reset getITerms] {
      [[$iterm getInst] findITerm X] getNet}]} {
  give_up "the reset of STATUS bits 0 and 1 does not share [$status_reset getName]"
}

puts "Hop command fields: [lmap net [concat $hop_symbol $hop_slot] {$net getName}]"
puts "Accept (low): [$accept_n getName], status write (low): [$status_write_n getName],\
  write data 3: [$write_data_3 getName], STATUS select: [$status_select getName]"
puts "Read value bit 3 term: [$read_term_net getName] at [$read_terms getName]/A2"
puts "Clock: [$status_clock getName], reset: [$status_reset getName]"

# MALFORMED COMMAND
# Near the hop port: start_symbol 7 is symbol[0] with symbol[2:1] high, and
# start_slot above 19 is slot[4] with slot[3] or slot[2]. The MUX2 keeps A1
# on the tie net, so it is an AND, and the second NAND2 has both inputs
# joined, so it is an inverter. The set is formed here, next to the NAND2
# of hop_valid and hop_ready, whose net is the first input of the hop
# command's clock gate and has no room for a longer wire. It runs about
# 220 um to the flag's site inverted, from the site's inverter. The site's
# buffer would serve as well, but a neighbour's wire runs over its pins.
set site spare_7_0
lassign $hop_symbol symbol_0 symbol_1 symbol_2
lassign $hop_slot slot_2 slot_3 slot_4

take_spare ${site}_nand2_0
set symbol_high_n [new_net eco_symbol_high_n]
connect_pin ${site}_nand2_0 A $symbol_1
connect_pin ${site}_nand2_0 B $symbol_2
connect_pin ${site}_nand2_0 Y $symbol_high_n

take_spare ${site}_mux2_0
set symbol_seven [new_net eco_symbol_seven]
connect_pin ${site}_mux2_0 S $symbol_high_n
connect_pin ${site}_mux2_0 A0 $symbol_0
connect_pin ${site}_mux2_0 X $symbol_seven

take_spare ${site}_nor2_0
set slot_middle_n [new_net eco_slot_middle_n]
connect_pin ${site}_nor2_0 A $slot_2
connect_pin ${site}_nor2_0 B $slot_3
connect_pin ${site}_nor2_0 Y $slot_middle_n

take_spare ${site}_nand2_1
set slot_middle [new_net eco_slot_middle]
connect_pin ${site}_nand2_1 A $slot_middle_n
connect_pin ${site}_nand2_1 B $slot_middle_n
connect_pin ${site}_nand2_1 Y $slot_middle

take_spare ${site}_a21oi_0
set fields_valid [new_net eco_fields_valid]
connect_pin ${site}_a21oi_0 A1 $slot_4
connect_pin ${site}_a21oi_0 A2 $slot_middle
connect_pin ${site}_a21oi_0 B1 $symbol_seven
connect_pin ${site}_a21oi_0 Y $fields_valid

take_spare ${site}_nor2_1
set malformed_accept [new_net eco_malformed_accept]
connect_pin ${site}_nor2_1 A $accept_n
connect_pin ${site}_nor2_1 B $fields_valid
connect_pin ${site}_nor2_1 Y $malformed_accept

take_spare ${site}_inv_0
set error_set_n [new_net eco_command_error_set_n]
connect_pin ${site}_inv_0 A $malformed_accept
connect_pin ${site}_inv_0 Y $error_set_n

# FLAG
# Next to the STATUS bits. The flop leaves its gated tree for the leaf net
# of bit 1, and its reset joins the net above the resets of bits 0 and 1,
# whose own leaf nets are at the fanout limit.
# The free spare flop nearest to the cells that the flag joins, by the sum
# of distances to each.
set anchors [list [driver $status_write_n] [driver $status_select] $read_terms [driver $status_clock] \
  [driver $status_reset] [driver $accept_n]]
set candidates {}
foreach inst [$block getInsts] {
  if {![string match spare_*_dfrbpq_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance 0
  foreach anchor $anchors {
    lassign [$anchor getLocation] anchor_x anchor_y
    set distance [expr {$distance + abs($x - $anchor_x) + abs($y - $anchor_y)}]
  }
  lappend candidates [list [expr {$distance / 1000.0}] [$inst getName]]
}
set candidates [lsort -real -index 0 $candidates]
puts "Spare flops by distance to [lmap anchor $anchors {$anchor getName}] (um):"
foreach candidate [lrange $candidates 0 4] {
  puts [format "  %-24s %8.1f" [lindex $candidate 1] [lindex $candidate 0]]
}
set flop [lindex $candidates 0 1]
if {![regexp {^(spare_\d+_\d+)_dfrbpq_0$} $flop -> site]} {
  give_up "the nearest spare flop $flop is not a site's flop"
}
take_spare $flop
set flag [new_net u_regs.command_error]

set flop_clock [find_iterm $flop CLK]
set old_clock [$flop_clock getNet]
set pads {}
set net $old_clock
while {[string match clock_spare_pad_* [[driver $net] getName]]} {
  set pad [driver $net]
  lappend pads [$pad getName]
  set net [[$pad findITerm A] getNet]
}
if {[load_count $old_clock] != 1} {
  give_up "the spare's clock net [$old_clock getName] has other loads"
}
connect_pin $flop CLK $status_clock
connect_pin $flop RESET_B $status_reset
connect_pin $flop Q $flag

take_spare ${site}_nor2_0
set status_write [new_net eco_status_write]
connect_pin ${site}_nor2_0 A $status_write_n
connect_pin ${site}_nor2_0 Y $status_write

take_spare ${site}_nand2_0
set error_keep [new_net eco_command_error_keep]
connect_pin ${site}_nand2_0 A $status_write
connect_pin ${site}_nand2_0 B $write_data_3
connect_pin ${site}_nand2_0 Y $error_keep

take_spare ${site}_nand2_1
set error_hold_n [new_net eco_command_error_hold_n]
connect_pin ${site}_nand2_1 A $flag
connect_pin ${site}_nand2_1 B $error_keep
connect_pin ${site}_nand2_1 Y $error_hold_n

# The AOI21 with B1 on the tie net is a NAND2.
take_spare ${site}_a21oi_0
set error_next [new_net eco_command_error_next]
connect_pin ${site}_a21oi_0 A1 $error_set_n
connect_pin ${site}_a21oi_0 A2 $error_hold_n
connect_pin ${site}_a21oi_0 Y $error_next

# SCAN
# The flop has no scan input, so the site's MUX2 takes the chain while
# scan_en is high. It joins a chain one flop shorter than the longest, so
# that no chain grows past it, between the neighbours nearest to it. The
# MUX2 takes the scan enable net of the flop that follows it.
set chain_lines {}
set chain_channel [open $start_dir/scan_chains.txt]
foreach line [split [string trim [read $chain_channel]] \n] {
  lappend chain_lines [split $line]
}
close $chain_channel
set chain_lengths {}
foreach line $chain_lines {
  dict incr chain_lengths [lindex $line 0]
}
set longest 0
foreach line $chain_lines {
  if {[lindex $line 1] eq "clk"} {
    set longest [expr {max($longest, [dict get $chain_lengths [lindex $line 0]])}]
  }
}
lassign [[find_inst $flop] getLocation] flop_x flop_y
set best ""
for {set index 0} {$index < [llength $chain_lines] - 1} {incr index} {
  lassign [lindex $chain_lines $index] chain clock before
  lassign [lindex $chain_lines [expr {$index + 1}]] next_chain next_clock after
  if {$clock ne "clk" || $next_chain ne $chain || [dict get $chain_lengths $chain] != $longest - 1} {
    continue
  }
  set distance 0
  foreach name [list $before $after] {
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {$distance + abs($x - $flop_x) + abs($y - $flop_y)}]
  }
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $index $chain $before $after]
  }
}
if {$best eq ""} {
  give_up "no chain of [expr {$longest - 1}] flops on clk"
}
lassign $best distance index chain before after
set after_inst [$block findInst $after]
set chain_net [[$after_inst findITerm SCD] getNet]
set scan_enable [[$after_inst findITerm SCE] getNet]
puts [format "Scan: chain %d of %d flops, between %s and %s, %.1f um from the flop" $chain [expr {$longest - 1}] \
  $before $after [expr {$distance / 1000.0}]]

take_spare ${site}_mux2_0
set flop_data [new_net eco_command_error_d]
connect_pin ${site}_mux2_0 A0 $error_next
connect_pin ${site}_mux2_0 A1 $chain_net
connect_pin ${site}_mux2_0 S $scan_enable
connect_pin ${site}_mux2_0 X $flop_data
connect_pin $flop D $flop_data
connect_pin [$after_inst getName] SCD $flag
set chain_lines [linsert $chain_lines [expr {$index + 1}] [list $chain clk $flop]]

# PADS
# The pads that balanced the flop on its old tree stay in place, as spares
# do: the first takes its input from the site's tie net, which the used
# cells have left room on, and the last leaves its output open.
if {[llength $pads] > 0} {
  set tie_net ""
  foreach net [$block getNets] {
    if {[string match ${site}_low_* [$net getName]] && [load_count $net] < $spare_tie_fanout} {
      set tie_net $net
      break
    }
  }
  if {$tie_net eq ""} {
    give_up "no tie net of $site with room for a pad's input"
  }
  set first [find_inst [lindex $pads end]]
  set last [find_inst [lindex $pads 0]]
  foreach pad [list $first $last] {
    $pad setDoNotTouch 0
  }
  connect_pin [$first getName] A $tie_net
  [$last findITerm X] disconnect
  foreach pad [list $first $last] {
    $pad setDoNotTouch 1
  }
  dict unset touched_nets [$old_clock getName]
  odb::dbNet_destroy $old_clock
  puts "Pads tied off, last output open: $pads"
}

# READ
# The flag enters read data bit 3 as one more active-low term of the
# register read value, from the site above the flag's.
set site spare_7_3
take_spare ${site}_nand2_0
set flag_read_n [new_net eco_command_error_read_n]
connect_pin ${site}_nand2_0 A $status_select
connect_pin ${site}_nand2_0 B $flag
connect_pin ${site}_nand2_0 Y $flag_read_n

take_spare ${site}_mux2_0
set read_term [new_net eco_read_value_3_n]
connect_pin ${site}_mux2_0 S $flag_read_n
connect_pin ${site}_mux2_0 A1 $read_term_net
connect_pin ${site}_mux2_0 X $read_term
connect_pin [$read_terms getName] A2 $read_term

# Used spares stay kept from repair, as the free ones are.
foreach name $used_spares {
  [find_inst $name] setDoNotTouch 1
}
foreach name [dict keys $touched_nets] {
  set net [dict get $touched_nets $name]
  if {[load_count $net] > $clock_fanout_limit} {
    give_up "net $name has [load_count $net] loads, over $clock_fanout_limit"
  }
}

# REROUTE
# Only nets whose pins changed lose their wires. The trunk's rings keep the
# router at the rule's spacing from the trunk's via stacks, as in the routing
# stages, and go again before the database is written. The router may still
# move a neighbour's wire to reach a pin, so every other net's wire is
# compared before and after.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set held_wires {}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] && ![$net isSpecial]} {
    dict set held_wires [$net getName] [wire_signature $net]
  }
}
global_route -start_incremental
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Patch: [llength $used_spares] spare cells used, [dict size $touched_nets] nets to reroute"
puts "Spare cells used: $used_spares"
puts "Nets rerouted: [lsort [dict keys $touched_nets]]"
set used_file [open $results_dir/spares_used.txt w]
puts $used_file [join $used_spares \n]
close $used_file
set chain_file [open $results_dir/scan_chains.txt w]
puts $chain_file [join [lmap line $chain_lines {join $line}] \n]
close $chain_file
set net_file [open $results_dir/patch_nets.txt w]
puts $net_file [join [lsort [dict keys $touched_nets]] \n]
close $net_file

set rings {}
set tech [ord::get_db_tech]
set ring_channel [open $start_dir/trunk_rings.txt]
foreach line [split [string trim [read $ring_channel]] \n] {
  lassign $line layer xl yl xh yh
  lappend rings [odb::dbObstruction_create $block [$tech findLayer $layer] $xl $yl $xh $yh]
}
close $ring_channel
if {[llength $rings] == 0} {
  give_up "no trunk rings"
}
global_route -end_incremental
detailed_route -output_drc $reports_dir/patch_drc.rpt -droute_end_iter $route_iterations \
  -droute_time_limit $route_time_limit -verbose 1
foreach ring $rings {
  odb::dbObstruction_destroy $ring
}
set antenna_faults [check_antennas -report_file $reports_dir/patch_antennas.rpt]
set wiring_faults [check_wiring]
set moved_wires {}
dict for {name signature} $held_wires {
  if {[wire_signature [$block findNet $name]] ne $signature} {
    lappend moved_wires $name
  }
}
puts "Untouched nets whose wires changed: [llength $moved_wires] [lrange $moved_wires 0 9]"
save_stage 12_patch
file copy -force $results_dir/12_patch.def $results_dir/final.def
write_verilog -remove_cells $fill_cells $results_dir/12_patch.v
write_sdc $results_dir/final.sdc

# TIMING ON EXTRACTED WIRES
# Both modes, at sign-off's max RC for the slow corner and min RC for the
# fast one.
read_hold_modes
read_signoff_extraction $results_dir/final {slow fast}
foreach scene [get_scenes] {
  puts "Scene [get_name $scene]"
  report_checks -path_delay min_max -scene [get_name $scene] -format slack_only -digits 3
}
set patch_pins {}
foreach name $used_spares {
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
        ![string match spare_*_low_* [[$iterm getNet] getName]]} {
      lappend patch_pins [get_pins [odb_name $name]/[[$iterm getMTerm] getName]]
    }
  }
}
foreach scene [get_scenes] {
  set name [get_name $scene]
  report_checks -through $patch_pins -path_delay max -scene $name -group_path_count 20 -digits 3 \
    -fields {slew cap fanout} > $reports_dir/patch_setup_$name.rpt
  report_checks -through $patch_pins -path_delay min -scene $name -group_path_count 20 -digits 3 \
    -fields {slew cap fanout} > $reports_dir/patch_hold_$name.rpt
  puts "Scene $name, the flag's data input"
  report_checks -to [get_pins [odb_name $flop]/D] -path_delay min_max -scene $name -digits 3 \
    -endpoint_path_count 20 -unique_paths_to_endpoint -format end
  puts "Scene $name, from the flag"
  report_checks -from [get_pins [odb_name $flop]/CLK] -path_delay min_max -scene $name -digits 3 \
    -group_path_count 20 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

set report [open $reports_dir/patch_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "Router markers $markers, antenna faults $antenna_faults, wiring faults $wiring_faults"
if {$markers > 0 || $antenna_faults > 0 || $wiring_faults > 0} {
  give_up "the patched routing is not clean"
}
if {[llength $moved_wires] > 0} {
  give_up "the router moved the wires of [llength $moved_wires] nets that the patch does not touch, [lindex $moved_wires 0] first"
}
puts "PASS patch routed clean"
