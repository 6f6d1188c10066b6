# Pin placement

source [file join [file dirname [info script]] setup.tcl]

load_stage macros

set die [[current_block] getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Find the spine between the west and east block columns
proc spine_range {} {
  set west 0.0
  set east 1e9
  set found 0
  foreach inst [[current_block] getInsts] {
    if {[lsearch -exact $::hardened_blocks [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set west [expr {max($west, [um [$box xMax]])}]
    } else {
      set east [expr {min($east, [um [$box xMin]])}]
    }
    incr found
  }
  if {$found == 0} {
    error "no hardened block placed, so no spine"
  }
  return [list $west $east]
}

# Turn a region of the settings into place_pins terms
proc pin_region {edge from to} {
  global die_width die_height
  if {$from eq "spine"} {
    lassign [spine_range] low high
  } elseif {$edge in {left right}} {
    set low [expr {$from * $die_height}]
    set high [expr {$to * $die_height}]
  } else {
    set low [expr {$from * $die_width}]
    set high [expr {$to * $die_width}]
  }
  return [format "%s:%.3f-%.3f" $edge $low $high]
}

# Spread wide buses evenly over their stretch, in bit order
# The pins sit on every few tracks of one layer, so the wires that leave them
# need no jogs and the copies of a block line up bit for bit.
foreach {bus region} $bus_regions {
  lassign $region edge from to layer
  set bits {}
  foreach port [get_ports $bus*] {
    if {[regexp "^$bus\\\[(\\d+)\\\]\$" [get_full_name $port] -> index]} {
      lappend bits [list $index [get_full_name $port]]
    }
  }
  set bits [lsort -integer -index 0 $bits]
  if {[llength $bits] == 0} {
    error "no bits of bus $bus"
  }
  lassign [split [lindex [split [pin_region $edge $from $to] :] 1] -] low high
  set layer_handle [[ord::get_db_tech] findLayer $layer]
  set track_pitch [um [$layer_handle getPitch]]
  set step [expr {($high - $low) / [llength $bits]}]
  if {$step < 2 * $track_pitch} {
    error [format "bus %s: %d bits do not fit %.2f um of edge" $bus [llength $bits] [expr {$high - $low}]]
  }
  puts [format "pins %s (%d) on %s:%.3f-%.3f, %.3f um apart on %s" $bus [llength $bits] $edge $low $high $step $layer]
  set position [expr {$low + $step / 2}]
  foreach bit $bits {
    set on_track [expr {round($position / $track_pitch) * $track_pitch}]
    if {$edge in {left right}} {
      set x [expr {$edge eq "left" ? 0.0 : $die_width}]
      set location [list $x $on_track]
    } else {
      set y [expr {$edge eq "bottom" ? 0.0 : $die_height}]
      set location [list $on_track $y]
    }
    place_pin -pin_name [lindex $bit 1] -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Place the other ports
# A level with a pin list keeps the pins of a released layout, so that a new netlist does not
# move them. Without one, each group of ports is constrained to its stretch of edge and placed.
if {$pin_list ne ""} {
  set list_file [open [file join $flow_dir $pin_list]]
  set dbu [[current_block] getDbUnitsPerMicron]
  set placed 0
  foreach line [split [read $list_file] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name layer_name x0 y0 x1 y1
    set bterm [[current_block] findBTerm $name]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      error "pin list $pin_list: no port $name or no layer $layer_name"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  close $list_file
  foreach bterm [[current_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "pin list $pin_list: port [$bterm getName] is not placed"
    }
  }
  puts "pins: $placed ports placed from $pin_list"
} else {
  foreach {pattern region} $pin_regions {
    set names {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {[[[current_block] findBTerm $name] getFirstPinPlacementStatus] eq "NONE"} {
        lappend names $name
      }
    }
    if {[llength $names] == 0} {
      error "no unplaced port matches $pattern"
    }
    lassign $region edge from to
    if {[llength $region] == 2} {
      set edge $pin_edge
      lassign $region from to
    }
    set where [pin_region $edge $from $to]
    puts "pins $pattern ([llength $names]) on $where"
    set_io_pin_constraint -region $where -pin_names $names
  }

  file mkdir $results/pins
  place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver -corner_avoidance 2.0 \
    -min_distance 2 -min_distance_in_tracks -write_pin_placement $results/pins/pin_placement.tcl
}

# Report the edge and stretch that each port group took
set groups [dict create]
foreach bterm [[current_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x < 0.5} {
      set place [list left $y]
    } elseif {$x > $die_width - 0.5} {
      set place [list right $y]
    } elseif {$y < 0.5} {
      set place [list bottom $x]
    } else {
      set place [list top $x]
    }
    dict lappend groups [regsub {\[\d+\]$} [$bterm getName] {}] $place
  }
}
foreach group [lsort [dict keys $groups]] {
  set places [dict get $groups $group]
  set edges [lsort -unique [lmap place $places {lindex $place 0}]]
  set positions [lsort -real [lmap place $places {lindex $place 1}]]
  puts [format "pin %-12s %4d on %-6s %8.3f to %8.3f" $group [llength $places] [join $edges ,] \
    [lindex $positions 0] [lindex $positions end]]
}

save_stage pins
