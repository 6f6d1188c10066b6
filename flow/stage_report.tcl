# Stage report

# Stop on a report line that does not read as expected
proc parse_report {pattern text what} {
  if {![regexp -line $pattern $text -> first second]} {
    error "$what: no line matches '$pattern' in the report"
  }
  return [list $first $second]
}

# Count cells as sign-off does
set core [[current_block] getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
lassign [cell_census] counts areas
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]

set lines {}
lappend lines [format "%-34s %10.1f um2" "core area" $core_area]
lappend lines [format "%-34s %10d (%.1f um2)" "placed cells" [dict get $counts cells] [dict get $areas cells]]
lappend lines [format "%-34s %10d (%.1f um2)" "taps and end caps" [dict get $counts taps] [dict get $areas taps]]
lappend lines [format "%-34s %10d (%.1f um2)" "macros" [dict get $counts macros] [dict get $areas macros]]
lappend lines [format "%-34s %10d (%.1f um2)" "fillers" [dict get $counts other] [dict get $areas other]]
lappend lines [format "%-34s %10.1f %%" "utilization" [expr {100.0 * $used / $core_area}]]

# Slack at each corner
foreach corner $corners {
  lappend lines [format "%-34s %10.1f ps" "setup WNS $corner" [worst_slack -max -scene $corner]]
  lappend lines [format "%-34s %10.1f ps" "setup TNS $corner" [total_negative_slack -max -scene $corner]]
  lappend lines [format "%-34s %10.1f ps" "hold WNS $corner" [worst_slack -min -scene $corner]]
  lappend lines [format "%-34s %10.1f ps" "hold TNS $corner" [total_negative_slack -min -scene $corner]]
}

# Clock arrival at a pin at one corner, midway between early and late
proc clock_arrival {clock pin corner} {
  set head "([get_name $clock] ^) r "
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of [get_name $clock] at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2}]
}

# Latency of each register's clock pin at one corner
# The kit's memories are no macros to the timer, only memories, and are left
# out like the blocks.
proc register_latencies {clock corner} {
  set latencies {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
      lappend latencies [clock_arrival $clock $pin $corner]
    }
  }
  return $latencies
}

# Clock pins of the given macros that a clock reaches
proc macro_clock_pins {clock masters} {
  set pins {}
  foreach inst [[current_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock] && [lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] [get_name $clock]] >= 0} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Clock latency, spread and sink slew at each corner
# The tree's reports count clock gates and derates into skew, so the spread
# of the registers' own latencies is given as well. The slew limit is set on
# the clock paths for this report alone.
set_max_transition -clock_path $clock_slew_limit [all_clocks]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach corner $corners {
    with_output_to_variable text {report_clock_latency -clocks $clock -scenes $corner}
    lassign [parse_report {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $text "latency of $name at $corner"] early late
    set latencies [register_latencies $clock $corner]
    if {[llength $latencies] == 0} {
      error "no register on $name"
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set lowest [tcl::mathfunc::min {*}$latencies]
    set highest [tcl::mathfunc::max {*}$latencies]
    with_output_to_variable text {report_check_types -max_slew -scenes $corner -violators}
    set slow_sinks 0
    foreach line [split $text \n] {
      if {[regexp {^\s*\S+/\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line]} {
        incr slow_sinks
      }
    }
    lappend lines [format "%-34s %10.1f to %.1f ps" "clock $name sinks $corner" $early $late]
    lappend lines [format "%-34s %10.1f to %.1f ps, mean %.1f" "clock $name registers $corner" $lowest $highest $mean]
    lappend lines [format "%-34s %10.1f ps" "clock $name register spread $corner" [expr {$highest - $lowest}]]
    lappend lines [format "%-34s %10d" "clock pins over $clock_slew_limit ps $corner" $slow_sinks]

    # Memories' clock pins
    set memory_pins [macro_clock_pins $clock $memory_masters]
    if {[llength $memory_pins] > 0} {
      set arrivals [lmap pin $memory_pins {clock_arrival $clock $pin $corner}]
      lappend lines [format "%-34s %10.1f to %.1f ps" "clock $name memory pins $corner" \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }

    # Blocks' clock pins, and the sinks with the blocks' own tree
    set block_pins [macro_clock_pins $clock $hardened_blocks]
    if {[llength $block_pins] > 0} {
      set arrivals [lmap pin $block_pins {clock_arrival $clock $pin $corner}]
      with_output_to_variable text {report_clock_latency -clocks $clock -scenes $corner -include_internal_latency}
      lassign [parse_report {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $text "latency of $name with blocks at $corner"] \
        early late
      lappend lines [format "%-34s %10.1f to %.1f ps" "clock $name block pins $corner" \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
      lappend lines [format "%-34s %10.1f to %.1f ps" "clock $name sinks in blocks $corner" $early $late]
    }
  }
}

# Figures of the stage itself
foreach {label value} $stage_figures {
  lappend lines [format "%-34s %10s" $label $value]
}

set summary [open $results/$report_stage/summary.txt w]
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary

# Worst paths
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
