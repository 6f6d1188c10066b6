# Timing reports of one level or of the flat top

set flat_label "timing reports"
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set scope [setting TIMING_SCOPE]
set mode [setting TIMING_MODE]
set corner [setting TIMING_CORNER]
set build_dir [setting TIMING_BUILD]
set views_dir [setting TIMING_VIEWS]
set out_dir [setting TIMING_OUT]
set engines {u_engine0 u_engine1 u_engine2 u_engine3}

if {$scope ni {fbc_engine fbc_top flat}} {
  fail "unknown scope $scope"
}
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
if {$corner ni {SS FF}} {
  fail "unknown corner $corner"
}
set flat_label "timing $scope $mode $corner"
file mkdir $out_dir
file delete -force {*}[glob -nocomplain -directory $out_dir *]
set started [clock seconds]
puts "$flat_label: into $out_dir"

proc progress {message} {
  puts "$::flat_label: $message ([expr {[clock seconds] - $::started}] s)"
}

# Pick the netlist and parasitics of a level
# Sign-off's own export and extraction are read when its last run read the final DEF that the
# build holds now. Otherwise the final stage's netlist and extraction are read, and the reports
# say so.
proc layout_views {level corner} {
  global build_dir
  set status [catch {exec python3 scripts/signoff_layout.py --build $build_dir $level} folder]
  if {$status == 0} {
    set folder [string trim $folder]
    set netlist [require_file [file join $folder layout final.v]]
    set spef [require_file [file join $folder parasitics $corner.spef]]
    return [list $netlist $spef "sign-off's export and $corner extraction ($folder)"]
  }
  if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 3} {
    fail "cannot check the sign-off run of $level: $folder"
  }
  puts "$::flat_label: $folder"
  set netlist [require_file [file join $build_dir $level final $level.v]]
  set spef [require_file [file join $build_dir $level final $level.spef]]
  return [list $netlist $spef "the final stage's netlist and extraction, since sign-off has not read this layout"]
}

proc read_level_parasitics {spef level} {
  if {[spef_design $spef] ne $level} {
    fail "$spef holds [spef_design $spef], not $level"
  }
  read_spef $spef
  puts "$::flat_label: read $spef"
}

# Read the views, the netlists and their parasitics
# FLOW_HOME names the copy of the kit's libraries whose clock gates pass a held enable.
read_flat_libraries $corner $views_dir
set sources {}
switch $scope {
  fbc_engine {
    lassign [layout_views fbc_engine $corner] netlist spef origin
    read_verilog $netlist
    if {![link_design fbc_engine]} {
      fail "fbc_engine does not link"
    }
    read_level_parasitics $spef fbc_engine
    lappend sources "fbc_engine: $origin"
  }
  fbc_top {
    set engine_lib [file join $build_dir fbc_engine abstract fbc_engine_[dict get {SS slow FF fast} $corner].lib]
    read_liberty [require_file $engine_lib]
    lassign [layout_views fbc_top $corner] netlist spef origin
    read_verilog $netlist
    if {![link_design fbc_top]} {
      fail "fbc_top does not link"
    }
    read_level_parasitics $spef fbc_top
    lappend sources "fbc_top: $origin" "fbc_engine: timing view $engine_lib"
  }
  flat {
    lassign [layout_views fbc_top $corner] top_netlist top_spef top_origin
    lassign [layout_views fbc_engine $corner] engine_netlist engine_spef engine_origin
    link_flat_design $top_netlist $engine_netlist $engines
    read_flat_parasitics $top_spef $engine_spef $engines
    lappend sources "fbc_top: $top_origin" "fbc_engine (each of [join $engines {, }]): $engine_origin"
  }
}
check_annotation [file join $out_dir annotation.rpt]
progress "design and parasitics read"

# Read the constraints of the mode with the trees built
set design [expr {$scope eq "flat" ? "fbc_top" : $scope}]
set sdc [require_file constraints/$design.sdc]
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
if {$scope eq "flat"} {
  read_flat_constraints $sdc $out_dir
} else {
  read_sdc $sdc
}
lappend sources "constraints: $sdc in $mode mode"

