# Synthesis of one level

# Take the level, output folder and constraints
lassign $argv level out sdc
set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]
puts "synth: $level into $out"

# Read the libraries
# LIBERTY lists the slow corner's files with the memories last, since the first file sets the units.
read_liberty {*}$env(LIBERTY)
set engine_view [expr {[info exists env(ENGINE_LIB)] ? $env(ENGINE_LIB) : ""}]
if {$level eq "fbc_top" && $engine_view ne ""} {
  read_liberty $engine_view
}
set_dont_use $env(DONT_USE)

# Read the sources
# Modules are found by file name in rtl/. The engine's Liberty view, once read, stands in for its
# module; until then the engine stays a black box with the ports of its RTL.
if {$level eq "fbc_top" && $engine_view eq ""} {
  read_rtl -top $level -library_dir rtl -blackbox fbc_engine rtl/fbc_pkg.sv rtl/$level.sv
} else {
  read_rtl -top $level -library_dir rtl rtl/fbc_pkg.sv rtl/$level.sv
}

# Keep module borders for the reports, but optimise across them
set_keep_hierarchy -all -across

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate enabled register banks
# Sets of 8 to 32 flops share a gate. Smaller sets keep their multiplexers, so that the clock tree
# has a few hundred gated branches rather than one for every enable.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -max_bits 32

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc

# Time the ports from the registers' clock edge
# The port budgets count from the mean clock arrival at the registers, so the depth of the clock
# tree must not be added to inputs and taken from outputs.
set_clock_latency 0 [all_clocks]

# Synthesize at high effort
# High effort gave 0.6 % less cell area in the engine than the default for about three times the
# run time. Unknown values are kept step by step, as at the default effort, because the four-state
# runs simulate the netlist from power-up.
file mkdir $out
file delete -force $out/stages
synthesize -effort high -unknowns keep -stages $out/stages

# Write the netlist
write_netlist -flat -paths $out/$level.gates.v

# Report results and the latest paths
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_cell_usage > $out/cell_usage.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt

# Count cells by unit
# A cell counts in every module above it. Macros are counted apart from standard cells.
set flops 0
set slvt 0
set cells 0
set area 0.0
set macros {}
array set unit_cells {}
array set unit_flops {}
array set unit_area {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    lappend macros $master
    continue
  }
  set cell_area [get_property $cell area]
  set is_flop [regexp {^(DFF|SDF)} $master]
  incr cells
  incr flops $is_flop
  incr slvt [string match *_SL $master]
  set area [expr {$area + $cell_area}]
  set parents [lrange [split [get_full_name $cell] /] 0 end-1]
  for {set depth 0} {$depth <= [llength $parents]} {incr depth} {
    set unit [join [lrange $parents 0 [expr {$depth - 1}]] /]
    if {![info exists unit_cells($unit)]} {
      set unit_cells($unit) 0
      set unit_flops($unit) 0
      set unit_area($unit) 0.0
    }
    incr unit_cells($unit)
    incr unit_flops($unit) $is_flop
    set unit_area($unit) [expr {$unit_area($unit) + $cell_area}]
  }
}
set report [open $out/units.txt w]
puts $report [format "%-44s %8s %8s %12s" unit cells flops "area um2"]
foreach unit [lsort [array names unit_cells]] {
  set depth [llength [split $unit /]]
  set label [expr {$unit eq "" ? $level : "[string repeat {  } $depth][lindex [split $unit /] end]"}]
  puts $report [format "%-44s %8d %8d %12.1f" $label $unit_cells($unit) $unit_flops($unit) $unit_area($unit)]
}
puts $report ""
puts $report [format "standard cells %d, flops %d, SLVT %d (%.1f%%), area %.1f um2" \
  $cells $flops $slvt [expr {100.0 * $slvt / max($cells, 1)}] $area]
set counted {}
foreach master [lsort -unique $macros] {
  lappend counted "[llength [lsearch -all $macros $master]] $master"
}
puts $report "macros: [join $counted {, }]"
close $report
puts "synth: [format {%d standard cells, %d flops, %.1f%% SLVT, worst slack %.1f ps} \
  $cells $flops [expr {100.0 * $slvt / max($cells, 1)}] [worst_slack]]"
