# Floorplan and scan check

source [file join [file dirname [info script]] .. flow setup.tcl]

set checked_db [read_checked_db $results/place/$design.odb]
puts "checking $checked_db against the $design settings"

set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

set block [current_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set tolerance 0.01

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core_box cx0 cy0 cx1 cy1
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]

# Starting utilization, from the netlist's cell area kept at the floorplan
set property [odb::dbDoubleProperty_find $block netlist_cell_area]
if {$property eq "NULL"} {
  verdict 0 "netlist cell area recorded at the floorplan"
} else {
  set start [expr {100.0 * ([$property getValue] + $tap_area + $macro_area) / $core_area}]
  if {$outline eq "utilization"} {
    verdict [expr {abs($start - 100.0 * $utilization) <= 0.5}] \
      [format "starting utilization %.2f %% within 0.5 of %.0f %%" $start [expr {100.0 * $utilization}]]
  } else {
    puts [format "NOTE  starting utilization %.2f %%: the outline follows from the blocks, not from a target" $start]
  }
}
puts [format "NOTE  placed utilization %.2f %% (cells, taps and macros over the core)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# Macros: orientation, place and keep-out
set memory_faults {}
set block_faults {}
foreach inst $macros {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set orientation [$inst getOrient]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend memory_faults "$name is not fixed"
  }
  if {$x0 < $cx0 - $tolerance || $y0 < $cy0 - $tolerance || $x1 > $cx1 + $tolerance || $y1 > $cy1 + $tolerance} {
    lappend memory_faults "$name leaves the core"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [box_um [$other getBBox]]]} {
      lappend memory_faults "$name overlaps [$other getName]"
    }
  }
  if {$master_name in $memory_masters} {
    if {$orientation ni {R0 MY}} {
      lappend memory_faults "$name is $orientation, only R0 and MY keep its pins on a side edge"
    }
    foreach {edge row_master anchor offset order} $memory_rows {
      if {$row_master ne $master_name} {
        continue
      }
      if {$edge eq "north" && abs($cy1 - $offset - $y1) > 0.05} {
        lappend memory_faults [format "%s top at %.3f, not against the north edge (%.3f)" $name $y1 [expr {$cy1 - $offset}]]
      }
      if {$edge eq "south" && abs($y0 - $cy0 - $offset) > 0.05} {
        lappend memory_faults [format "%s bottom at %.3f, not against the south edge (%.3f)" $name $y0 [expr {$cy0 + $offset}]]
      }
    }
    # The pin edge must face a channel free of other macros
    if {$orientation eq "R0"} {
      set channel [list [expr {$x0 - $channel_min_width}] $y0 $x0 $y1]
    } else {
      set channel [list $x1 $y0 [expr {$x1 + $channel_min_width}] $y1]
    }
    foreach other $macros {
      if {$other ne $inst && [overlap $channel [box_um [$other getBBox]]]} {
        lappend memory_faults "pin edge of $name faces [$other getName] closer than $channel_min_width um"
      }
    }
  } elseif {$master_name in $hardened_blocks} {
    set west [expr {($x0 + $x1) / 2 < $die_width / 2}]
    if {($west && $orientation ne "R0") || (!$west && $orientation ne "MY")} {
      lappend block_faults "$name is $orientation in the [expr {$west ? "west" : "east"} ] column"
    }
  } else {
    lappend memory_faults "$name is an unknown macro $master_name"
  }
}
verdict [expr {[llength $memory_faults] == 0}] "memories: rows against their edges, R0 or MY, pin edges open ([join $memory_faults {; }])"
if {[llength $hardened_blocks] > 0} {
  verdict [expr {[llength $block_faults] == 0}] "blocks: west R0, east MY ([join $block_faults {; }])"
  set gaps {}
  foreach a $macros {
    foreach b $macros {
      if {[[$a getMaster] getName] ni $hardened_blocks || [[$b getMaster] getName] ni $hardened_blocks} {
        continue
      }
      lassign [box_um [$a getBBox]] ax0 ay0 ax1 ay1
      lassign [box_um [$b getBBox]] bx0 by0 bx1 by1
      if {abs($ax0 - $bx0) < 1.0 && $by0 > $ay1} {
        lappend gaps [expr {$by0 - $ay1}]
      }
    }
  }
  set widest [tcl::mathfunc::max 0 {*}$gaps]
  verdict [expr {[llength $gaps] == 2 && $widest <= $block_gap_limit + $tolerance}] \
    [format "channels between north and south blocks: %s um, at most %.1f" [join [lmap gap $gaps {format %.3f $gap}] ,] $block_gap_limit]
}

# Keep-out around every macro
lassign $macro_halo halo_x halo_y
set intruders {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  foreach cell $cells {
    if {[$cell getPlacementStatus] eq "NONE"} {
      continue
    }
    if {[overlap $keepout [box_um [$cell getBBox]]]} {
      lappend intruders "[$cell getName] near [$inst getName]"
    }
  }
}
verdict [expr {[llength $intruders] == 0}] \
  "keep-out of $halo_x x $halo_y um around macros: [llength $intruders] cells inside [lrange $intruders 0 4]"

