# Final database of the changed top

source [file join [file dirname [info script]] .. .. flow setup.tcl]

set corners {slow typical fast}
read_views
read_def [require_file $results/final/$design.def]
odb::dbBoolProperty_create [current_block] clock_tree_built 1

# Take over the base's netlist cell area, which the floorplan recorded
set handle [open [require_file $results/patch/properties.txt]]
lassign [read $handle] name value
close $handle
if {$name ne "netlist_cell_area"} {
  error "final: unexpected property $name"
}
odb::dbDoubleProperty_create [current_block] netlist_cell_area $value
set ::clock_tree_built 1
read_timing_views
read_constraints

# Check the placement, the grid, antennas and the router's rules
check_placement -verbose
foreach net {VDD VSS} {
  if {$grid_pin_layer ne ""} {
    check_power_grid -net $net
  } else {
    check_power_grid -net $net -dont_require_terminals
  }
}
set antenna_nets [check_antennas -report_file $results/final/antenna.rpt]
if {$antenna_nets != 0} {
  error "final: $antenna_nets nets break the antenna rules"
}
set markers [router_markers $results/final/drc.rpt]
if {$markers > 0} {
  error "final: $markers router markers on the changed top"
}

write_db $results/final/$design.odb
write_verilog $results/final/$design.v
puts "checkpoint: $results/final/$design.odb"

# Time the changed top on extracted wires
extract_stage final

# Report the paths through the patch's nets at SS and FF
# Every net that the patch changed counts, the tapped nets and the scan
# chain's net of the spare register too. The flow's constraints leave the
# scan enable free, so shift paths are timed here as well.
set patch_pins {}
set handle [open [require_file $::env(ECO_PATCH_NETS)]]
foreach name [split [read $handle] \n] {
  if {$name ne "" && [string index $name 0] ne "#"} {
    lappend patch_pins {*}[get_pins -of_objects [get_nets $name]]
  }
}
close $handle
set setup_floor 30.0
set hold_floor 5.0
set misses 0
set handle [open $results/final/patch_paths.txt w]
puts $handle "# Paths through the patch's nets, written by eco/idle_irq/final.tcl"
puts $handle "corner\tcheck\tslack_ps\tstartpoint\tendpoint"
foreach corner {slow fast} {
  foreach {check kind floor} [list setup max $setup_floor hold min $hold_floor] {
    set paths [find_timing_paths -through $patch_pins -path_delay $kind -scene $corner -group_path_count 1000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
      error "final: no $check path through the patch at $corner"
    }
    foreach path $paths {
      set slack [get_property $path slack]
      puts $handle [format "%s\t%s\t%.1f\t%s\t%s" $corner $check $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      if {$slack < $floor} {
        incr misses
      }
    }
  }
  report_checks -through $patch_pins -path_delay max -scene $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -through $patch_pins -path_delay min -scene $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
close $handle
if {$misses > 0} {
  error "final: $misses paths through the patch miss $setup_floor ps of setup or $hold_floor ps of hold"
}
puts "final: every path through the patch meets $setup_floor ps of setup and $hold_floor ps of hold at SS and FF"

set report_stage final
set stage_figures {}
source [file join $flow_dir stage_report.tcl]
