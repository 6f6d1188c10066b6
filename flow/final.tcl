# Final database

source [file join [file dirname [info script]] setup.tcl]

set corners {slow typical fast}
load_stage eco

# Check the placement and the grid once more
check_placement -verbose
foreach net {VDD VSS} {
  if {$grid_pin_layer ne ""} {
    check_power_grid -net $net
  } else {
    check_power_grid -net $net -dont_require_terminals
  }
}

save_stage final

# Time the final design on extracted wires
extract_stage final

set report_stage final
set stage_figures {}
source [file join $flow_dir stage_report.tcl]
