# Engine partition constraints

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
  error "fbc_engine.sdc: unknown mode $mode"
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

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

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
set outside [at_mean_arrival clk]

# Every port is registered on both sides of the boundary. The top takes 600 ps of the period
# between its own flop and the engine pin, in either direction.
set top_share 600

# Time the inputs' hold 2 ps early in the layout
# The layout times all corners in one session, whose budgets count from one reference register
# for all of them. At FF that register clocked 1.5 ps later than the one that sign-off picks at FF
# alone, and sign-off read 3.7 ps of hold where the layout had repaired to 5 ps.
set input_min [expr {$mode eq "layout" ? -2 : 0}]

# Input beats from the dispatcher
set_input_delay {*}$outside -max $top_share [get_ports {in_valid in_data in_last in_tile}]
set_input_delay {*}$outside -min $input_min [get_ports {in_valid in_data in_last in_tile}]
set_output_delay {*}$outside -max $top_share [get_ports in_free]
set_output_delay {*}$outside -min 0 [get_ports in_free]

# Coded words to the staging writer
set_input_delay {*}$outside -max $top_share [get_ports {out_sync out_credit}]
set_input_delay {*}$outside -min $input_min [get_ports {out_sync out_credit}]
set_output_delay {*}$outside -max $top_share [get_ports {out_valid out_data out_last out_tile}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data out_last out_tile}]

# Step table and status
set_input_delay {*}$outside -max $top_share [get_ports cfg_recip]
set_input_delay {*}$outside -min $input_min [get_ports cfg_recip]
set_output_delay {*}$outside -max $top_share [get_ports stat_busy]
set_output_delay {*}$outside -min 0 [get_ports stat_busy]

# Reset from the top's reset synchronizer
# rst_n clears the engine's reset synchronizer at once, which is not timed. Its release leaves a
# top flop on clk, so the same port budget bounds the recovery and removal checks at the
# synchronizer's clear pins.
set_input_delay {*}$outside -max $top_share [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# Scan chains
set_input_delay {*}$outside -max $top_share [get_ports scan_in]
set_input_delay {*}$outside -min $input_min [get_ports scan_in]
set_output_delay {*}$outside -max $top_share [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Free scan enable for the layout
if {$mode eq "layout"} {
  # scan_en is static in both modes. It arrives with the registers' clock edge, which leaves the
  # flow the period to build its tree.
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
