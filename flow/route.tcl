# Routing

source [file join [file dirname [info script]] setup.tcl]

set corners {slow typical fast}
load_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [current_block]
start_cure_list route

# Keep routing capacity back for pin access and the detailed router
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
# global_route fails on an overflow that it cannot clear, which stops the
# stage before detailed routing.
file delete -force $results/route/congestion.rpt
global_route -congestion_report_file $results/route/congestion.rpt
puts "global route: no overflow"

# Read the congestion report
# It lists the gcell edges over their adjusted capacity, which the router
# may still fill from the capacity held back. The router writes it only
# when there is such an edge, and the stale copy was deleted above.
set crowded_edges 0
set worst_excess 0
if {[file exists $results/route/congestion.rpt]} {
  set handle [open $results/route/congestion.rpt]
  set congestion [read $handle]
  close $handle
  set crowded_edges [regexp -all -line {^violation type:} $congestion]
  foreach {match excess} [regexp -all -inline -line {congestion:(\d+)$} $congestion] {
    set worst_excess [expr {max($worst_excess, $excess)}]
  }
  if {$crowded_edges == 0} {
    error "congestion report without a gcell edge: $results/route/congestion.rpt"
  }
}
puts "congestion: $crowded_edges gcell edges over the adjusted capacity, by $worst_excess tracks at most"

# Repair timing on the global routes
estimate_parasitics -global_routing
foreach corner $corners {
  puts [format "global route %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
global_route -start_incremental
repair_limits global_routes
repair_timing -setup -setup_margin $setup_margin
set cells_before [llength [$block getInsts]]
if {$route_hold_repair} {
  repair_hold $route_hold_margin
} else {
  puts "hold repair on global routes left out, the ECO stage repairs hold"
}
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "hold repair on global routes: $hold_buffers cells added"
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

# Stop before detailed routing on a far miss
write_endpoint_slacks $results/route/endpoints_global.txt
set setup_slack [worst_slack -max -scene slow]
set hold_slack [worst_slack -min -scene fast]
puts [format "after repair on global routes: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" $setup_slack $hold_slack]
if {$setup_slack < $route_setup_floor || $hold_slack < $route_hold_floor} {
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1
  error "timing on global routes is below the floor for detailed routing, see the paths above"
}

# Check antennas on the global routes
# A repair needs a diode cell, which the kit may lack.
set antenna_faults [check_antennas -report_file $results/route/antenna_global.rpt]
puts "antenna faults on global routes: $antenna_faults"
if {$antenna_faults > 0} {
  set diodes {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        lappend diodes [$master getName]
      }
    }
  }
  if {[llength $diodes] == 0} {
    error "$antenna_faults antenna faults and no diode cell to repair them"
  }
  repair_antennas [lindex $diodes 0]
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
}

# Fill the free sites with decap, and with fillers where none fits
# Decap placed before the detailed route keeps its spacing to the wires.
fill_rows {DECAP FILLER}

# Route in detail and count the router's markers afresh
route_in_detail $results/route/route_drc.rpt
set drc_markers [router_markers $results/route/drc.rpt]

# Measure the signal wires
report_wire_length -summary
report_wire_length -net * -detailed_route -verbose -file $results/route/wires.txt
set wire_length 0.0
set vias 0
set handle [open $results/route/wires.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^drt: \S+ ([0-9.]+) [0-9]+ ([0-9]+) } $line -> length count]} {
    set wire_length [expr {$wire_length + $length}]
    incr vias $count
  }
}
close $handle
if {$vias == 0} {
  error "no routed net in $results/route/wires.txt"
}
puts [format "signal wires: %.0f um, %d vias" $wire_length $vias]

save_stage route

# Time the routed design on extracted wires
extract_stage route
write_endpoint_slacks $results/route/endpoints_extracted.txt

set report_stage route
set stage_figures [list "edges over adjusted capacity" $crowded_edges "hold buffers on global routes" $hold_buffers \
  "antenna faults" $antenna_faults \
  "router DRC markers" $drc_markers "signal wire length um" [format %.0f $wire_length] "signal vias" $vias]
source [file join $flow_dir stage_report.tcl]