# Taps along both wells of every cell
# A cell's wells are shared with the rows above and below it, and a tap in a
# row serves both of that row's wells.
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    dict lappend taps [expr {int(round($y0 / $row_height))}] [expr {($x0 + $x1) / 2}]
  }
}
dict for {row positions} $taps {
  dict set taps $row [lsort -real $positions]
}
proc nearest_tap {row x} {
  global taps
  set best 1e9
  if {[dict exists $taps $row]} {
    set positions [dict get $taps $row]
    set index [lsearch -sorted -real -bisect $positions $x]
    foreach candidate [list [lindex $positions $index] [lindex $positions [expr {$index + 1}]]] {
      if {$candidate ne ""} {
        set best [expr {min($best, abs($candidate - $x))}]
      }
    }
  }
  return $best
}
set far {}
set farthest 0.0
foreach cell $cells {
  if {[$cell getPlacementStatus] eq "NONE"} {
    continue
  }
  lassign [box_um [$cell getBBox]] x0 y0 x1 y1
  set row [expr {int(round($y0 / $row_height))}]
  set x [expr {($x0 + $x1) / 2}]
  set own [nearest_tap $row $x]
  set below [expr {min($own, [nearest_tap [expr {$row - 1}] $x])}]
  set above [expr {min($own, [nearest_tap [expr {$row + 1}] $x])}]
  set distance [expr {max($below, $above)}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $tap_reach} {
    lappend far [$cell getName]
  }
}
verdict [expr {[llength $far] == 0}] \
  [format "taps within %.0f um of every cell along both wells: farthest %.1f um, %d beyond" $tap_reach $farthest [llength $far]]

# Pins: edge and stretch of every group
proc pin_place {bterm} {
  global die_width die_height
  set places {}
  foreach bpin [$bterm getBPins] {
    lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$x < 0.5} {
      lappend places left $y
    } elseif {$x > $die_width - 0.5} {
      lappend places right $y
    } elseif {$y < 0.5} {
      lappend places bottom $x
    } elseif {$y > $die_height - 0.5} {
      lappend places top $x
    } else {
      lappend places inside $x
    }
  }
  return $places
}

proc stretch {edge from to} {
  global die_width die_height hardened_blocks
  if {$from eq "spine"} {
    set west 0.0
    set east $die_width
    foreach inst [[current_block] getInsts] {
      if {[[$inst getMaster] getName] in $hardened_blocks} {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {[$inst getOrient] eq "R0"} {
          set west [expr {max($west, $x1)}]
        } else {
          set east [expr {min($east, $x0)}]
        }
      }
    }
    return [list $west $east]
  }
  set length [expr {$edge in {left right} ? $die_height : $die_width}]
  return [list [expr {$from * $length}] [expr {$to * $length}]]
}

set pin_faults {}
set unplaced {}
set claimed [dict create]
set top_layer_number [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
foreach {bus region} $bus_regions {
  lassign $region edge from to layer
  lassign [stretch $edge $from $to] low high
  set previous -1e9
  for {set bit 0} {[set bterm [$block findBTerm "$bus\[$bit\]"]] ne "NULL"} {incr bit} {
    dict set claimed [$bterm getName] 1
    lassign [pin_place $bterm] side position
    if {$side ne $edge || $position < $low - $tolerance || $position > $high + $tolerance} {
      lappend pin_faults [format "%s at %s %.3f, outside %s %.3f-%.3f" [$bterm getName] $side $position $edge $low $high]
    }
    if {$position <= $previous} {
      lappend pin_faults "$bus\[$bit\] out of bit order"
    }
    set previous $position
  }
}
foreach {pattern region} $pin_regions {
  if {[llength $region] == 2} {
    set edge $pin_edge
    lassign $region from to
  } else {
    lassign $region edge from to
  }
  lassign [stretch $edge $from $to] low high
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[dict exists $claimed $name] || ![string match $pattern $name]} {
      continue
    }
    dict set claimed $name 1
    lassign [pin_place $bterm] side position
    if {$side ne $edge || $position < $low - $tolerance || $position > $high + $tolerance} {
      lappend pin_faults [format "%s at %s %.3f, outside %s %.3f-%.3f" $name $side $position $edge $low $high]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
    continue
  }
  if {![dict exists $claimed [$bterm getName]]} {
    lappend pin_faults "[$bterm getName] belongs to no pin group"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer_number} {
        lappend pin_faults "[$bterm getName] on [[$box getTechLayer] getName], above $signal_layers"
      }
    }
  }
}
verdict [expr {[llength $pin_faults] == 0 && [llength $unplaced] == 0}] \
  "pins on their edges and stretches: [llength $pin_faults] faults [lrange $pin_faults 0 4], [llength $unplaced] unplaced"

