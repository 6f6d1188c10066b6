# Metal-only change on the routed top

source [file join [file dirname [info script]] .. .. flow setup.tcl]
set eco_dir [file dirname [file normalize [info script]]]
set eco_out $::env(ECO_OUT)
set start_time [clock milliseconds]

read_db [require_file $::env(ECO_BASE_DB)]
set block [current_block]
set cells_before [llength [$block getInsts]]

source [file join $eco_dir patch.tcl]

# Distance from a cell to the nearest pin of a net, in um
proc cell_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_distance {inst net} {
  lassign [cell_xy $inst] x y
  set best 1e12
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [cell_xy [$iterm getInst]] other_x other_y
    set best [expr {min($best, abs($x - $other_x) + abs($y - $other_y))}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set best [expr {min($best, abs($x - [$box xCenter]) + abs($y - [$box yCenter]))}]
  }
  return [um $best]
}

proc cell_distance {inst other} {
  lassign [cell_xy $inst] x y
  lassign [cell_xy $other] other_x other_y
  return [um [expr {abs($x - $other_x) + abs($y - $other_y)}]]
}

# Free spares of a kind
# Spares are named PREFIX cNN _KIND [_CLOCK] _INDEX, and the first clock of
# a cluster goes unnamed.
proc free_spares {kind clock} {
  global spare_prefix used_spares
  set found {}
  foreach inst [[current_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^${spare_prefix}c(\[0-9\]+)_${kind}(_\[a-z\]+)?_(\[0-9\]+)\$" $name -> cluster suffix index]} {
      continue
    }
    if {[dict exists $used_spares $name]} {
      continue
    }
    if {$clock ne ""} {
      set spare_clock [string trimleft $suffix _]
      if {$spare_clock eq ""} {
        set spare_clock [clock_of $inst]
      }
      if {$spare_clock ne $clock} {
        continue
      }
    }
    lappend found $inst
  }
  return $found
}

# Clock port behind a register's clock pin
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach port {clk hclk} {
    if {[string match "*clock_pin_${port}_*" [$net getName]]} {
      return $port
    }
  }
  error "patch: no clock port known for [$inst getName] on [$net getName]"
}

# Cost of a spare for a gate
# The sum of its distances to the nets that it joins, where a new net counts
# only once its other end has a spare.
proc gate_cost {inst gate} {
  global new_nets chosen
  set cost 0.0
  foreach {pin value} [concat [dict get $gate inputs] [dict get $gate output]] {
    if {[string index $value 0] eq ":"} {
      foreach other [dict keys $chosen] {
        set other_gate [dict get $chosen $other]
        foreach {other_pin other_value} [concat [dict get $other_gate inputs] [dict get $other_gate output]] {
          if {$other_value eq $value} {
            set cost [expr {$cost + [cell_distance $inst [dict get $other_gate inst]]}]
          }
        }
      }
      foreach move $::patch_moves {
        lassign $move moved_inst moved_pin moved_value
        if {$moved_value eq $value} {
          set cost [expr {$cost + [cell_distance $inst $moved_inst]}]
        }
      }
    } else {
      set cost [expr {$cost + min(1e9, [tcl::mathfunc::min {*}[lmap net $value {net_distance $inst $net}]])}]
    }
  }
  if {[dict exists $gate near]} {
    foreach other [dict get $gate near] {
      set cost [expr {$cost + [cell_distance $inst $other]}]
    }
  }
  return $cost
}

