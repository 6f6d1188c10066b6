# Flat timing of the top and its engines

set flat_label "flat timing"
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top_dir [setting FLAT_TOP]
set engine_dir [setting FLAT_ENGINE]
set views_dir [setting FLAT_VIEWS]
set out_dir [file join [setting FLAT_OUT] ${mode}_$corner]
set engines {u_engine0 u_engine1 u_engine2 u_engine3}

if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
if {$corner ni {SS FF}} {
  fail "unknown corner $corner"
}
file mkdir $out_dir
puts "flat timing: $mode at $corner into $out_dir"

# Read the views, both netlists and their parasitics
set started [clock seconds]
read_flat_libraries $corner $views_dir
link_flat_design [file join $top_dir layout final.v] [file join $engine_dir layout final.v] $engines
read_flat_parasitics [file join $top_dir parasitics $corner.spef] [file join $engine_dir parasitics $corner.spef] $engines
check_annotation [file join $out_dir annotation.rpt]

# Read the top's constraints in the chosen mode, with the trees built
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set top_sdc [require_file constraints/fbc_top.sdc]
read_flat_constraints $top_sdc $out_dir
puts "flat timing: read $top_sdc in $mode mode"

# Add the register files' derate
# The engines' register files have a typical view only. The engine's constraints derate them,
# the top's do not, and a flat session reads only the top's.
set sdc_file [open $top_sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {[string first fakeregfile $sdc_text] < 0} {
  set register_files [get_lib_cells */fakeregfile_*]
  if {[llength $register_files] != 2} {
    fail "expected two register file views, found [llength $register_files]"
  }
  set_timing_derate -early 0.90 -cell_delay $register_files
  set_timing_derate -late 1.10 -cell_delay $register_files
  puts "flat timing: derated the register files by 10 %"
}

# Cut the paths through the synchronizers' clears
# The top's constraints turn on the clear arcs to time its gated handshake outputs, and in a flat
# session that also opens the engines' synchronizers. A clear then reaches the reset logic of the
# registers and clock gate enables behind it, which take the reset at a clock edge while it stays
# asserted for at least two edges, so these paths have no single-cycle requirement. The timer
# also sees a clock edge launch a fall of the top synchronizer's output into the engines' clears,
# which cannot happen: the first stage's D is tied high, so once its clear is released it reads 1
# from the first edge on, the second stage then only takes 1s, and either stage falls through its
# clear alone. The top's own sign-off has no such path, since the engines' views hold no clear.
set clear_pins [all_registers -async_pins]
if {[llength $clear_pins] == 0} {
  fail "no asynchronous set or clear pin found"
}
# Keep the recovery and removal checks at the clears themselves, which the
# timer lists among the registers' data pins too.
set clear_names [lmap pin $clear_pins {get_full_name $pin}]
set cut_ends [lmap pin [all_registers -data_pins] {
  expr {[lsearch -exact $clear_names [get_full_name $pin]] < 0 ? $pin : [continue]}
}]
set_false_path -through $clear_pins -to [concat $cut_ends [get_pins -hierarchical */ENA]]
puts "flat timing: cut the paths through [llength $clear_pins] set and clear pins"

set_propagated_clock [all_clocks]

# Read the worst slack of each path group
proc group_slacks {delay options} {
  with_output_to_variable report [list report_checks -path_delay $delay -format slack_only {*}$options]
  set found {}
  set body 0
  foreach text [split $report \n] {
    if {[string match ---* $text]} {
      set body 1
    } elseif {$body && [string trim $text] ne ""} {
      if {![regexp {^(.*\S)\s+(-?[0-9.]+)$} [string trim $text] -> group slack]} {
        fail "unparsed slack line: $text"
      }
      dict set found $group $slack
    }
  }
  if {[dict size $found] == 0} {
    fail "no $delay path found for [list $options]"
  }
  return $found
}

proc worst {slacks} {
  return [tcl::mathfunc::min {*}[dict values $slacks]]
}

set setup [group_slacks max {}]
set hold [group_slacks min {}]

set summary_file [open [file join $out_dir slack.txt] w]
puts $summary_file [format "%-24s %12s %12s" group "setup (ps)" "hold (ps)"]
foreach group [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
  set line [format "%-24s %12s %12s" $group \
    [expr {[dict exists $setup $group] ? [dict get $setup $group] : "-"}] \
    [expr {[dict exists $hold $group] ? [dict get $hold $group] : "-"}]]
  puts $summary_file $line
  puts "flat timing: $line"
}

# Report the worst paths of every group
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > [file join $out_dir setup.rpt]
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > [file join $out_dir hold.rpt]

# Report the paths inside the engines and across their boundary
set engine_registers {}
foreach register [all_registers -cells] {
  if {[string match u_engine* [get_full_name $register]]} {
    lappend engine_registers $register
  }
}
set boundary {}
foreach engine $engines {
  lappend boundary {*}[get_pins $engine/*]
}
puts "flat timing: [llength $engine_registers] registers inside the engines and [llength $boundary] boundary pins"

foreach {name delay} {setup max hold min} {
  report_checks -path_delay $delay -from $engine_registers -to $engine_registers -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 1 > [file join $out_dir engine_$name.rpt]
  report_checks -path_delay $delay -through $boundary -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 1 > [file join $out_dir boundary_$name.rpt]
}

# Pick the worst inside and across the engines
set engine_setup [worst [group_slacks max [list -from $engine_registers -to $engine_registers]]]
set engine_hold [worst [group_slacks min [list -from $engine_registers -to $engine_registers]]]
set boundary_setup [worst [group_slacks max [list -through $boundary]]]
set boundary_hold [worst [group_slacks min [list -through $boundary]]]
puts $summary_file [format "%-24s %12.1f %12.1f" "inside engines" $engine_setup $engine_hold]
puts $summary_file [format "%-24s %12.1f %12.1f" "across engine boundary" $boundary_setup $boundary_hold]
close $summary_file

# Write the one-line summary and fail under the closure margins
# Setup keeps 30 ps at SS and hold 5 ps at FF in both modes, and the other
# checks must not be negative. FLAT_SETUP_FLOOR and FLAT_HOLD_FLOOR override.
set worst_setup [worst $setup]
set worst_hold [worst $hold]
set setup_floor [expr {$corner eq "SS" ? 30.0 : 0.0}]
set hold_floor [expr {$corner eq "FF" ? 5.0 : 0.0}]
if {[info exists ::env(FLAT_SETUP_FLOOR)]} {
  set setup_floor $::env(FLAT_SETUP_FLOOR)
}
if {[info exists ::env(FLAT_HOLD_FLOOR)]} {
  set hold_floor $::env(FLAT_HOLD_FLOOR)
}
set verdict [expr {$worst_setup < $setup_floor || $worst_hold < $hold_floor ? "FAIL" : "PASS"}]
set line [format "%-5s %-2s setup %8.1f ps  hold %8.1f ps  engines %8.1f / %.1f ps  boundary %8.1f / %.1f ps  %s" \
  $mode $corner $worst_setup $worst_hold $engine_setup $engine_hold $boundary_setup $boundary_hold $verdict]
set line_file [open [file join $out_dir summary.txt] w]
puts $line_file $line
close $line_file
puts "flat timing: $line ([expr {[clock seconds] - $started}] s)"
if {$verdict ne "PASS"} {
  fail "slack in $mode at $corner under $setup_floor ps of setup or $hold_floor ps of hold"
}
exit 0
