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

# Count the decap cells and the spares
set decap_cells 0
set decap_area 0.0
set spare_cells 0
set spare_area 0.0
foreach inst [[current_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_SPACER" && [string match DECAP* [$master getName]]} {
    incr decap_cells
    set decap_area [expr {$decap_area + $area}]
  } elseif {[string match ${spare_prefix}* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  }
}

set report_stage final
set stage_figures [list "decap cells" $decap_cells "decap area um2" [format %.1f $decap_area] \
  "spare cells" $spare_cells "spare area um2" [format %.1f $spare_area]]
source [file join $flow_dir stage_report.tcl]
