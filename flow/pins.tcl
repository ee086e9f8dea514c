set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# READ THE TABLE
set stream [open $pin_table]
set table_lines [split [read -nonewline $stream] \n]
close $stream

set edge_layers [dict create left $pin_layer_horizontal right $pin_layer_horizontal \
  bottom $pin_layer_vertical top $pin_layer_vertical]
set faults {}
set rows [dict create]
set line_number 0
foreach line $table_lines {
  incr line_number
  set fields [split $line \t]
  switch -glob -- $line {
    "" - "#*" {}
    "units\t*" { set table_units [lindex $fields 1] }
    "die\t*" { set table_die [lrange $fields 1 end] }
    "port\t*" {
      if {$fields ne {port direction edge layer x y orient llx lly urx ury}} {
        lappend faults "line $line_number has columns $fields"
      }
    }
    default {
      lassign $fields port direction edge layer point_x point_y pin_orient llx lly urx ury
      if {[llength $fields] != 11 || $direction ni {INPUT OUTPUT INOUT} || ![dict exists $edge_layers $edge]
          || $pin_orient ne "N" || [lsearch -not -regexp [list $point_x $point_y $llx $lly $urx $ury] {^-?[0-9]+$}] >= 0} {
        lappend faults "line $line_number is malformed: $line"
        continue
      }
      set on_edge [dict create left [expr {$llx == [$die xMin]}] right [expr {$urx == [$die xMax]}] \
        bottom [expr {$lly == [$die yMin]}] top [expr {$ury == [$die yMax]}]]
      if {$layer ne [dict get $edge_layers $edge] || ![dict get $on_edge $edge] || $llx >= $urx || $lly >= $ury
          || 2 * $point_x != $llx + $urx || 2 * $point_y != $lly + $ury} {
        lappend faults "line $line_number gives no pin on the $edge edge: $line"
      } elseif {[dict exists $rows $port]} {
        lappend faults "line $line_number repeats port $port"
      } elseif {[$block findBTerm $port] eq "NULL"} {
        lappend faults "line $line_number names no port: $port"
      } elseif {[[$block findBTerm $port] getIoType] ne $direction} {
        lappend faults "line $line_number gives $port as $direction, the netlist as [[$block findBTerm $port] getIoType]"
      } else {
        dict set rows $port $fields
      }
    }
  }
}

# The coordinates are only good on the outline that they were taken from.
if {![info exists table_units] || $table_units ne $dbu} {
  lappend faults "units per micron are [expr {[info exists table_units] ? $table_units : {missing}}], the database's $dbu"
}
set database_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {![info exists table_die] || $table_die ne $database_die} {
  lappend faults "die is [expr {[info exists table_die] ? $table_die : {missing}}], the database's $database_die"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $rows [$bterm getName]]} {
    lappend faults "port [$bterm getName] has no row"
  }
}

if {$faults ne ""} {
  error "pin table $pin_table has faults: [join [lrange $faults 0 19] {; }]"
}

# PLACE
# Pins keep the placed status that they have in the released layout, so its
# DEF and this stage's agree word for word.
dict for {port fields} $rows {
  lassign $fields port direction edge layer point_x point_y pin_orient llx lly urx ury
  place_pin -pin_name $port -layer $layer -placed_status \
    -location [list [expr {$point_x / double($dbu)}] [expr {$point_y / double($dbu)}]] \
    -pin_size [list [expr {($urx - $llx) / double($dbu)}] [expr {($ury - $lly) / double($dbu)}]]
}

# SHAPES AS PLACED
dict for {port fields} $rows {
  lassign $fields port direction edge layer point_x point_y pin_orient llx lly urx ury
  set shapes {}
  foreach bpin [[$block findBTerm $port] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$shapes ne [list [list $layer $llx $lly $urx $ury]]} {
    lappend faults "$port is placed as {$shapes}, its row gives {$layer $llx $lly $urx $ury}"
  }
}

if {$faults ne ""} {
  error "pin table $pin_table: placed pins differ from their rows: [join [lrange $faults 0 19] {; }]"
}
puts "Placed [dict size $rows] pins from $pin_table"
