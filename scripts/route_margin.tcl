set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/load.tcl

proc give_up {text} {
  puts "FAIL route margin: $text"
  exit 1
}

# CONGESTION REPORT
# One dict for each overflowing gcell edge: direction, the gcell's box in um,
# capacity, usage and nets. A line out of the report's form fails the probe.
proc read_congestion_report {file_name} {
  if {![file isfile $file_name]} {
    give_up "no congestion report at $file_name"
  }
  set report [open $file_name]
  set edges {}
  set edge {}
  set number 0
  while {[gets $report line] >= 0} {
    incr number
    if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> direction]} {
      lappend edges $edge
      set edge [dict create direction [string tolower $direction]]
    } elseif {$edge ne "" && [regexp {^\s+srcs:((?: net:\S+)+)\s*$} $line -> sources]} {
      set nets {}
      foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend nets [string map {\\ {}} $name]
      }
      dict set edge nets $nets
    } elseif {$edge ne "" && [regexp {^\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$} $line -> capacity usage over]} {
      dict set edge capacity $capacity
      dict set edge usage $usage
    } elseif {$edge ne "" && [regexp {^\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)$} \
                $line -> x0 y0 x1 y1 layer]} {
      dict set edge box [list $x0 $y0 $x1 $y1]
      dict set edge layer $layer
    } else {
      close $report
      give_up "unparsed line $number of $file_name: $line"
    }
  }
  close $report
  lappend edges $edge
  set complete {}
  foreach edge [lrange $edges 1 end] {
    foreach key {nets capacity usage box layer} {
      if {![dict exists $edge $key]} {
        give_up "an edge of $file_name has no $key"
      }
    }
    lappend complete $edge
  }
  return $complete
}

# The self-test reads a report alone.
# The bar on the edges that overflow with one track less.
set margin_limit [setting_from_env MARGIN_LIMIT $route_margin_limit]
proc judge_margin {count} {
  global margin_limit
  if {$count > $margin_limit} {
    give_up "$count gcell edges over with one track less, above the bar of $margin_limit"
  }
}

set report_case [setting_from_env MARGIN_REPORT ""]
if {$report_case ne ""} {
  set case_edges [read_congestion_report $report_case]
  puts "Read [llength $case_edges] edges from $report_case"
  judge_margin [llength $case_edges]
  exit 0
}

# LOAD
set database [setting_from_env MARGIN_DB $results_dir/9_global_route.odb]
set out_dir [setting_from_env MARGIN_OUT $reports_dir/route_margin]
if {![file isfile $database]} {
  give_up "no database at $database"
}
file mkdir $out_dir
set clock_tree_built 1
read_corner_libraries
read_db $database
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set layers {}
foreach {name adjustment} $route_layer_adjustments {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    give_up "no layer $name"
  }
  lappend layers $name
  set layer_direction($name) [expr {[$layer getDirection] eq "VERTICAL" ? "vertical" : "horizontal"}]
}

