# Clock arrival of the top and its engines

set flat_label "clock figures"
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set corner [setting FIG_CORNER]
set top_dir [setting FIG_TOP]
set engine_dir [setting FIG_ENGINE]
set views_dir [setting FIG_VIEWS]
set out_dir [setting FIG_OUT]
set engines [setting FIG_ENGINES]
set figures_path [file join $out_dir clock_$corner.txt]

if {$corner ni {SS FF}} {
  fail "unknown corner $corner"
}
file mkdir $out_dir
file delete $figures_path
puts "clock figures: $corner into $out_dir"

# Read the views, both final netlists and their parasitics
set started [clock seconds]
set top_memories {fakeram_256x128}
set engine_memories {fakeregfile_64x64 fakeregfile_128x64}
read_flat_libraries $corner $views_dir
link_flat_design [file join $top_dir fbc_top.v] [file join $engine_dir fbc_engine.v] $engines
read_flat_parasitics [file join $top_dir fbc_top.spef] [file join $engine_dir fbc_engine.spef] $engines
check_annotation [file join $out_dir annotation_$corner.rpt]

# Read the top's functional constraints, with the trees built
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set top_sdc [require_file [file join [file dirname [file normalize [info script]]] .. constraints fbc_top.sdc]]
read_sdc $top_sdc
set_propagated_clock [all_clocks]
puts "clock figures: read $top_sdc in func mode"

# Clock arrival at a pin, midway between early and late as the stage report takes it
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "no clock arrival at [get_full_name $pin]"
    }
  }
  return [expr {($early + $late) / 2.0}]
}

