# Constraints of one mode for the hand-off

source [file join [file dirname [info script]] setup.tcl]

set mode $::env(FLOW_MODE)
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

# Read the final database and its extraction in the mode
# The port budgets count from the register nearest the mean clock arrival, so the arrivals must
# come from the extracted wires, as in the abstracts' sessions.
read_db [require_file $results/final/$design.odb]
read_timing_views
read_spef [require_file $results/final/$design.spef]
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc [require_file $::env(FLOW_SDC)]

# Write the constraints as the timer holds them
file mkdir $results/handoff
write_sdc -no_timestamp $results/handoff/${design}_$mode.sdc
puts "constraints: $results/handoff/${design}_$mode.sdc"
