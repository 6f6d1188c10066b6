# Port timing of a level with its preset and clear arcs off and on
#
# Where a level's constraints time the preset and clear arcs of its registers, the open timer that
# reads the timing views merges the slew of each such arc into the register's output with that of
# its clock arc: the earliest slew of the output is the smaller of the two and the latest the
# larger. An input with no driver gives the clear arc an ideal edge, so the reset synchronizer's
# output falls with 19.7 ps of slew at SS through its clear arc and 29.3 ps through its clock arc,
# and every path from its clock edge through that output runs earlier. The timing model that the
# layout tool writes keeps the clock arc's slew alone, so its earliest delays are later than the
# netlists' there. This session times every port of the level twice, with the arcs off and on,
# on the netlist and extraction that the view was written from, with the paths through the arcs
# cut, and writes each figure of each side. scripts/view_async_slews.py moves the view by the difference.
#
# Both sides take ideal clocks at the clock ports, propagated, a zero delay on every other port
# against an ideal clock of the same period, the mode's scan enable and no derates or loads, as
# the view writing takes no derates or loads either.

set flat_label "view async slews"
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set design [setting VIEW_ASYNC_DESIGN]
set mode [setting VIEW_ASYNC_MODE]
set netlist [setting VIEW_ASYNC_NETLIST]
set spef [setting VIEW_ASYNC_SPEF]
set libraries [setting VIEW_ASYNC_LIBRARIES]
set table [setting VIEW_ASYNC_TABLE]
set period 10000.0
set started [clock seconds]

if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
set flat_label "view async slews $design $mode"

proc progress {message} {
  puts "$::flat_label: $message ([expr {[clock seconds] - $::started}] s)"
}

# Read the libraries that the view writing read, the netlist and the extraction
set handle [open [require_file $libraries]]
set files [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
if {[llength $files] == 0} {
  fail "$libraries lists no library"
}
foreach file $files {
  read_liberty [require_file $file]
}
read_verilog [require_file $netlist]
if {![link_design $design]} {
  fail "$design does not link"
}
if {[spef_design [require_file $spef]] ne $design} {
  fail "$spef holds [spef_design $spef], not $design"
}
read_spef $spef
check_annotation [file rootname $table].annotation.rpt
progress "read [llength $files] libraries, $netlist and $spef"

# Constrain every port
set clock_ports [lmap name {clk hclk} {expr {[llength [get_ports -quiet $name]] == 1 ? $name : [continue]}}]
if {[llength $clock_ports] == 0} {
  fail "$design has no clock port"
}
set timed_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $clock_ports} {
    dict set timed_ports $name [get_property $port direction]
  }
}
foreach clock $clock_ports {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
create_clock -name ports -period $period
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
foreach clock $clock_ports {
  group_path -name from_$clock -from [get_clocks $clock]
}
dict for {name direction} $timed_ports {
  if {$direction eq "input"} {
    set_input_delay 0 -clock ports [get_ports $name]
  } elseif {$direction eq "output"} {
    set_output_delay 0 -clock ports [get_ports $name]
  } else {
    fail "port $name has direction $direction"
  }
}

# Worst figure of each relation of one port at one delay
# An input gives the setup and hold time that it needs against each clock that captures it, an
# output its latest and earliest delay from each clock that launches it, in ps.
proc port_figures {port delay} {
  set inward [expr {[dict get $::timed_ports $port] eq "input"}]
  set found {}
  foreach path_end [find_timing_paths [expr {$inward ? "-from" : "-to"}] [get_ports $port] -path_delay $delay \
    -group_path_count 8 -endpoint_path_count 8 -unique_paths_to_endpoint] {
    set start_clock [get_name [get_property $path_end startpoint_clock]]
    set end_clock [get_name [get_property $path_end endpoint_clock]]
    set related [expr {$inward ? $end_clock : $start_clock}]
    if {$related ni $::clock_ports} {
      continue
    }
    set slack [get_property $path_end slack]
    if {$inward} {
      set figure [expr {$delay eq "max" ? "setup" : "hold"}]
      set value [expr {$delay eq "max" ? $::period - $slack : -$slack}]
    } else {
      set figure [expr {$delay eq "max" ? "latest" : "earliest"}]
      set value [expr {$delay eq "max" ? $::period - $slack : $slack}]
    }
    set key [list $related $figure]
    if {![dict exists $found $key]} {
      dict set found $key $value
    } elseif {$figure in {setup latest hold}} {
      dict set found $key [expr {max([dict get $found $key], $value)}]
    } else {
      dict set found $key [expr {min([dict get $found $key], $value)}]
    }
  }
  return $found
}

# Cut every path through a preset or clear pin
# The view writing times those paths, and the timer then gives both sides the same paths, so that
# the figures differ by the merged slews alone. A false path leaves the delay calculation, and so
# the slews, as they are.
set async_pins [all_registers -async_pins]
if {[llength $async_pins] > 0} {
  set_false_path -through $async_pins
}
progress "cut the paths through [llength $async_pins] preset and clear pins"

# Time every port with the arcs off, then on
set sides {}
foreach enabled {0 1} {
  set ::sta_preset_clear_arcs_enabled $enabled
  set figures {}
  foreach port [lsort -dictionary [dict keys $timed_ports]] {
    foreach delay {max min} {
      dict for {key value} [port_figures $port $delay] {
        dict set figures [list $port {*}$key] $value
      }
    }
  }
  dict set sides $enabled $figures
  progress "timed [dict size $timed_ports] ports with preset and clear arcs [expr {$enabled ? "on" : "off"}]: [dict size $figures] figures"
}

# Write each figure that both sides hold
file mkdir [file dirname $table]
set handle [open $table w]
puts $handle "# Port figures of $design in $mode mode with preset and clear arcs off and on, ps, written by scripts/view_async_slews.tcl"
puts $handle "# port related figure off on"
set rows 0
set moved 0
dict for {key off} [dict get $sides 0] {
  if {![dict exists $sides 1 $key]} {
    continue
  }
  set off [format %.3f $off]
  set on [format %.3f [dict get $sides 1 $key]]
  puts $handle [format "%s %s %s %s %s" {*}$key $off $on]
  incr rows
  if {$on != $off} {
    incr moved
  }
}
close $handle
if {$rows == 0} {
  fail "no figure on both sides"
}
progress "wrote $rows figures to $table, $moved of them changed by the preset and clear arcs"
