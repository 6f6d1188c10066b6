# Top level constraints

# Pick the mode
# SIGNOFF_MODE names the mode (func or shift). Without it the file gives the layout's view: functional
# clocks with scan_en left free, so that the flow also repairs hold on the shift paths.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}
if {$mode ni {func shift layout}} {
  error "fbc_top.sdc: unknown mode $mode"
}

# Main clock
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
if {$mode eq "shift"} {
  set hclk_period 10000
} else {
  set hclk_period 2500
}
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging memories have a typical view only, so their delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# The resolve stream comes from an abutting neighbour, with a lighter driver and load in
# functional mode.
if {$mode ne "shift"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports rs_* -filter "direction == input"]
  set_load 2 [get_ports rs_ready]
}

# Scan enable
if {$mode eq "func"} {
  # Hold scan_en low in functional mode: the scan muxes and the clock gates' test enables are idle.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Hold scan_en high in shift mode: every flop loads its scan input and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Functional ports
set rs_inputs [get_ports {rs_valid rs_data rs_last rs_tile}]
set rs_outputs [get_ports rs_ready]
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid axi_bresp}]
set axi_outputs [get_ports {axi_awvalid axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst
  axi_awcache axi_awprot axi_wvalid axi_wdata axi_wstrb axi_wlast axi_bready}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata irq}]

# Time the inputs' hold 2 ps early in the layout
# The layout times all corners in one session, whose budgets count from one reference register
# for all of them. At FF sign-off read 4.7 ps of hold at an AHB input where the layout had
# repaired to 5 ps, as it did at the engine's inputs.
set input_min [expr {$mode eq "layout" ? -2 : 0}]

if {$mode ne "shift"} {
  # Resolve stream
  set_input_delay {*}$main -max 450 $rs_inputs
  set_input_delay {*}$main -min $input_min $rs_inputs
  set_output_delay {*}$main -max 450 $rs_outputs
  set_output_delay {*}$main -min 0 $rs_outputs

  # AXI4 write master
  set_input_delay {*}$main -max 500 $axi_inputs
  set_input_delay {*}$main -min $input_min $axi_inputs
  set_output_delay {*}$main -max 550 $axi_outputs
  set_output_delay {*}$main -min 0 $axi_outputs

  # AHB-Lite registers and interrupt
  set_input_delay {*}$fabric -max 1000 $ahb_inputs
  set_input_delay {*}$fabric -min $input_min $ahb_inputs
  set_output_delay {*}$fabric -max 1000 $ahb_outputs
  set_output_delay {*}$fabric -min 0 $ahb_outputs
} else {
  set functional_inputs [concat $rs_inputs $axi_inputs $ahb_inputs]
  set functional_outputs [concat $rs_outputs $axi_outputs $ahb_outputs]

  # The tester holds the functional ports still during shift, and they have no budget in this
  # mode. Bound their paths to one shift period instead.
  set_max_delay $clk_period -ignore_clock_latency -from $functional_inputs
  # No clock launches the held inputs, so they have no hold check.
  set_false_path -hold -from $functional_inputs
  # Bound the paths to the held outputs to one shift period.
  set_max_delay $clk_period -ignore_clock_latency -to $functional_outputs
  # No clock captures the held outputs, so they have no hold check.
  set_false_path -hold -to $functional_outputs
}

# Fabric reset
# hresetn is released synchronously to hclk, so it is timed like the bus.
set_input_delay {*}$fabric -max 1000 [get_ports hresetn]
set_input_delay {*}$fabric -min $input_min [get_ports hresetn]

# Scan chains, two on clk and one on hclk, then the engines' sixteen on clk
# The tester gives 300 ps each way. The engines' chain inputs cross the spine to the
# engine pins, which leaves no room for a larger budget in functional mode.
set_input_delay {*}$main -max 300 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$main -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$main -max 300 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$main -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$fabric -max 300 [get_ports {scan_in[2]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$fabric -max 300 [get_ports {scan_out[2]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[2]}]
set engine_scan_in {}
set engine_scan_out {}
for {set chain 3} {$chain < 19} {incr chain} {
  lappend engine_scan_in [get_ports "scan_in\[$chain\]"]
  lappend engine_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$main -max 300 $engine_scan_in
set_input_delay {*}$main -min 0 $engine_scan_in
set_output_delay {*}$main -max 300 $engine_scan_out
set_output_delay {*}$main -min 0 $engine_scan_out

# Free scan enable for the layout
if {$mode eq "layout"} {
  # scan_en is static in both modes and serves the gates of both clocks. It arrives with the
  # registers' clock edge on either clock, which leaves the flow the period to build its tree.
  set_input_delay {*}$main -max 0 [get_ports scan_en]
  set_input_delay {*}$main -min 0 [get_ports scan_en]
  set_input_delay {*}$fabric -max 0 -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
  # Each clock's registers and gates take scan_en against their own clock. Once the trees are
  # built the two mean arrivals differ by some 300 ps, which the cross-clock pairs of this
  # static input would turn into false setup and hold misses.
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
  # The same for the fabric clock's copy of scan_en at the main clock's registers.
  set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
}

# Clock domain crossings
# clk and hclk are asynchronous. Every crossing ends at a synchronizer's first stage or at held
# data that a synchronized signal qualifies, and is bounded to one main clock period without a
# hold check, so that a Gray-coded word arrives within one source cycle and held data settles
# well before it is sampled.
set crossing_bound 1000

# Find registers in a flat netlist (u_a.u_b.q) or in one that keeps its modules (u_a/u_b/q)
proc registers {patterns} {
  set found {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
      set cells [get_cells -quiet [string map {. /} $pattern]]
    }
    if {[llength $cells] == 0} {
      error "fbc_top.sdc: no register matches $pattern"
    }
    lappend found {*}$cells
  }
  return $found
}

# Main reset
# rst_n is asynchronous. It clears the reset synchronizer at once, and the synchronizer's output
# gates rs_ready, axi_awvalid, axi_wvalid and axi_bready low with no clock edge, so that path is
# timed through the clear pins.
set ::sta_preset_clear_arcs_enabled 1

# Bound the fall of the gated handshake outputs to one main clock period. The release at the
# synchronizer's clear pins is asynchronous, which its two stages resolve, so it has no check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {rs_ready axi_awvalid axi_wvalid axi_bready}]
# No clock launches rst_n, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# Crossing endpoints
set status_sync [registers u_regs.u_*_sync.stage1*]
set request_sync [registers {u_copy.u_enable_sync.stage1* u_status.u_clear_sync.stage1*
  u_status.u_written_sync.stage1*}]
set held_data [registers {u_copy.base* u_copy.awcache* u_copy.awprot* u_copy.recip*
  u_status.bresp_err* u_status.frame_err*}]

# Main-domain status to the register side: idle flag, reset flag, sticky errors, clear
# acknowledge and the Gray-coded block count, each into a two-flop synchronizer on hclk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $status_sync
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to $status_sync

# Enable, clear request and the error bits' write toggles to the main domain, each into a
# two-flop synchronizer on clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to $request_sync

# Held configuration and clear mask into the main domain
# Writes change BASE, AXI_ATTR and the step table only while ENABLE is 0, and hresetn resets
# them at the edge at which it clears ENABLE. The copy loads them two clk edges after the
# synchronizer first takes ENABLE high, and the dispatcher starts only on an enable seen for four
# cycles, which was still high at that load. The clear mask is held from before the request
# until after the acknowledge.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to $held_data
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to $held_data
