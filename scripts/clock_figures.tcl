# Clock arrival of the top and its engines

# Report a failed check and stop
proc fail {message} {
  puts "clock figures: FAIL: $message"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set corner [setting FIG_CORNER]
set top_dir [setting FIG_TOP]
set engine_dir [setting FIG_ENGINE]
set views_dir [setting FIG_VIEWS]
set out_dir [setting FIG_OUT]
set engines [setting FIG_ENGINES]
set nldm [file join [setting FLOW_HOME] platforms asap7 lib NLDM]
set figures_path [file join $out_dir clock_$corner.txt]

if {$corner ni {SS FF}} {
  fail "unknown corner $corner"
}
file mkdir $out_dir
file delete $figures_path
puts "clock figures: $corner into $out_dir"

# Read the cells, then the memories
# The first file read sets the units, so a cell library must come before the memories' views.
set started [clock seconds]
foreach vt {LVT SLVT} {
  foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
    if {$group ne "SEQ"} {
      append name .gz
    }
    read_liberty [require_file [file join $nldm $name]]
  }
}
set top_memories {fakeram_256x128}
set engine_memories {fakeregfile_64x64 fakeregfile_128x64}
foreach memory [concat $top_memories $engine_memories] {
  read_liberty [require_file [file join $views_dir $memory.lib]]
}
puts "clock figures: liberty read ([expr {[clock seconds] - $started}] s)"

# Read and link the final netlists
read_verilog [require_file [file join $engine_dir fbc_engine.v]]
read_verilog [require_file [file join $top_dir fbc_top.v]]
if {![link_design fbc_top]} {
  fail "fbc_top does not link"
}
foreach engine $engines {
  set cell [get_cells -quiet $engine]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "fbc_engine"} {
    fail "$engine is not an instance of fbc_engine"
  }
}
set placed [lmap cell [get_cells -quiet -filter "ref_name == fbc_engine" *] {get_full_name $cell}]
if {[lsort $placed] ne [lsort $engines]} {
  fail "the top holds the engines [lsort $placed], not [lsort $engines]"
}
puts "clock figures: linked fbc_top with [llength [get_cells -hierarchical *]] instances"

# Check that each parasitics file is of the design it is read for
proc spef_design {path} {
  set file [open $path]
  set design ""
  for {set line 0} {$line < 50 && [gets $file text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> design]} {
      break
    }
  }
  close $file
  return $design
}

# Read the parasitics of the top and of every engine copy
set top_spef [require_file [file join $top_dir fbc_top.spef]]
if {[spef_design $top_spef] ne "fbc_top"} {
  fail "$top_spef holds [spef_design $top_spef], not fbc_top"
}
read_spef $top_spef
puts "clock figures: read $top_spef"
set engine_spef [require_file [file join $engine_dir fbc_engine.spef]]
if {[spef_design $engine_spef] ne "fbc_engine"} {
  fail "$engine_spef holds [spef_design $engine_spef], not fbc_engine"
}
foreach engine $engines {
  read_spef -path $engine $engine_spef
  puts "clock figures: read $engine_spef for $engine"
}

# Check that every loaded net driver got its parasitics
# Drivers of nets without a load are extracted as nothing and are listed, so only loaded ones count.
set annotation_path [file join $out_dir annotation_$corner.rpt]
report_parasitic_annotation -report_unannotated > $annotation_path
set annotation_file [open $annotation_path]
set annotation [split [read $annotation_file] \n]
close $annotation_file

proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    fail "cannot find the driver $name of $::annotation_path"
  }
  if {[llength $net] == 0 || $net eq "NULL"} {
    return 0
  }
  set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  return [expr {$others > 1}]
}

set section ""
set counts {}
set missing {}
foreach text $annotation {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $text -> count section]} {
    dict set counts $section $count
  } elseif {[string trim $text] ne ""} {
    if {$section eq ""} {
      fail "unparsed line in $annotation_path: $text"
    }
    if {[has_load [string trim $text]]} {
      lappend missing "$section [string trim $text]"
    }
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
  fail "$annotation_path lacks a driver count"
}
puts "clock figures: [dict get $counts unannotated] drivers without and [dict get $counts {partially unannotated}] with partial parasitics, [llength $missing] of them loaded"
if {[llength $missing] > 0} {
  fail "loaded drivers without full parasitics: [lrange $missing 0 9]"
}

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
