source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [core_box] core_llx core_lly core_urx core_ury
set core_middle_y [expr {($core_lly + $core_ury) / 2.0}]
set band_middle_y [expr {$core_middle_y + $fft_band_offset}]

proc find_macro {pattern master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern: [llength $found] matches"
  }
  set inst [lindex $found 0]
  if {[[$inst getMaster] getName] ne $master_name} {
    error "macro [$inst getName] is a [[$inst getMaster] getName], expected $master_name"
  }
  return $inst
}

proc macro_size {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Rounds away from the core edge that the macro is measured from, onto the site grid.
proc snap_inward {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction > 0 ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $step}]
}

# MACRO SIZES
foreach {pattern master orientation faces} $macro_places {
  if {[dict get {R0 south MX north} $orientation] ne $faces} {
    error "$pattern in $orientation would not face $faces"
  }
  set key [string trim $pattern *]
  set macro($key) [find_macro $pattern $master]
  set orient($key) $orientation
  lassign [macro_size $macro($key)] width($key) height($key)
}

# PLACES FROM THE MEASURED CORE
# Hop controller: state memories at the south-west, east of the clock trunk channel.
set x(u_state0) [expr {$core_llx + $trunk_channel}]
set y(u_state0) [expr {$core_lly + $macro_clearance}]
set x(u_state1) [expr {$x(u_state0) + $state_stagger}]
set y(u_state1) [expr {$y(u_state0) + $height(u_state0) + $memory_channel}]

# FFT: two bank rows facing the FFT band across the middle of the core
set x(u_bank0) [expr {$core_llx + $front_end_column}]
set y(u_bank0) [expr {$band_middle_y - $fft_band / 2.0 - $height(u_bank0)}]
set x(u_bank1) [expr {$x(u_bank0) + $width(u_bank0) + $macro_gap}]
set y(u_bank1) $y(u_bank0)
set x(u_bank2) $x(u_bank0)
set y(u_bank2) [expr {$band_middle_y + $fft_band / 2.0}]
set x(u_bank3) $x(u_bank1)
set y(u_bank3) $y(u_bank2)

# Input buffers along the north-west edge
set x(u_inbuf0) [expr {$core_llx + $macro_clearance}]
set y(u_inbuf0) [expr {$core_ury - $macro_clearance - $height(u_inbuf0)}]
set x(u_inbuf1) [expr {$x(u_inbuf0) + $width(u_inbuf0) + $macro_gap}]
set y(u_inbuf1) $y(u_inbuf0)

# Output buffers along the north-east edge
set x(u_outbuf1) [expr {$core_urx - $macro_clearance - $width(u_outbuf1)}]
set y(u_outbuf1) [expr {$core_ury - $macro_clearance - $height(u_outbuf1)}]
set x(u_outbuf0) [expr {$x(u_outbuf1) - $macro_gap - $width(u_outbuf0)}]
set y(u_outbuf0) $y(u_outbuf1)

# Estimate memories at the south-east
set x(u_est0) [expr {$core_urx - $est_clearance - $width(u_est0)}]
set y(u_est0) [expr {$core_lly + $macro_clearance}]
set x(u_est1) $x(u_est0)
set y(u_est1) [expr {$y(u_est0) + $height(u_est0) + $est_channel}]

# PLACE
lassign [site_size] site_width row_height
foreach key [array names macro] {
  set east [expr {$x($key) + $width($key) / 2.0 > ($core_llx + $core_urx) / 2.0}]
  set north [expr {$y($key) + $height($key) / 2.0 > $core_middle_y}]
  set place_x [snap_inward $x($key) $core_llx $site_width [expr {$east ? -1 : 1}]]
  set place_y [snap_inward $y($key) $core_lly $row_height [expr {$north ? -1 : 1}]]
  place_macro -macro_name [$macro($key) getName] -location [list $place_x $place_y] \
    -orientation $orient($key) -exact
  $macro($key) setPlacementStatus LOCKED
  puts [format "%-10s %-32s %s at (%.2f, %.2f) to (%.2f, %.2f)" $key [[$macro($key) getMaster] getName] \
    $orient($key) $place_x $place_y [expr {$place_x + $width($key)}] [expr {$place_y + $height($key)}]]
}

proc macro_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# MACROS INSIDE THE CORE
foreach key [array names macro] {
  lassign [macro_box $macro($key)] llx lly urx ury
  if {$llx < $core_llx + $macro_clearance || $lly < $core_lly + $macro_clearance ||
      $urx > $core_urx - $macro_clearance || $ury > $core_ury - $macro_clearance} {
    error "$key at ($llx, $lly) to ($urx, $ury) leaves the core less $macro_clearance um"
  }
  foreach other [array names macro] {
    lassign [macro_box $macro($other)] other_llx other_lly other_urx other_ury
    if {$other ne $key && $llx < $other_urx && $other_llx < $urx && $lly < $other_ury && $other_lly < $ury} {
      error "$key overlaps $other"
    }
  }
}

# KEEP-OUTS
# Rows stop a halo short of every macro, so no cell or rail reaches it.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Gaps between side-by-side macros carry north-south routes and hold no cells.
foreach {west east} {u_bank0 u_bank1 u_bank2 u_bank3 u_inbuf0 u_inbuf1 u_outbuf0 u_outbuf1} {
  lassign [macro_box $macro($west)] - west_lly west_urx west_ury
  lassign [macro_box $macro($east)] east_llx - - -
  create_blockage -region [list $west_urx $west_lly $east_llx $west_ury]
}

# The clock trunk channel runs from the south-west corner up to the middle of the FFT band.
# Its buffers are placed by hand, which the blockage allows.
lassign [macro_box $macro(u_state0)] state_llx - - -
create_blockage -region [list $core_llx $core_lly $state_llx $band_middle_y]

source [file join $flow_dir pins.tcl]

save_stage 2_macros