# Instance of a pin, named as its full name
proc owner {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# Engine copy that holds an instance, or top
proc level_of {name} {
  foreach engine $::engines {
    if {[string match $engine/* $name]} {
      return $engine
    }
  }
  return top
}

# Register arrivals by level
# Every edge-triggered register on a rising edge of the clock counts, the clock gates do not.
foreach clock {clk hclk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    fail "$top_sdc defines no clock $clock"
  }
  set registers($clock) [dict create]
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    dict set registers($clock) [owner $pin] [list [level_of [owner $pin]] [arrival $pin]]
  }
  puts "clock figures: [dict size $registers($clock)] registers on $clock ([expr {[clock seconds] - $started}] s)"
}

proc arrivals_of {clock level} {
  set found {}
  dict for {name entry} $::registers($clock) {
    if {[lindex $entry 0] eq $level} {
      lappend found [lindex $entry 1]
    }
  }
  return $found
}

# Memory clock pins by level
proc memory_arrivals {masters level} {
  set found {}
  foreach master $masters {
    set clock_pins {}
    foreach lib_pin [get_lib_pins */$master/*] {
      if {[get_property $lib_pin is_clock]} {
        lappend clock_pins [get_full_name $lib_pin]
      }
    }
    if {[llength $clock_pins] == 0} {
      fail "$master has no clock pin"
    }
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
      if {[level_of [get_full_name $cell]] ne $level} {
        continue
      }
      set pins {}
      foreach pin [get_pins -of_objects $cell] {
        set name [get_full_name $pin]
        if {[string range $name [expr {[string last / $name] + 1}] end] in $clock_pins} {
          lappend pins $pin
        }
      }
      if {[llength $pins] != [llength $clock_pins]} {
        fail "[get_full_name $cell] lacks a clock pin of $master"
      }
      foreach pin $pins {
        lappend found [arrival $pin]
      }
    }
  }
  return $found
}

# Port registers
# Boundary pins are followed through combinational logic to the registers that launch or capture
# them. The clock and the scan ports are left out, since scan paths are idle in functional mode.
proc data_pin {name} {
  set port [lindex [split $name /] end]
  return [expr {$port ni {clk hclk scan_en} && ![string match scan_in* $port] && ![string match scan_out* $port]}]
}

proc launching {pin} {
  return [lsort -unique [lmap start [get_fanin -to $pin -startpoints_only -flat] {owner $start}]]
}

proc capturing {pin} {
  return [lsort -unique [lmap end [get_fanout -from $pin -endpoints_only -flat] {owner $end}]]
}

# Names among the registers of a clock at one level
proc at_level {names clock level} {
  set found {}
  foreach name $names {
    if {[dict exists $::registers($clock) $name] && [lindex [dict get $::registers($clock) $name] 0] eq $level} {
      lappend found $name
    }
  }
  return $found
}

set port_registers(top) [dict create]
foreach direction {top_to_engine engine_to_top} {
  set pairs($direction) {}
  set boundary_pins($direction) 0
  set unpaired($direction) {}
}
set details [open [file join $out_dir clock_${corner}_ports.txt] w]
foreach engine $engines {
  set port_registers($engine) [dict create]
  set boundary [get_pins $engine/*]
  if {[llength $boundary] == 0} {
    fail "$engine has no boundary pins"
  }
  foreach pin $boundary {
    set name [get_full_name $pin]
    if {![data_pin $name]} {
      continue
    }
    set launch [launching $pin]
    set capture [capturing $pin]
    if {[get_property $pin direction] eq "input"} {
      set from [at_level $launch clk top]
      set to [at_level $capture clk $engine]
      set direction top_to_engine
    } else {
      set from [at_level $launch clk $engine]
      set to [at_level $capture clk top]
      set direction engine_to_top
    }
    foreach register [concat $from $to] {
      dict set port_registers([level_of $register]) $register 1
    }
    incr boundary_pins($direction)
    if {[llength $from] == 0 || [llength $to] == 0} {
      lappend unpaired($direction) $name
    }
    foreach launcher $from {
      foreach capturer $to {
        set skew [expr {[lindex [dict get $registers(clk) $launcher] 1] - [lindex [dict get $registers(clk) $capturer] 1]}]
        lappend pairs($direction) $skew
        puts $details [format "%-14s %-48s %-48s %8.1f" $direction $launcher $capturer $skew]
      }
    }
  }
  puts "clock figures: $engine has [dict size $port_registers($engine)] port registers ([expr {[clock seconds] - $started}] s)"
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![data_pin $name]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set found [at_level [capturing $port] clk top]
  } else {
    set found [at_level [launching $port] clk top]
  }
  foreach register $found {
    dict set port_registers(top) $register 1
  }
}
foreach direction {top_to_engine engine_to_top} {
  foreach name $unpaired($direction) {
    puts $details [format "%-14s %-48s" "unpaired" $name]
  }
}
foreach level [concat top $engines] {
  foreach register [lsort [dict keys $port_registers($level)]] {
    puts $details [format "%-14s %-48s %8.1f" "port $level" $register [lindex [dict get $registers(clk) $register] 1]]
  }
}
close $details
puts "clock figures: top has [dict size $port_registers(top)] port registers"

# Figures of a group of arrivals, one a line
set lines {}
proc spread_lines {name values} {
  global lines corner
  if {[llength $values] == 0} {
    fail "no pin in the group '$name'"
  }
  set lowest [tcl::mathfunc::min {*}$values]
  set highest [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  lappend lines [format "%-52s %10d pins" "$name $corner count" [llength $values]]
  lappend lines [format "%-52s %10.1f ps" "$name $corner min" $lowest]
  lappend lines [format "%-52s %10.1f ps" "$name $corner max" $highest]
  lappend lines [format "%-52s %10.1f ps" "$name $corner mean" $mean]
  lappend lines [format "%-52s %10.1f ps" "$name $corner spread" [expr {$highest - $lowest}]]
}

proc port_arrivals {level} {
  return [lmap register [dict keys $::port_registers($level)] {lindex [dict get $::registers(clk) $register] 1}]
}

spread_lines "clk top registers" [arrivals_of clk top]
spread_lines "clk top port registers" [port_arrivals top]
spread_lines "clk staging memories" [memory_arrivals $top_memories top]
foreach engine $engines {
  spread_lines "clk $engine registers" [arrivals_of clk $engine]
  spread_lines "clk $engine port registers" [port_arrivals $engine]
  spread_lines "clk $engine memories" [memory_arrivals $engine_memories $engine]
}

# Skew that the paths across the boundary see, launch arrival minus capture arrival
foreach direction {top_to_engine engine_to_top} {
  set values $pairs($direction)
  set name "clk skew [string map {_ " "} $direction] launch minus capture"
  if {[llength $values] == 0} {
    fail "no register pair $direction"
  }
  lappend lines [format "%-52s %10d pins" "$name $corner boundary pins" $boundary_pins($direction)]
  lappend lines [format "%-52s %10d pins" "$name $corner pins without a pair" [llength $unpaired($direction)]]
  lappend lines [format "%-52s %10d pairs" "$name $corner count" [llength $values]]
  lappend lines [format "%-52s %10.1f ps" "$name $corner min" [tcl::mathfunc::min {*}$values]]
  lappend lines [format "%-52s %10.1f ps" "$name $corner max" [tcl::mathfunc::max {*}$values]]
}

spread_lines "hclk registers" [arrivals_of hclk top]
foreach engine $engines {
  if {[llength [arrivals_of hclk $engine]] > 0} {
    fail "$engine holds registers on hclk"
  }
}

set handle [open $figures_path w]
foreach line $lines {
  puts $handle $line
  puts "clock figures: $line"
}
close $handle
puts "clock figures: wrote $figures_path ([expr {[clock seconds] - $started}] s)"
exit 0