if {$scope eq "flat"} {
  # Derate the engines' register files
  # They have a typical view only. The engine's constraints derate them and the top's do not, and
  # a flat session reads only the top's.
  set register_files [get_lib_cells */fakeregfile_*]
  if {[llength $register_files] != 2} {
    fail "expected two register file views, found [llength $register_files]"
  }
  set_timing_derate -early 0.90 -cell_delay $register_files
  set_timing_derate -late 1.10 -cell_delay $register_files

  # Cut the paths through the synchronizers' clears into register data and clock gate enables
  # The top's clear arcs, which time its gated handshake outputs, also open the engines' reset
  # synchronizers in a flat session. Such a path has no single-cycle requirement, because the
  # reset holds for at least two edges and either synchronizer stage falls through its clear
  # alone. The flat timing script gives the whole proof. all_registers -data_pins also returns
  # the set and clear pins, which are left out of the cut, so that the recovery and removal checks
  # of the engines' synchronizers against the top's synchronizer stay timed.
  set clear_pins [all_registers -async_pins]
  if {[llength $clear_pins] == 0} {
    fail "no asynchronous set or clear pin found"
  }
  set data_pins {}
  foreach pin [all_registers -data_pins] {
    if {[lsearch -exact $clear_pins $pin] < 0} {
      lappend data_pins $pin
    }
  }
  set_false_path -through $clear_pins -to [concat $data_pins [get_pins -hierarchical */ENA]]
  lappend sources "flat additions: 10 % derate of the register files, cut through [llength $clear_pins] set and clear pins"
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp [file join $out_dir effective.sdc]
progress "constraints read"

proc pin_name {pin} {
  if {$pin eq "" || $pin eq "NULL"} {
    return "-"
  }
  return [get_full_name $pin]
}

# Find one path per endpoint
proc endpoint_paths {delay args} {
  return [sta::find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint {*}$args]
}

# Tally the endpoints of a path group
# Returns endpoints, worst slack, total negative slack and failing endpoints, in ps.
proc group_tally {delay group} {
  set count 0
  set failing 0
  set total 0.0
  set worst ""
  foreach end [endpoint_paths $delay -path_group [list $group]] {
    set slack [sta::time_sta_ui [$end slack]]
    incr count
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  return [list $count $worst $total $failing]
}

# Summarize every path group
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
if {[llength $groups] == 0} {
  fail "no path group"
}
set summary [list [format "%-14s %9s %10s %9s %8s %9s %10s %9s %8s" group "setup WNS" "setup TNS" endpoints failing \
  "hold WNS" "hold TNS" endpoints failing]]
set worst_setup ""
set worst_hold ""
set counted 0
foreach group $groups {
  set row [format %-14s $group]
  foreach delay {max min} {
    lassign [group_tally $delay $group] count worst total failing
    if {$count == 0} {
      append row [format " %9s %10s %9s %8s" - - 0 -]
      continue
    }
    incr counted $count
    append row [format " %9.1f %10.1f %9d %8d" $worst $total $count $failing]
    if {$delay eq "max" && ($worst_setup eq "" || $worst < $worst_setup)} {
      set worst_setup $worst
    }
    if {$delay eq "min" && ($worst_hold eq "" || $worst < $worst_hold)} {
      set worst_hold $worst
    }
  }
  lappend summary $row
  puts "$flat_label: $row"
}
if {$counted == 0 || $worst_setup eq "" || $worst_hold eq ""} {
  fail "no timed setup or hold endpoint"
}
progress "path groups tallied"

# Report the worst paths of every group
set fields {-fields {slew capacitance fanout} -digits 1}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded {*}$fields > [file join $out_dir setup.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded {*}$fields > [file join $out_dir hold.rpt]
report_checks -path_delay max -format full -digits 1 > [file join $out_dir worst_setup.rpt]
report_checks -path_delay min -format full -digits 1 > [file join $out_dir worst_hold.rpt]
foreach name {setup hold worst_setup worst_hold} {
  set handle [open [file join $out_dir $name.rpt]]
  set text [read $handle]
  close $handle
  if {![string match "*Startpoint:*" $text]} {
    fail "$name.rpt holds no path"
  }
}
progress "worst paths written"

# Read the port delays as the timer holds them
# write_sdc gives one port a line, with the reference pin that the budget counts from.
set port_delays {}
set handle [open [file join $out_dir effective.sdc]]
foreach text [split [read $handle] \n] {
  if {![regexp {^set_(input|output)_delay } $text]} {
    continue
  }
  if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] (.*)\[get_ports \{([^\}]+)\}\]$} \
        $text -> direction value clock options port]} {
    fail "unparsed delay line in effective.sdc: $text"
  }
  set reference -
  regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference
  foreach side {min max} {
    if {[string match "*-$side *" "$options "] || ![regexp {\-(min|max) } "$options "]} {
      dict set port_delays $port $clock $side $value
    }
  }
  dict set port_delays $port $clock reference $reference
}
close $handle

