# Repair on extracted wires

source [file join [file dirname [info script]] setup.tcl]

set corners {slow typical fast}
load_stage route
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [current_block]
start_cure_list eco

# Time the routed design on the route stage's extraction
read_spef [require_file $results/route/$design.spef]

# Slack and limits at the corners that bind
proc timing_state {} {
  return [dict create \
    "setup WNS slow" [worst_slack -max -scene slow] "setup TNS slow" [total_negative_slack -max -scene slow] \
    "hold WNS fast" [worst_slack -min -scene fast] "hold TNS fast" [total_negative_slack -min -scene fast] \
    "slew violations" [sta::max_slew_violation_count] "capacitance violations" [sta::max_capacitance_violation_count] \
    "fanout violations" [sta::max_fanout_violation_count]]
}

# What fails in a timing state
proc failures {state} {
  global eco_setup_margin eco_hold_margin
  set found {}
  foreach name {"slew violations" "capacitance violations" "fanout violations"} {
    if {[dict get $state $name] > 0} {
      lappend found $name
    }
  }
  if {[dict get $state "setup WNS slow"] < $eco_setup_margin} {
    lappend found "setup below $eco_setup_margin ps"
  }
  if {[dict get $state "hold WNS fast"] < $eco_hold_margin} {
    lappend found "hold below $eco_hold_margin ps"
  }
  return $found
}

# Repair, place and route one round on the parasitics at hand
# Returns the cells added, resized and moved and the nets routed again.
proc eco_round {} {
  global block eco_setup_margin eco_hold_margin eco_max_displacement
  global site_width row_height results design

  # Note each cell's master and position, and the nets on each cell
  # Decap stays out of these lists and is held in place on its own.
  set masters [dict create]
  set locations [dict create]
  set cell_nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    dict set masters $name [[$inst getMaster] getName]
    dict set locations $name [$inst getLocation]
    dict set cell_nets $name [lmap iterm [$inst getITerms] {
      expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}
    }]
  }

  # Repair limits, then setup, then hold, where they fail
  # The tool's hook keeps the other cells where they stand.
  set repair_options {}
  if {[info procs eco_repair_options] ne ""} {
    set repair_options [eco_repair_options]
  }
  global_route -start_incremental
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
    repair_limits "round [incr ::cure_rounds]"
  }
  if {[worst_slack -max -scene slow] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin {*}$repair_options
  }
  if {[worst_slack -min -scene fast] < $eco_hold_margin} {
    repair_hold $eco_hold_margin {*}$repair_options
  }

  # Sort the cells into added, resized, removed and unchanged
  set added {}
  set resized {}
  set unchanged {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend added $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    } else {
      lappend unchanged $inst
    }
  }
  set removed {}
  foreach name [dict keys $masters] {
    if {[$block findInst $name] eq "NULL"} {
      lappend removed $name
    }
  }
  puts "ECO: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed"

  # Free the decap sites that the new and resized cells need
  # Decap around each such cell, one cell width to either side, goes before
  # legalization, and any that a legalized or shifted cell still overlaps
  # goes after it.
  set changed [concat $added $resized]
  set decap_removed [remove_overlapped_decap $changed 1]
  set changed_locations [dict create]
  foreach inst $changed {
    dict set changed_locations [$inst getName] [$inst getLocation]
  }

  # Legalize the new and resized cells alone
  # Every other placed cell and the decap are locked, so that legalization
  # moves none of them.
  set locked {}
  foreach inst [concat $unchanged [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? $inst : [continue]}}]] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Measure how far the other cells moved, and the new ones in legalization
  # Repair may shift a neighbour to make room for a new cell, before the lock.
  set site_dbu [ord::microns_to_dbu $site_width]
  set row_dbu [ord::microns_to_dbu $row_height]
  set moved {}
  set farthest 0
  foreach inst $unchanged {
    lassign [dict get $locations [$inst getName]] x_before y_before
    lassign [$inst getLocation] x_after y_after
    set sites [expr {abs($x_after - $x_before) / $site_dbu + abs($y_after - $y_before) / $row_dbu}]
    if {$sites > 0} {
      lappend moved $inst
      set farthest [expr {max($farthest, $sites)}]
    }
  }
  set legalized_farthest 0
  foreach inst $changed {
    lassign [dict get $changed_locations [$inst getName]] x_before y_before
    lassign [$inst getLocation] x_after y_after
    set legalized_farthest [expr {max($legalized_farthest,
      abs($x_after - $x_before) / $site_dbu + abs($y_after - $y_before) / $row_dbu)}]
  }
  puts "ECO: [llength $moved] other cells moved, by $farthest sites at most;\
    new and resized cells legalized by $legalized_farthest sites at most"
  if {$farthest > $eco_max_displacement} {
    error "cells moved by up to $farthest sites, over the $eco_max_displacement allowed"
  }
  incr decap_removed [remove_overlapped_decap [concat $changed $moved] 0]
  puts "ECO: $decap_removed decap cells removed"
  check_placement -verbose

  # Find the nets whose pins changed or moved
  set touched [dict create]
  foreach inst [concat $added $resized $moved] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  foreach name $removed {
    foreach net_name [dict get $cell_nets $name] {
      dict set touched $net_name 1
    }
  }

  # Route the touched nets again
  set wire_dropped 0
  set rerouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr wire_dropped [$wire getLength]
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "ECO: $rerouted nets to route again"
  global_route -end_incremental

  route_in_detail $results/eco/route_drc.rpt

  return [dict create added [llength $added] resized [llength $resized] removed [llength $removed] \
    moved [llength $moved] farthest $farthest rerouted $rerouted wire_dropped $wire_dropped decap_removed $decap_removed]
}

