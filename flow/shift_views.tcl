# Shift mode timing view of a routed block

source [file join [file dirname [info script]] setup.tcl]

set kit [file join [require_file $::env(FLOW_TIMING_KIT)] platforms asap7 lib NLDM]
file mkdir $results/abstract

# Copy the shift constraints without the input drivers
# A timing model counts the clock port's driving cell into every arc. Each corner gets its own
# copy, so that two sessions may run at once.
set handle [open [require_file $::env(FLOW_SDC)]]
set constraints [read $handle]
close $handle
set views_sdc $results/abstract/${design}_shift_$corner.views.sdc
set handle [open $views_sdc w]
foreach line [split $constraints \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $handle $line
  }
}
close $handle
set ::env(FLOW_SDC) $views_sdc

# Read the final database
read_db [require_file $results/final/$design.odb]

# Read the corner's libraries, with the sequential cells from the timing kit
# The open timer passes no clock through the kit's clock gate while its enable or test enable is
# held high, which in shift mode leaves most registers without a clock and the scan ports without
# arcs. The copies drop that condition, so that the views do not depend on the timer that writes
# them. A hardened block is read as its own shift view.
set libraries {}
foreach file [corner_libraries $corner] {
  set name [file tail $file]
  if {[string match asap7sc7p5t_SEQ_* $name]} {
    set file [require_file [file join $kit $name]]
  }
  foreach block $hardened_blocks {
    if {$name eq "${block}_$corner.lib"} {
      set file [require_file [file join [file dirname $file] ${block}_shift_$corner.lib]]
    }
  }
  read_liberty $file
  lappend libraries $file
}

# Read the extraction, then the constraints in shift mode
# The port budgets count from the register nearest the mean clock arrival, which must come from
# the extracted wires and the propagated tree.
read_spef [require_file $results/final/$design.spef]
if {[odb::dbBoolProperty_find [current_block] clock_tree_built] eq "NULL"} {
  error "$design has no clock tree"
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE shift
read_constraints
report_clock_latency

# Write the view
set view $results/abstract/${design}_shift_$corner.lib
write_timing_model -library_name ${design}_shift_$corner -cell_name $design $view
raise_block_periods $view [lmap block $hardened_blocks {file join $abstract_dir ${block}_shift_$corner.lib}]
move_async_slews $view shift $libraries
puts "timing view: $view"