# ROUTE AND MEASURE
# The router keeps a raw track count and a usage for each gcell and layer,
# where the usage holds the tracks that adjustments and blockages take as well
# as the routed nets. The nets' own demand comes from the routes' segments, so
# the adjusted capacity of an edge is tracks - usage + demand. The edge of
# gcell (x, y) leads to the gcell east of it on a horizontal layer and north
# of it on a vertical one. Results go to the arrays capacity_TAG, demand_TAG
# and tracks_TAG, keyed by layer,x,y.
proc route_and_measure {tag adjustments} {
  global block tech dbu layers layer_direction out_dir
  upvar #0 capacity_$tag capacity demand_$tag demand tracks_$tag tracks grid_x grid_x grid_y grid_y

  foreach {name adjustment} $adjustments {
    set_global_routing_layer_adjustment $name $adjustment
  }
  set report $out_dir/${tag}_congestion.rpt
  set segments $out_dir/${tag}_segments.txt
  file delete $report $segments
  global_route -congestion_report_file $report -allow_congestion -verbose -critical_nets_percentage 0
  write_global_route_segments $segments

  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set column {}
  set row {}
  foreach {lines end centre} [list $grid_x [$die xMax] column $grid_y [$die yMax] row] {
    foreach start $lines next [concat [lrange $lines 1 end] $end] {
      dict set $centre [expr {($start + $next) / 2}] [dict size [set $centre]]
    }
  }

  array unset demand
  set file [open $segments]
  while {[gets $file line] >= 0} {
    if {[llength $line] == 6} {
      lassign $line x0 y0 layer0 x1 y1 layer1
      if {![dict exists $column $x0] || ![dict exists $column $x1] || ![dict exists $row $y0] || ![dict exists $row $y1]} {
        close $file
        give_up "segment off the gcell centres in $segments: $line"
      }
      if {$layer0 ne $layer1} {
        continue
      }
      set column0 [dict get $column $x0]
      set column1 [dict get $column $x1]
      set row0 [dict get $row $y0]
      set row1 [dict get $row $y1]
      if {$row0 == $row1} {
        for {set x [expr {min($column0, $column1)}]} {$x < max($column0, $column1)} {incr x} {
          incr demand($layer0,$x,$row0)
        }
      } else {
        for {set y [expr {min($row0, $row1)}]} {$y < max($row0, $row1)} {incr y} {
          incr demand($layer0,$column0,$y)
        }
      }
    } elseif {![regexp {^(\S+|\(|\))$} $line]} {
      close $file
      give_up "unparsed line in $segments: $line"
    }
  }
  close $file

  array unset capacity
  array unset tracks
  set columns [llength $grid_x]
  set rows [llength $grid_y]
  foreach name $layers {
    set layer [$tech findLayer $name]
    set vertical [expr {$layer_direction($name) eq "vertical"}]
    for {set x 0} {$x < $columns - !$vertical} {incr x} {
      for {set y 0} {$y < $rows - $vertical} {incr y} {
        set key $name,$x,$y
        if {![info exists demand($key)]} {
          set demand($key) 0
        }
        set tracks($key) [expr {round([$grid getCapacity $layer $x $y])}]
        set capacity($key) [expr {$tracks($key) - round([$grid getUsage $layer $x $y]) + $demand($key)}]
      }
    }
  }
  return $report
}

# Edges of one direction summed over its layers, as lists of direction, x, y,
# capacity and usage, for the edges at or over capacity that carry nets.
proc full_edges {tag} {
  global layers layer_direction
  upvar #0 capacity_$tag capacity demand_$tag demand
  foreach key [array names capacity] {
    lassign [split $key ,] name x y
    set direction $layer_direction($name)
    dict incr total_capacity "$direction $x $y" $capacity($key)
    dict incr total_demand "$direction $x $y" $demand($key)
  }
  set full {}
  dict for {edge edge_capacity} $total_capacity {
    set edge_demand [dict get $total_demand $edge]
    if {$edge_demand > 0 && $edge_demand >= $edge_capacity} {
      lappend full [concat $edge $edge_capacity $edge_demand]
    }
  }
  return [lsort -index 1 -integer [lsort -index 2 -integer $full]]
}

proc gcell_box {x y} {
  global grid_x grid_y block dbu
  set die [$block getDieArea]
  set x1 [expr {$x + 1 < [llength $grid_x] ? [lindex $grid_x $x+1] : [$die xMax]}]
  set y1 [expr {$y + 1 < [llength $grid_y] ? [lindex $grid_y $y+1] : [$die yMax]}]
  return [lmap value [list [lindex $grid_x $x] [lindex $grid_y $y] $x1 $y1] {expr {$value / double($dbu)}}]
}

proc layer_text {tag direction x y} {
  global layers layer_direction
  upvar #0 capacity_$tag capacity demand_$tag demand
  set parts {}
  foreach name $layers {
    if {$layer_direction($name) eq $direction} {
      lappend parts "$name $demand($name,$x,$y)/$capacity($name,$x,$y)"
    }
  }
  return "usage/capacity [join $parts {, }]"
}

