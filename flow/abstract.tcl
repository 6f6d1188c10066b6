# Abstract of a routed block

source [file join [file dirname [info script]] setup.tcl]

# Time the block in functional mode, without the drivers of its inputs
# A timing model counts the clock port's driving cell into every arc, so the
# constraints are copied without set_driving_cell.
file mkdir $results/abstract
set handle [open [require_file $::env(FLOW_SDC)]]
set constraints [read $handle]
close $handle
set handle [open $results/abstract/$design.views.sdc w]
foreach line [split $constraints \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $handle $line
  }
}
close $handle
set ::env(FLOW_SDC) $results/abstract/$design.views.sdc
set ::SIGNOFF_MODE func

load_stage final
read_spef [require_file $results/final/$design.spef]
report_clock_latency

# Write one corner's timing view
write_timing_model -library_name ${design}_$corner -cell_name $design $results/abstract/${design}_$corner.lib
raise_block_periods $results/abstract/${design}_$corner.lib \
  [lmap block $hardened_blocks {file join $abstract_dir ${block}_$corner.lib}]
move_async_slews $results/abstract/${design}_$corner.lib func [corner_libraries $corner]
puts "timing view: $results/abstract/${design}_$corner.lib"

# Write the outline and pins once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/abstract/$design.lef
  puts "abstract: $results/abstract/$design.lef"
}