# Spine-facing halves of an engine
if {$outline eq "utilization"} {
  set halves {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
      continue
    }
    lassign [pin_place $bterm] side position
    if {[string match in_* $name] && ($side ne $pin_edge || $position < $die_height / 2)} {
      lappend halves $name
    }
    if {[string match out_* $name] && ($side ne $pin_edge || $position > $die_height / 2)} {
      lappend halves $name
    }
  }
  verdict [expr {[llength $halves] == 0}] "in_* on the northern and out_* on the southern half of the $pin_edge edge [lrange $halves 0 4]"
}

# Routing layers against the limits
set limits_file [file join $flow_dir .. signoff $design.limits.toml]
set limit_top ""
set limit_supply ""
if {[file exists $limits_file]} {
  set handle [open $limits_file]
  set text [read $handle]
  close $handle
  regexp -line {^top_layer\s*=\s*"(\w+)"} $text -> limit_top
  regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $text -> limit_supply
}
set flow_top [lindex [split $signal_layers -] 1]
verdict [expr {$limit_top ne "" && $flow_top eq $limit_top}] "signal layers $signal_layers end on the limit's top layer ($limit_top)"
set supply_top 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set supply_top [expr {max($supply_top, [[$wire getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
if {$limit_supply ne ""} {
  verdict [expr {$supply_top == [[[ord::get_db_tech] findLayer $limit_supply] getRoutingLevel]}] \
    "supply grid ends on M$supply_top, the limit's supply layer $limit_supply"
} else {
  verdict [expr {$supply_top > [[[ord::get_db_tech] findLayer $flow_top] getRoutingLevel]}] \
    "supply grid reaches M$supply_top, above the signal layers"
}

# Scan: every flop but the reset synchronizers' is a scan flop on a chain
set chain_file $results/place/scan_chains.csv
if {[info exists ::env(FLOW_CHECK_CHAINS)]} {
  set chain_file $::env(FLOW_CHECK_CHAINS)
}
set chains [dict create]
if {![file exists $chain_file]} {
  verdict 0 "chain order file $chain_file"
} else {
  set handle [open $chain_file]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match chain,* $line]} {
      continue
    }
    lassign [split $line ,] chain clock scan_in scan_out position instance
    dict lappend chains $chain [list $clock $scan_in $scan_out $position $instance]
  }
  close $handle
}
# Driver of a net behind buffers and inverters, with the inversions passed
proc stage_driver {net} {
  set inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list $net $inversions]
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return [list $net $inversions]
    }
    if {[string match INV* [$master getName]]} {
      incr inversions
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list $net $inversions]
}

set chain_faults {}
set on_chain [dict create]
set per_clock [dict create]
dict for {chain members} $chains {
  set clock [lindex $members 0 0]
  dict lappend per_clock $clock [llength $members]
  set previous [[$block findBTerm [lindex $members 0 1]] getNet]
  set expected 0
  foreach member $members {
    lassign $member member_clock scan_in scan_out position name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
      lappend chain_faults "$name is no scan flop"
      continue
    }
    dict set on_chain $name 1
    if {$position != $expected} {
      lappend chain_faults "chain $chain position $position out of order"
    }
    incr expected
    lassign [stage_driver [[$inst findITerm SI] getNet]] feed inversions
    if {$feed ne $previous || $inversions % 2} {
      lappend chain_faults "$name SI is not fed by the chain's previous stage"
    }
    if {[clock_source [$inst findITerm CLK]] ne $clock} {
      lappend chain_faults "$name is not on $clock"
    }
    set previous [[$inst findITerm QN] getNet]
  }
  lassign [stage_driver [[$block findBTerm $scan_out] getNet]] feed inversions
  if {$feed ne $previous || $inversions % 2} {
    lappend chain_faults "$scan_out is not driven by the last stage of chain $chain"
  }
  if {[string match $sync_first_stage_pattern [lindex $members end 4]]} {
    lappend chain_faults "chain $chain ends on a synchronizer's first stage"
  }
}
foreach inst $cells {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $on_chain [$inst getName]]} {
    lappend chain_faults "[$inst getName] is on no chain"
  }
  if {[string match DFF* [[$inst getMaster] getName]] && [$inst findITerm SETN] eq "NULL"} {
    lappend chain_faults "[$inst getName] is a plain flop without asynchronous reset"
  }
}
verdict [expr {[llength $chain_faults] == 0 && [dict size $chains] > 0}] \
  "chains stitched as written, one clock each: [llength $chain_faults] faults [lrange $chain_faults 0 4]"
foreach {clock count} $scan_chains {
  set lengths {}
  if {[dict exists $per_clock $clock]} {
    set lengths [dict get $per_clock $clock]
  }
  set balanced [expr {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
  verdict [expr {[llength $lengths] == $count && $balanced}] \
    "chains on $clock: $count of lengths [join $lengths ,]"
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