# Measure the rising clock's latency at a reference pin, early or late
proc pin_latency {name clock delay} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set latency ""
  set paths [$vertex path_iterator rise $delay]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] || $name ne $clock} {
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$latency eq "" || ($delay eq "max" ? $arrival > $latency : $arrival < $latency)} {
      set latency $arrival
    }
  }
  $paths finish
  if {$latency eq ""} {
    fail "no rising $clock arrival at $name"
  }
  return [expr {$latency - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
}

proc port_group {name} {
  regsub {\[[0-9]+\]$} $name {} base
  return [lindex [split $base _] 0]
}

# Find the worst slack of the paths from or to some ports
proc port_slack {delay direction ports} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [sta::find_timing_paths -path_delay $delay $option $ports -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

proc value_range {values} {
  set values [lsort -real -unique $values]
  if {[llength $values] == 0} {
    return -
  }
  if {[llength $values] == 1} {
    return [format %.0f [lindex $values 0]]
  }
  return [format "%.0f..%.0f" [lindex $values 0] [lindex $values end]]
}

# Group the ports and give their budgets as timed
# An input's data leaves the port at the reference pin's latency plus its budget, and an output
# must reach its port by the latency less its budget, both against the clock edge.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  dict lappend port_groups [list [port_group $name] $direction] $name
}
set port_rows [list [format "%-8s %-6s %5s %-6s %9s %9s %11s %11s %9s %9s  %s" group dir ports clock "max (ps)" "min (ps)" \
  "timed max" "timed min" setup hold reference]]
foreach key [lsort [dict keys $port_groups]] {
  lassign $key group direction
  set names [dict get $port_groups $key]
  set by_clock {}
  foreach name $names {
    if {[dict exists $port_delays $name]} {
      foreach clock [dict keys [dict get $port_delays $name]] {
        dict lappend by_clock $clock $name
      }
    } else {
      dict lappend by_clock - $name
    }
  }
  foreach clock [lsort [dict keys $by_clock]] {
    set members [dict get $by_clock $clock]
    set setup [port_slack max $direction [get_ports $members]]
    set hold [port_slack min $direction [get_ports $members]]
    if {$clock eq "-"} {
      lappend port_rows [format "%-8s %-6s %5d %-6s %9s %9s %11s %11s %9s %9s  %s" $group $direction [llength $members] - - - - - \
        $setup $hold "no budget in this mode"]
      continue
    }
    set budgets [dict create max {} min {}]
    set timed [dict create max {} min {}]
    set references {}
    foreach name $members {
      set reference [dict get $port_delays $name $clock reference]
      lappend references $reference
      foreach side {max min} {
        if {![dict exists $port_delays $name $clock $side]} {
          continue
        }
        set budget [dict get $port_delays $name $clock $side]
        dict lappend budgets $side $budget
        set latency [expr {$reference eq "-" ? 0.0 : [pin_latency $reference $clock $side]}]
        dict lappend timed $side [expr {$direction eq "input" ? $latency + $budget : $latency - $budget}]
      }
    }
    lappend port_rows [format "%-8s %-6s %5d %-6s %9s %9s %11s %11s %9s %9s  %s" $group $direction [llength $members] $clock \
      [value_range [dict get $budgets max]] [value_range [dict get $budgets min]] \
      [value_range [dict get $timed max]] [value_range [dict get $timed min]] $setup $hold [join [lsort -unique $references]]]
  }
}
set ports_report [file join $out_dir ports.rpt]
close [open $ports_report w]
foreach key [lsort [dict keys $port_groups]] {
  lassign $key group direction
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set handle [open $ports_report a]
  puts $handle "Ports $group ($direction)\n"
  close $handle
  foreach delay {max min} {
    report_checks -path_delay $delay $option [get_ports [dict get $port_groups $key]] -format full_clock_expanded -digits 1 \
      >> $ports_report
  }
}
progress "port budgets read"

# Read the exceptions between clocks from the written constraints
proc clock_exceptions {path} {
  set handle [open $path]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set found {}
  set line 0
  foreach command [split $text \n] {
    incr line
    if {![regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_clock_groups)\M} $command -> name]} {
      continue
    }
    if {![string match "*get_clocks*" $command]} {
      continue
    }
    set from -
    set to -
    regexp {\-from \[get_clocks \{([^\}]+)\}\]} $command -> from
    regexp {\-to \[get_clocks \{([^\}]+)\}\]} $command -> to
    set cells [regexp -all -inline {get_cells \{[^\}]+\}} $command]
    set cells [lmap cell $cells {string range $cell 11 end-1}]
    set value ""
    regexp {\s(-?[0-9.]+)\s*$} $command -> value
    set options [lsearch -all -inline -regexp [split $command] {^-(setup|hold|ignore_clock_latency)$}]
    lappend found [dict create command $name from $from to $to cells $cells value $value options $options]
  }
  return $found
}