# Route guides by net, to compare the stage's saved route with the probe's.
proc net_guides {} {
  set guides [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    if {[llength $boxes] > 0} {
      dict set guides [$net getName] [lsort $boxes]
    }
  }
  return $guides
}

# FLOW CAPACITY
# The stage's own route, with the flow's adjustments and without timing.
set saved_guides [net_guides]
set flow_report [route_and_measure flow $route_layer_adjustments]
set flow_guides [net_guides]
set same_guides 0
dict for {name boxes} $flow_guides {
  if {[dict exists $saved_guides $name] && [dict get $saved_guides $name] eq $boxes} {
    incr same_guides
  }
}
set flow_full [full_edges flow]
set flow_over 0
foreach edge $flow_full {
  if {[lindex $edge 4] > [lindex $edge 3]} {
    incr flow_over
  }
}
set flow_reported [expr {[file exists $flow_report] ? [llength [read_congestion_report $flow_report]] : 0}]
if {$flow_reported > 0 || $flow_over > 0} {
  give_up "the flow's capacity leaves $flow_reported gcell edges over in the report and $flow_over in the routes, where the stage left none"
}

set result [open $out_dir/route_margin.txt w]
puts $result "Route margin of $database"
puts $result [format "Gcells %.2f um, %d columns by %d rows" [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / double($dbu)}] \
  [llength $grid_x] [llength $grid_y]]
puts $result "Flow capacity ($route_layer_adjustments): no gcell edge over"
puts $result "Flow route: the same guides as the database saved for $same_guides of [dict size $flow_guides] routed nets\
  ([dict size $saved_guides] saved)"

set full_count [dict create horizontal 0 vertical 0]
set table [open $out_dir/flow_full_edges.tsv w]
puts $table "direction\tx0\ty0\tx1\ty1\tcapacity\tusage\tlayers (usage/capacity)"
foreach edge $flow_full {
  lassign $edge direction x y edge_capacity edge_demand
  dict incr full_count $direction
  puts $table [join [concat $direction [gcell_box $x $y] $edge_capacity $edge_demand [list [layer_text flow $direction $x $y]]] \t]
}
close $table
puts $result [format "Flow route: %d gcell edges carry nets up to their capacity (%d horizontal, %d vertical), in flow_full_edges.tsv" \
  [llength $flow_full] [dict get $full_count horizontal] [dict get $full_count vertical]]

# CONGESTION MAP
# Usage over capacity of each gcell's edges, horizontal and vertical layers
# summed apart, for scripts/congestion_map.py.
foreach key [array names capacity_flow] {
  lassign [split $key ,] name x y
  dict incr map_capacity "$x $y $layer_direction($name)" $capacity_flow($key)
  dict incr map_demand "$x $y $layer_direction($name)" $demand_flow($key)
}
set map [open $out_dir/flow_gcells.tsv w]
puts $map "x0\ty0\tx1\ty1\thorizontal_usage\thorizontal_capacity\tvertical_usage\tvertical_capacity"
for {set x 0} {$x < [llength $grid_x]} {incr x} {
  for {set y 0} {$y < [llength $grid_y]} {incr y} {
    set row [gcell_box $x $y]
    foreach direction {horizontal vertical} {
      set edge "$x $y $direction"
      lappend row [expr {[dict exists $map_demand $edge] ? [dict get $map_demand $edge] : 0}] \
        [expr {[dict exists $map_capacity $edge] ? [dict get $map_capacity $edge] : 0}]
    }
    puts $map [join $row \t]
  }
}
close $map