# Choose a spare for each gate
set used_spares [dict create]
set chosen [dict create]
foreach gate $patch_gates {
  set clock [expr {[dict exists $gate clock] ? [dict get $gate clock] : ""}]
  set best ""
  set best_cost 1e12
  foreach inst [free_spares [dict get $gate kind] $clock] {
    set cost [gate_cost $inst $gate]
    if {$cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "patch: no free spare of kind [dict get $gate kind] [expr {$clock ne "" ? "on $clock" : ""}] for [dict get $gate name]"
  }
  dict set gate inst $best
  dict set chosen [dict get $gate name] $gate
  dict set used_spares [$best getName] [dict get $gate name]
  puts [format "patch: %-12s %-24s %s" [dict get $gate name] [$best getName] [dict get $gate function]]
}

# Make the patch's nets
# The spare register's QN net stays, with its scan load, and takes the
# patch's loads too.
set patch_nets [dict create]
set changed_nets [dict create]
dict for {name gate} $chosen {
  lassign [dict get $gate output] pin value
  set iterm [[dict get $gate inst] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set patch_nets $value [$iterm getNet]
  } else {
    set net [odb::dbNet_create $block "idle_irq_[string range $value 1 end]"]
    dict set patch_nets $value $net
  }
}

proc net_of {value inst} {
  global patch_nets
  if {[string index $value 0] eq ":"} {
    return [dict get $patch_nets $value]
  }
  set best ""
  set best_distance 1e12
  foreach net $value {
    set distance [net_distance $inst $net]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Connect a pin, noting both nets as changed
# dont_touch is cleared on the nets that change and set again after.
proc move_pin {iterm net} {
  global changed_nets
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed_nets [$old getName] $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set changed_nets [$net getName] $net
}

# Connect the spares
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
  }
}
dict for {name gate} $chosen {
  set inst [dict get $gate inst]
  $inst setDoNotTouch 0
  foreach {pin value} [dict get $gate inputs] {
    move_pin [$inst findITerm $pin] [net_of $value $inst]
  }
  lassign [dict get $gate output] pin value
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    move_pin $iterm [dict get $patch_nets $value]
  } else {
    dict set changed_nets [[$iterm getNet] getName] [$iterm getNet]
  }
}
foreach move $patch_moves {
  lassign $move inst pin value
  move_pin [$inst findITerm $pin] [dict get $patch_nets $value]
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# Take the old wires off every changed net
set wired 0
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
}
puts "patch: [dict size $changed_nets] changed nets, $wired of them had wires"

# Stop on a cell added or removed
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  error "patch: the cell count went from $cells_before to $cells_after"
}

# Write the patched database and its records
file mkdir $eco_out
write_db $eco_out/fbc_top.odb
write_def $eco_out/fbc_top.def
set handle [open $eco_out/patch_nets.txt w]
puts $handle "# Nets that the patch changes, written by eco/idle_irq/apply.tcl"
foreach name [lsort [dict keys $changed_nets]] {
  puts $handle $name
}
close $handle

set handle [open $eco_out/spares_used.tsv w]
puts $handle "# Spares that the patch uses, written by eco/idle_irq/apply.tcl"
puts $handle "gate\tspare\tcluster\tkind\tmaster\tfunction\tfarthest_load_um\tloads"
dict for {name gate} $chosen {
  set inst [dict get $gate inst]
  regexp "^${spare_prefix}(c\[0-9\]+)_" [$inst getName] -> cluster
  lassign [dict get $gate output] pin value
  set farthest 0.0
  set load_names {}
  foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set farthest [expr {max($farthest, [cell_distance $inst [$iterm getInst]])}]
      lappend load_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  puts $handle [join [list $name [$inst getName] $cluster [dict get $gate kind] [master_of $inst] \
    [dict get $gate function] [format %.2f $farthest] [join $load_names " "]] \t]
}
close $handle

# Keep the base's block properties, which the DEF does not carry
set handle [open $eco_out/properties.txt w]
set property [odb::dbDoubleProperty_find $block netlist_cell_area]
if {$property eq "NULL"} {
  error "patch: the base records no netlist cell area"
}
puts $handle "netlist_cell_area [$property getValue]"
close $handle

set handle [open $eco_out/run_time.txt w]
puts $handle [format "patch seconds %.1f" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
close $handle
puts "patch: written $eco_out/fbc_top.def"