proc describe_exception {exception} {
  set words [list [dict get $exception command] {*}[dict get $exception options]]
  if {[dict get $exception from] ne "-"} {
    lappend words -from [dict get $exception from]
  }
  if {[dict get $exception to] ne "-"} {
    lappend words -to [dict get $exception to]
  }
  if {[llength [dict get $exception cells]] > 0} {
    lappend words -to "[llength [dict get $exception cells]] registers"
  }
  if {[dict get $exception value] ne ""} {
    lappend words [dict get $exception value]
  }
  return [join $words]
}

# Name the exception that covers an endpoint between two clocks
proc covering {exceptions command from to cell} {
  foreach exception $exceptions {
    if {[dict get $exception command] ne $command || [dict get $exception from] ni [list $from -]} {
      continue
    }
    if {[dict get $exception to] eq $to || $cell in [dict get $exception cells]} {
      return [describe_exception $exception]
    }
  }
  return ""
}

proc register_base {name} {
  regsub {/[^/]+$} $name {} name
  regsub {\$_[A-Za-z0-9_]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# Check every path between the clocks
set crossing_rows {}
set crossing_lines {}
set clock_names [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
if {[llength $clock_names] < 2} {
  lappend crossing_rows "One clock ([join $clock_names]): no path between clocks."
} else {
  set exceptions [clock_exceptions [file join $out_dir effective.sdc]]
  lappend crossing_rows [format "%-6s %-6s %-44s %5s %9s  %s" from to "endpoints" count setup "constraint (hold)"]
  foreach from $clock_names {
    foreach to $clock_names {
      if {$from eq $to} {
        continue
      }
      # Take what is needed from the setup paths before the next search, which frees them
      set found {}
      foreach end [endpoint_paths max -from [get_clocks $from] -to [get_clocks $to] -unconstrained] {
        set cell -
        catch {set cell [get_full_name [get_cells -of_objects [$end pin]]]}
        set slack [expr {[$end is_unconstrained] ? "cut" : [format %.1f [sta::time_sta_ui [$end slack]]]}]
        lappend found [list [pin_name [$end pin]] $cell [pin_name [get_property $end startpoint]] $slack [$end is_path_delay]]
      }

      set rows {}
      foreach item $found {
        lassign $item endpoint cell start setup path_delay
        if {$setup eq "cut"} {
          set rule [covering $exceptions set_false_path $from $to $cell]
          set rule [expr {$rule eq "" ? "unconstrained" : $rule}]
        } elseif {$path_delay} {
          set rule [covering $exceptions set_max_delay $from $to $cell]
          if {$rule eq ""} {
            fail "no set_max_delay in effective.sdc covers $from to $endpoint"
          }
        } else {
          set rule "clock relation, no exception"
        }

        # Find the hold check, which every crossing is expected to lose
        set target [get_pins -quiet $endpoint]
        if {[llength $target] == 0} {
          set target [get_ports $endpoint]
        }
        set hold_ends [sta::find_timing_paths -path_delay min -from [get_clocks $from] -to $target \
          -group_path_count 1 -endpoint_path_count 1]
        if {[llength $hold_ends] > 0} {
          set hold "hold [format %.1f [sta::time_sta_ui [[lindex $hold_ends 0] slack]]] ps"
        } else {
          set cut [covering $exceptions set_false_path $from $to $cell]
          set hold [expr {$cut eq "" ? "no hold path" : "no hold check: $cut"}]
        }
        lappend crossing_lines [format "%-6s %-6s %9s  %s -> %s  %s (%s)" $from $to $setup $start $endpoint $rule $hold]
        dict lappend rows [list [register_base $endpoint] $rule $hold] $setup
      }
      if {[dict size $rows] == 0} {
        lappend crossing_rows [format "%-6s %-6s %-44s %5d %9s  %s" $from $to "(none)" 0 - -]
      }
      foreach key [lsort [dict keys $rows]] {
        lassign $key base rule hold
        set slacks [dict get $rows $key]
        set numbers [lsearch -all -inline -not -exact $slacks cut]
        set worst [expr {[llength $numbers] ? [format %.1f [tcl::mathfunc::min {*}$numbers]] : "cut"}]
        lappend crossing_rows [format "%-6s %-6s %-44s %5d %9s  %s (%s)" $from $to $base [llength $slacks] $worst $rule $hold]
      }
    }
  }
  lappend crossing_rows "" "Exceptions between the clocks, as the timer holds them:"
  foreach exception $exceptions {
    lappend crossing_rows "  [describe_exception $exception]"
  }
}
set handle [open [file join $out_dir crossings.rpt] w]
puts $handle [join $crossing_rows \n]
puts $handle "\nEvery endpoint between the clocks: from, to, setup slack (ps), startpoint -> endpoint, constraint (hold)"
puts $handle [join $crossing_lines \n]
close $handle
progress "clock crossings checked"

# Write the summary and fail on negative slack
set verdict [expr {$worst_setup < 0 || $worst_hold < 0 ? "FAIL" : "PASS"}]
set headline [format "%-10s %-5s %-2s setup %8.1f ps  hold %8.1f ps  %s" $scope $mode $corner $worst_setup $worst_hold $verdict]
set handle [open [file join $out_dir summary.txt] w]
puts $handle "Timing of $scope in $mode mode at $corner"
puts $handle ""
puts $handle "Read:"
foreach source $sources {
  puts $handle "  $source"
}
puts $handle ""
puts $handle "Path groups (ps):"
puts $handle [join $summary \n]
puts $handle ""
puts $handle "Port budgets against the reference pins' latency (ps):"
puts $handle [join $port_rows \n]
puts $handle ""
puts $handle "Paths between clocks (ps):"
puts $handle [join $crossing_rows \n]
puts $handle ""
puts $handle $headline
close $handle
set handle [open [file join $out_dir verdict.txt] w]
puts $handle $headline
close $handle
progress $headline
if {$verdict ne "PASS"} {
  fail "negative slack in $scope, $mode mode at $corner"
}
exit 0
