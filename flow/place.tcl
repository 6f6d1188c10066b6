# Placement

source [file join [file dirname [info script]] setup.tcl]

load_stage scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place for timing without the chains
global_placement -timing_driven -density $place_density

# Add the spare cells, then stitch the chains by location
file mkdir $results/place
start_cure_list place
source [file join $flow_dir spares.tcl]
source [file join $flow_dir chains.tcl]

# Share tie cells among the memories' write mask pins
# Each memory's mask pins are constant. They take one tie cell for each group of pins beside them,
# where a tie cell for every pin took 640 cells an engine, and repair leaves those nets alone.
set block [current_block]
set tie_master [[ord::get_db] findMaster $mask_tie_cell]
set mask_ties 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $memory_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set mask_pins {}
  foreach iterm [$inst getITerms] {
    if {[string match $mask_pin_pattern [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend mask_pins [list $x $y $iterm]
    }
  }
  set mask_pins [lsort -integer -index 1 [lsort -integer -index 0 $mask_pins]]
  for {set first 0} {$first < [llength $mask_pins]} {incr first $mask_tie_fanout} {
    set group [lrange $mask_pins $first [expr {$first + $mask_tie_fanout - 1}]]
    set name "mask_tie_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_$mask_ties"
    set tie [odb::dbInst_create $block $tie_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign $pin x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr mask_ties
  }
}
puts "memory write masks: $mask_ties shared tie cells"

# Give each other tie load its own tie cell
repair_tie_fanout -separation $tie_separation

# Put a buffer between every port and the logic
# The scan ports join the logic only once the chains are stitched.
buffer_ports

# Keep the buffers of the ports that the settings name
foreach port $kept_port_buffers {
  set kept 0
  foreach iterm [[[[current_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr kept
    }
  }
  if {$kept != 1} {
    error "port $port drives $kept cells after buffering, not its buffer alone"
  }
  puts "port $port keeps its buffer"
}

# Buffer each clock port at its pin
# A level's timing view lumps the wire from a clock pin to the root of its
# tree into the pin's capacitance, which the level above drives as if it had
# no resistance. A buffer at the pin keeps that wire inside the view's arcs.
set core [[current_block] getCoreArea]
foreach port $clock_pin_buffers {
  set box [[[current_block] findBTerm $port] getBBox]
  set inset [ord::microns_to_dbu 1.0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set port_net [[[current_block] findBTerm $port] getNet]
  set inst [odb::dbInst_create [current_block] [[ord::get_db] findMaster $clock_pin_buffer] clock_pin_$port]
  set net [odb::dbNet_create [current_block] clock_pin_${port}_net]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $port_net
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  puts "port $port: clock buffer [$inst getName] at its pin"
}

# Buffer scan_en and fix slew and load
estimate_parasitics -placement
repair_limits placement

# Legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_limits legalized
detailed_placement
check_placement -verbose

# Check the spare clusters' reach as placed
set centres [dict create]
foreach inst [[current_block] getInsts] {
  if {[regexp "^(${spare_prefix}c\\d+)_" [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    dict lappend centres $cluster [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
set cluster_places [lmap {cluster points} $centres {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}]
set farthest 0.0
foreach point $row_points {
  lassign $point x y
  set nearest 1e12
  foreach place $cluster_places {
    set nearest [expr {min($nearest, hypot($x - [lindex $place 0], $y - [lindex $place 1]))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
lassign [cell_census] census_counts census_areas
puts [format "spare reach: every row point within %.1f um of one of %d clusters, spares %.1f um2 of %.1f um2 placed (%.2f %%)" \
  $farthest [dict size $centres] $spare_area [dict get $census_areas cells] [expr {100.0 * $spare_area / [dict get $census_areas cells]}]]
if {$farthest > $spare_reach} {
  error "a row point lies [format %.1f $farthest] um from the nearest spare cluster, over $spare_reach um"
}

# Fix the spares where they stand, so that later legalization keeps the reach
foreach inst [[current_block] getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Report the scan enable tree, which repair builds of buffers or inverter pairs
set buffers 0
set sinks 0
set nets [list [[[current_block] findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
  }
  set nets $next
}
puts "scan_en tree: $buffers buffers and inverters, $sinks sinks"

# Join the supply pins of the new cells
global_connect

# Stop on unconstrained endpoints, unclocked registers and loops
with_output_to_variable gaps {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
if {[string trim $gaps] ne ""} {
  puts $gaps
  error "the constraints leave gaps, listed above"
}

save_stage place
source [file join $flow_dir report.tcl]