# ONE TRACK LESS
# The router keeps floor(tracks x (1 - adjustment)) of an edge. An edge of n
# tracks, of which the flow's adjustment leaves k, keeps k - 1 under an
# adjustment above 1 - k/n and at most 1 - (k - 1)/n. The pitch does not divide
# the gcell on every layer, and the gcells at the north and east edges of the
# die are larger, so the adjustment is taken within the range that every track
# count on the grid allows. Edges that blockages narrow may keep all their
# tracks or lose two, and are counted below.
set reduced_adjustments {}
foreach {name adjustment} $route_layer_adjustments {
  set low 0.0
  set high 1.0
  set counts {}
  foreach key [array names tracks_flow $name,*] {
    if {$tracks_flow($key) > 0} {
      dict set counts $tracks_flow($key) 1
    }
  }
  foreach count [dict keys $counts] {
    set kept [expr {int(floor($count * (1.0 - $adjustment) + 1e-9))}]
    set low [expr {max($low, 1.0 - double($kept) / $count)}]
    set high [expr {min($high, 1.0 - double($kept - 1) / $count)}]
  }
  if {$low >= $high} {
    give_up "no adjustment takes exactly one track from every edge of $name ([lsort -integer [dict keys $counts]] tracks)"
  }
  lappend reduced_adjustments $name [format %.4f [expr {($low + $high) / 2}]]
  set track_counts($name) [lsort -integer [dict keys $counts]]
}

set reduced_report [route_and_measure reduced $reduced_adjustments]
puts $result "One track less ($reduced_adjustments):"
foreach name $layers {
  set taken [dict create 0 0 1 0 other 0]
  foreach key [array names capacity_flow $name,*] {
    if {$capacity_flow($key) > 0} {
      set difference [expr {$capacity_flow($key) - $capacity_reduced($key)}]
      dict incr taken [expr {$difference == 0 || $difference == 1 ? $difference : "other"}]
    }
  }
  puts $result [format "  %-6s %s tracks a gcell: %d edges give up one track, %d none, %d another count" $name \
    [join $track_counts($name) /] [dict get $taken 1] [dict get $taken 0] [dict get $taken other]]
}

# The report must name exactly the edges that the routes put over capacity.
set reduced_full [full_edges reduced]
set reduced_over {}
foreach edge $reduced_full {
  lassign $edge direction x y edge_capacity edge_demand
  if {$edge_demand > $edge_capacity} {
    dict set reduced_over "$direction $x $y" [list $edge_capacity $edge_demand]
  }
}
set reported {}
if {[file exists $reduced_report] || [dict size $reduced_over] > 0} {
  set reported [read_congestion_report $reduced_report]
}
set column_of [dict create]
set row_of [dict create]
foreach start $grid_x {
  dict set column_of $start [dict size $column_of]
}
foreach start $grid_y {
  dict set row_of $start [dict size $row_of]
}
set edges {}
foreach edge $reported {
  lassign [dict get $edge box] x0 y0
  set x [dict get $column_of [expr {round($x0 * $dbu)}]]
  set y [dict get $row_of [expr {round($y0 * $dbu)}]]
  set key "[dict get $edge direction] $x $y"
  if {![dict exists $reduced_over $key] ||
      [dict get $reduced_over $key] ne [list [dict get $edge capacity] [dict get $edge usage]]} {
    give_up "the report's edge at [dict get $edge box] does not match the routes"
  }
  lappend edges [dict merge $edge [dict create x $x y $y]]
}
if {[llength $edges] != [dict size $reduced_over]} {
  give_up "the routes put [dict size $reduced_over] gcell edges over and the report names [llength $edges]"
}
puts $result "One track less: [llength $edges] gcell edges over capacity, [llength $reduced_full] at or over"

# EDGES WITHOUT A SPARE TRACK
# Each net with its driver, its unit and the SRAM pins that it reaches. The
# unit is the module path (u_ and gen_ names) of the net, its driver or its
# loads. Synthesis and repair give most cells plain names, so for the rest the
# cells are searched outward, up to six cells away, and the most common path at
# the nearest step is taken. Nets of more than 50 pins (resets, scan enable) are
# not followed. A net with wires of its own before routing, as the clock trunk
# has, is marked.
proc unit_name {name} {
  set unit {}
  foreach part [lrange [split [string map {\\ {}} $name] .] 0 end-1] {
    if {![regexp {^(u|gen)_} $part]} {
      break
    }
    lappend unit $part
  }
  return [join $unit .]
}