set before [timing_state]
dict for {name value} $before {
  puts [format "before ECO: %-24s %10.1f" $name $value]
}
set failures [failures $before]
set totals [dict create added 0 resized 0 removed 0 moved 0 farthest 0 rerouted 0 wire_dropped 0 decap_removed 0]
set rounds 0

if {[llength $failures] == 0} {
  # Keep the routed database when nothing fails
  puts "ECO: nothing fails, the routed database stays as it was"
  foreach suffix {odb def v spef} {
    file copy -force $results/route/$design.$suffix $results/eco/$design.$suffix
  }
  set wire_kept 100.0
  set drc_markers 0
  set after $before
} else {
  # Note the wire before the first round
  set wire_total 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wire_total [[$net getWire] getLength]
    }
  }

  # Repair, route and extract again until nothing fails
  # A round's new wires can break a limit that the estimate met, which the
  # next round mends.
  # Take out the fillers and keep the decap
  remove_fill FILLER
  set after $before
  while {[llength [failures $after]] > 0 && $rounds < $eco_rounds} {
    incr rounds
    puts "ECO round $rounds: [join [failures $after] {, }]"
    set figures [eco_round]
    dict for {name value} $figures {
      if {$name eq "farthest"} {
        dict set totals $name [expr {max([dict get $totals $name], $value)}]
      } else {
        dict incr totals $name $value
      }
    }
    write_def $results/eco/$design.def
    extract_stage eco
    set after [timing_state]
  }
  if {[llength [failures $after]] > 0} {
    puts "ECO: still failing after $rounds rounds: [join [failures $after] {, }]"
  }

  # Fill the rows again with fillers alone, and count the router's markers and the wire kept
  fill_rows FILLER
  set drc_markers [router_markers $results/eco/drc.rpt]
  set wire_kept [expr {100.0 * ($wire_total - [dict get $totals wire_dropped]) / $wire_total}]
  puts [format "ECO: %.2f %% of the wire length kept" $wire_kept]

  # The last round's extraction stands for the filled design, since fillers
  # carry no wire
  save_stage eco
}

# Report the change and the slack before and after
dict for {name value} $after {
  puts [format "ECO %-24s %10.1f before, %10.1f after" $name [dict get $before $name] $value]
}
set report_stage eco
set stage_figures [list "ECO" [expr {[llength $failures] ? [join $failures {, }] : "none"}] "ECO rounds" $rounds \
  "cells added" [dict get $totals added] "cells resized" [dict get $totals resized] \
  "cells removed" [dict get $totals removed] "other cells moved" [dict get $totals moved] \
  "decap cells removed" [dict get $totals decap_removed] \
  "farthest move in sites" [dict get $totals farthest] "nets rerouted" [dict get $totals rerouted] \
  "wire length kept %" [format %.2f $wire_kept] "router DRC markers" $drc_markers \
  "still failing" [expr {[llength [failures $after]] ? [join [failures $after] {, }] : "none"}]]
dict for {name value} $before {
  lappend stage_figures "$name before" [format %.1f $value]
}
source [file join $flow_dir stage_report.tcl]
