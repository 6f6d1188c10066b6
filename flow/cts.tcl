# Clock tree and timing repair

source [file join [file dirname [info script]] setup.tcl]

set corners {slow typical fast}
load_stage place
start_cure_list cts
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

# Make each clock port's own buffer the root of its tree
# The tree builder puts a root buffer of its own between the port and the
# port's buffer, which then drives the tree's first branches. That buffer
# adds a stage at the pin and goes.
set removed_roots 0
set port_buffers [lmap inst [$block getInsts] {expr {[string match clock_pin_* [$inst getName]] ? $inst : [continue]}}]
foreach inst $port_buffers {
  while 1 {
    set input [$inst findITerm A]
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength [[$input getNet] getITerms]] != 2
        || [lsearch -exact [concat $clock_buffers $clock_root_buffer] [[$driver getMaster] getName]] < 0} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    set lower [$input getNet]
    $inst setDoNotTouch 0
    $input disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $lower
    $input connect $upper
    $inst setDoNotTouch 1
    incr removed_roots
  }
}
puts "tree roots ahead of the clock port buffers removed: $removed_roots"

# Hold the spare registers and clock gates now that the tree reaches them
set held_spares 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr held_spares
  }
}
puts "spare registers and clock gates held after the tree: $held_spares"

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
set hung_buffers [dict create]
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
  dict set hung_buffers clock_memory_$name 1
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

# Tree buffer that drives a net, or nothing at a port or a gate
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[lsearch -exact [concat $::clock_buffers $::clock_root_buffer] [[$inst getMaster] getName]] >= 0} {
        return $inst
      }
      return ""
    }
  }
  return ""
}

# Whether a net feeds more than the memories' clock buffers
proc feeds_registers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return 1
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

# Clock the memories ahead of the registers
# Each memory clock pin's buffer is fed from a feeder of its memory, which
# stands beside the tree buffer memory_clock_lead stages further up and takes
# that buffer's input (for root, the root buffer's output). Where the tree
# builder's own buffer of the pin shares its driver with registers, it stays
# there as a load, so that those registers keep the arrival that the tree
# balanced, and a copy on the feeder takes the pin. Tree buffers left without
# a load are removed.
if {$memory_clock_lead ne "root" && ![string is digit -strict $memory_clock_lead]} {
  error "memory_clock_lead is neither a count of stages nor root: $memory_clock_lead"
}
set feeders [dict create]
set fed_buffers [dict create]
set old_drivers {}
set load_buffers 0
foreach inst [$block getInsts] {
  if {$memory_clock_lead eq "0" || [lsearch -exact $memory_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]
        || ![get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} {
      continue
    }
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set leaf [tree_driver [$iterm getNet]]
    if {$leaf eq ""} {
      error "memory clock $pin_name has no buffer of the tree"
    }
    set pins {}
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {![[[$load getInst] getMaster] isBlock]} {
        error "buffer [$leaf getName] of memory clock $pin_name also drives [[$load getInst] getName]"
      }
      lappend pins $load
    }
    if {[dict exists $fed_buffers [$leaf getName]]} {
      continue
    }
    dict set fed_buffers [$leaf getName] 1

    # Climb the tree's own buffers, never past a gate
    # The feeder stays below the root buffer, because the port's weak driver
    # would slow the edge of the whole tree.
    set ancestor $leaf
    set stages -1
    while {$memory_clock_lead eq "root" || $stages < $memory_clock_lead} {
      set above [tree_driver [[$ancestor findITerm A] getNet]]
      if {$above eq "" || [tree_driver [[$above findITerm A] getNet]] eq ""} {
        break
      }
      set ancestor $above
      incr stages
    }
    if {$stages < 1} {
      puts "memory clock $pin_name: no tree buffer above its own, left as built"
      continue
    }

    # Add the memory's feeder beside the ancestor
    set name "[$inst getName]_[$ancestor getName]"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    if {![dict exists $feeders $name]} {
      set feeder [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_feeder] clock_memory_lead_$name]
      set net [odb::dbNet_create $block clock_memory_lead_${name}_net]
      $net setSigType CLOCK
      [$feeder findITerm A] connect [[$ancestor findITerm A] getNet]
      [$feeder findITerm Y] connect $net
      $feeder setLocation {*}[$ancestor getLocation]
      $feeder setPlacementStatus PLACED
      dict set feeders $name $feeder
    }
    set feeder_net [[[dict get $feeders $name] findITerm Y] getNet]

    # Move the pin's buffer onto the feeder, or a copy where registers share its driver
    set input [$leaf findITerm A]
    set parent [tree_driver [$input getNet]]
    if {![dict exists $hung_buffers [$leaf getName]] && [feeds_registers [$input getNet]]} {
      set copy [odb::dbInst_create $block [$leaf getMaster] clock_memory_own_[$leaf getName]]
      set net [odb::dbNet_create $block clock_memory_own_[$leaf getName]_net]
      $net setSigType CLOCK
      [$copy findITerm A] connect $feeder_net
      [$copy findITerm Y] connect $net
      $copy setLocation {*}[$leaf getLocation]
      $copy setPlacementStatus PLACED
      foreach pin $pins {
        $pin disconnect
        $pin connect $net
      }
      incr load_buffers
      puts "memory clock $pin_name: copy of [$leaf getName] fed beside [$ancestor getName], $stages stages up,\
        [$leaf getName] kept as a load of [$parent getName]"
    } else {
      lappend old_drivers [$parent getName]
      $input disconnect
      $input connect $feeder_net
      puts "memory clock $pin_name: buffer [$leaf getName] fed beside [$ancestor getName], $stages stages up"
    }
  }
}

# Remove the tree buffers that drive nothing now
set removed_buffers 0
while {[llength $old_drivers] > 0} {
  set old_drivers [lassign $old_drivers name]
  set driver [$block findInst $name]
  if {$driver eq "NULL"} {
    continue
  }
  set output [[$driver findITerm Y] getNet]
  if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
    continue
  }
  set above [tree_driver [[$driver findITerm A] getNet]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $output
  incr removed_buffers
  if {$above ne ""} {
    lappend old_drivers [$above getName]
  }
}
puts "memory clock lead: [dict size $feeders] feeders, $load_buffers buffers kept as loads, $removed_buffers tree buffers removed"
if {[dict size $feeders] > 0} {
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
repair_limits tree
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
set stage_figures [list "memory clock buffers" $memory_buffers "memory clock feeders" [dict size $feeders] \
  "tree buffers kept as loads" $load_buffers "tree buffers removed" $removed_buffers "hold buffers" $hold_buffers]
source [file join $flow_dir stage_report.tcl]
