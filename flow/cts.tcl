# Clock tree and timing repair

source [file join [file dirname [info script]] setup.tcl]

set corners {slow typical fast}
load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [current_block]

# Take the memories' clock pins off the clock where the settings ask
# Where the tree builder gives memories a macro tree of their own, it clocks
# them well before the registers, so they join the register tree after it.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {!$hang_memory_clocks || [lsearch -exact $memory_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {![get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} {
      continue
    }
    lappend memory_clocks $iterm $net
    $iterm disconnect
  }
}
puts "memory clock pins taken off the tree: [expr {[llength $memory_clocks] / 2}]"

# Scan shift links at the fast corner, with the hold margin of repair
proc report_shift_links {when} {
  set scan_inputs [get_pins -hierarchical */SI]
  set short 0
  foreach path [find_timing_paths -path_delay min -scenes fast -to $scan_inputs -slack_max $::hold_margin \
                  -group_path_count [llength $scan_inputs] -endpoint_path_count 1] {
    incr short
  }
  puts [format "shift links %s: %d of %d under the hold margin, worst %.1f ps" $when $short \
    [llength $scan_inputs] [lindex [lsort -real [lmap pin $scan_inputs {get_property $pin slack_min}]] 0]]
  report_checks -path_delay min -scenes fast -to $scan_inputs -group_path_count 2 -format full_clock_expanded -digits 1
}
report_shift_links "before the tree"

# Build the tree
# The skew and slew limits go in the tool's own options, where its hooks
# give them.
set tree_limits {}
if {[info procs clock_tree_limits] ne ""} {
  set tree_limits [clock_tree_limits]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_limits
report_cts

# Leaf buffers below a net that drive registers, through the tree's buffers
proc leaf_buffers {net} {
  set found {}
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact [concat $::clock_buffers $::clock_root_buffer] $master] >= 0} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lassign [leaf_buffers $output] below registers
      lappend found {*}$below
      if {$registers} {
        lappend found $inst
      }
    } elseif {![[$inst getMaster] isBlock]
              && [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_register_clock]} {
      set drives_registers 1
    }
  }
  return [list $found $drives_registers]
}

# Hang each memory clock pin on the register tree
# Each pin gets a buffer of its own, a copy of the nearest leaf buffer under
# the same clock net and fed from that leaf's input, so that the memory is
# clocked with the registers and its heavy pin stays off the leaf net.
set memory_buffers 0
foreach {iterm source_net} $memory_clocks {
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance 1e18
  foreach leaf [lindex [leaf_buffers $source_net] 0] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer of the register tree under [$source_net getName]"
  }
  set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set buffer [odb::dbInst_create $block [$nearest getMaster] clock_memory_$name]
  set net [odb::dbNet_create $block clock_memory_${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  incr memory_buffers
  puts [format "memory clock %s/%s copies leaf %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$nearest getName] [um $nearest_distance]]
}
if {$memory_buffers > 0} {
  detailed_placement
  global_connect
}

# Time the ports against the built tree
# The constraints read again give the port budgets from the registers' mean
# clock arrival, which exists only now.
set ::clock_tree_built 1
odb::dbBoolProperty_create $block clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
foreach corner $corners {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}

report_shift_links "after the tree"

# Repair setup, then hold at every corner
repair_design
repair_timing -setup -setup_margin $setup_margin
set cells_before [llength [$block getInsts]]
if {$cts_hold_repair} {
  repair_hold $hold_margin
} else {
  puts "hold repair after the tree left out"
}
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "hold repair: $hold_buffers cells added"
file mkdir $results/cts
write_endpoint_slacks $results/cts/endpoints_placement.txt

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage cts
set report_stage cts
set stage_figures [list "memory clock buffers" $memory_buffers "hold buffers" $hold_buffers]
source [file join $flow_dir stage_report.tcl]
