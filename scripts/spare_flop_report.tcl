set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/load.tcl

proc give_up {text} {
  puts "FAIL spare flop report: $text"
  exit 1
}

# LOAD
# One corner and one mode a session, as sign-off times them.
set database [setting_from_env FLAG_DB ""]
set spef [setting_from_env FLAG_SPEF ""]
set corner [setting_from_env FLAG_CORNER slow]
set mode [setting_from_env FLAG_MODE func]
set flop_name [setting_from_env FLAG_FLOP spare_7_2_dfrbpq_0]
set chain_file [setting_from_env FLAG_CHAINS ""]
if {$database eq "" || ![file exists $database]} {
  give_up "no database at '$database'"
}
if {$spef eq "" || ![file exists $spef]} {
  give_up "no parasitics at '$spef'"
}
if {$corner eq "typ"} {
  define_corners typ
  read_liberty -corner typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach master $macro_masters {
    read_liberty -corner typ $sram_dir/lib/${master}_typ_1p20V_25C.lib
  }
} elseif {$corner in {slow fast}} {
  read_timing_libraries $corner
} else {
  give_up "unknown corner $corner"
}
read_db $database
set block [ord::get_db_block]
set flop [$block findInst $flop_name]
if {$flop eq "NULL"} {
  give_up "no flop $flop_name"
}
set ::clock_tree_built 1
read_sdc $root_dir/constraints/$mode.sdc
read_spef $spef

proc pin_of {inst pin} {
  return [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin]
}

proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    give_up "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# NEIGHBOURS
# The other registers on the flop's leaf net, and its neighbours on its scan
# chain.
set neighbours {}
foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
  set inst [$iterm getInst]
  if {$inst ne $flop && [$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
    lappend neighbours [list leaf $inst]
  }
}
if {$chain_file ne ""} {
  set channel [open $chain_file]
  set names [lmap line [split [string trim [read $channel]] \n] {lindex [split $line] 2}]
  close $channel
  set index [lsearch -exact $names $flop_name]
  if {$index < 0} {
    give_up "$flop_name is on no chain of $chain_file"
  }
  foreach other [list [expr {$index - 1}] [expr {$index + 1}]] {
    set inst [$block findInst [lindex $names $other]]
    if {$inst ne "NULL"} {
      lappend neighbours [list chain $inst]
    }
  }
}

set flop_clock [pin_of $flop CLK]
set flop_arrival [late_arrival $flop_clock]
puts [format "Session %s %s: %s clock arrival %.3f ns, slew %.3f ns" $mode $corner $flop_name $flop_arrival \
  [get_property $flop_clock slew_max_rise]]
foreach entry $neighbours {
  lassign $entry kind inst
  set arrival [late_arrival [pin_of $inst CLK]]
  puts [format "Neighbour (%s) %s: %.3f ns, flop %+.3f ns" $kind [$inst getName] $arrival \
    [expr {$flop_arrival - $arrival}]]
}

# SLACK
# Into the flop's data input and from its clock pin, in this session.
set failures 0
foreach {label arguments} [list into [list -to [pin_of $flop D]] from [list -from $flop_clock]] {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      give_up "no $check path $label the flop"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    if {$slack < 0} {
      incr failures
    }
    puts [format "%s %s %s %s %s the flop: %.3f ns, %s to %s" $verdict $mode $corner $check $label $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
if {$failures > 0} {
  exit 1
}