proc unit_of {net} {
  set names [list [$net getName]]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    set names [expr {[$iterm isOutputSignal] ? [linsert $names 1 $name] : [concat $names $name]}]
  }
  foreach name $names {
    set unit [unit_name $name]
    if {$unit ne ""} {
      return $unit
    }
  }
  set seen [dict create [$net getName] 1]
  set front [list $net]
  for {set step 0} {$step < 6 && [llength $front] > 0} {incr step} {
    set next {}
    set counts {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        foreach other [[$iterm getInst] getITerms] {
          set neighbour [$other getNet]
          if {$neighbour eq "NULL" || [dict exists $seen [$neighbour getName]] || [llength [$neighbour getITerms]] > 50} {
            continue
          }
          dict set seen [$neighbour getName] 1
          lappend next $neighbour
          foreach far [concat [$neighbour getName] [lmap pin [$neighbour getITerms] {[$pin getInst] getName}]] {
            set unit [unit_name $far]
            if {$unit ne ""} {
              dict incr counts $unit
            }
          }
        }
      }
    }
    if {[dict size $counts] > 0} {
      return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    }
    set front $next
  }
  return -
}

proc net_line {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    give_up "no net $name"
  }
  set driver port
  set sram_pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]"
    }
    if {[[$inst getMaster] isBlock]} {
      lappend sram_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set wired [expr {[$net getWire] ne "NULL" ? ", wired before routing" : ""}]
  set reach [expr {[llength $sram_pins] ? ", to [join $sram_pins {, }]" : ""}]
  return [format "    %-32s %-6s %-16s from %s%s%s" $name [string tolower [$net getSigType]] [unit_of $net] \
    $driver $wired $reach]
}

set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]

foreach edge $edges {
  set direction [dict get $edge direction]
  set x [dict get $edge x]
  set y [dict get $edge y]
  set box [gcell_box $x $y]
  set toward [expr {$direction eq "vertical" ? "north" : "east"}]
  set flow_capacity 0
  set flow_demand 0
  foreach name $layers {
    if {$layer_direction($name) eq $direction} {
      incr flow_capacity $capacity_flow($name,$x,$y)
      incr flow_demand $demand_flow($name,$x,$y)
    }
  }
  puts $result [format "Edge %s from gcell (%.2f, %.2f) (%.2f, %.2f) to the gcell %s of it:" $direction {*}$box $toward]
  puts $result "  one track less: usage [dict get $edge usage] of capacity [dict get $edge capacity] ([layer_text reduced $direction $x $y])"
  puts $result "  flow capacity:  usage $flow_demand of capacity $flow_capacity ([layer_text flow $direction $x $y])"
  lassign $box x0 y0 x1 y1
  foreach inst $macros {
    set outline [$inst getBBox]
    set bounds [lmap value [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] {
      expr {$value / double($dbu)}
    }]
    set gap_x [expr {max([lindex $bounds 0] - $x1, $x0 - [lindex $bounds 2], 0.0)}]
    set gap_y [expr {max([lindex $bounds 1] - $y1, $y0 - [lindex $bounds 3], 0.0)}]
    if {max($gap_x, $gap_y) <= 20.0} {
      puts $result [format "  macro %s at (%.2f, %.2f) (%.2f, %.2f), %.2f um away" [$inst getName] {*}$bounds \
        [expr {hypot($gap_x, $gap_y)}]]
    }
  }
  puts $result "  [llength [dict get $edge nets]] nets:"
  foreach name [dict get $edge nets] {
    puts $result [net_line $name]
  }
}
close $result

set result [open $out_dir/route_margin.txt]
puts -nonewline [read $result]
close $result
judge_margin [llength $edges]
puts "PASS route margin: [llength $edges] gcell edges over with one track less, at most $margin_limit"
