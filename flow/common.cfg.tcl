# Layout settings shared by both levels

set threads 8

# Libraries
# LVT gives the flops and clock gates, SLVT the fastest logic, as in synthesis
set cell_vts {L SL}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L

# Cells that repair may not add
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Scan flop for each plain flop
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Taps
# Every cell must have a tap within the reach along both of its wells.
set tap_reach 30.0
set tap_distance 25.0
set tap_row_min_width 14.0

# Placement
set place_density 0.65
set tie_separation 2.0
set kept_port_buffers {}
set mask_tie_cell TIEHIx1_ASAP7_75t_L
set mask_pin_pattern {wmask_in*}
set mask_tie_fanout 16

# Spare cells
# Clusters stand on a grid so that every row point is within the reach of
# one, planned with a margin for legalization. Their inputs share tie cells.
set spare_prefix spare_
set spare_reach 20.0
set spare_reach_margin 2.0
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_fanout 16

# Clock port buffers
set clock_pin_buffer BUFx16f_ASAP7_75t_L

# Clock tree
# Estimated clock wires take M5's values. The tree is LVT like the flops,
# and its sink slew limit holds at the slow corner, which leaves the
# typical corner under 60 ps at the registers.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_sink_slew 70.0
set clock_max_skew 25.0
set clock_slew_limit 60.0

# Memories' clock lead
# The memories hold their inputs 50 ps past the clock at every corner. Their
# clock buffers are fed from the root buffer's net (root), about 60 ps ahead of
# the registers at FF and 110 ps at SS, so that the tree meets that hold and
# not hold cells. Paths out of the memories keep 37 ps of hold at SS behind
# their 218 ps clock-to-output. A count of stages feeds from that far up the
# tree instead, and 0 clocks the memories with the registers.
set memory_clock_lead root
set memory_clock_feeder BUFx8_ASAP7_75t_L

# Timing repair after the tree
# At the extraction's worst hold endpoints the placement estimate read hold
# 1.5 ps high on average, and the ECO stage mends the rest on extracted
# wires. Hold repair may add up to 40% more cells, since every scan shift
# path and input port needs delay at the fast corner.
set setup_margin 5.0
set hold_margin 2.0
set hold_buffer_percent 40
set cts_hold_repair 1

# Delay cells that only hold repair may add
# Each gives 10 to 30 ps at the fast corner in one cell, where a memory's
# 50 ps hold took up to five buffers, and they stay barred everywhere else.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing
# M2 and M3 give up more of their tracks to pin access than the layers above.
# Detailed routing starts only on timing that it can still meet: a setup
# miss beyond 2% of the period at the slow corner needs a new placement or
# tree, not the router.
set routing_adjustments {M2 0.3 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set route_setup_floor -20.0
set route_hold_floor -5.0

# Hold repair on global routes
# Left out: the ECO stage repairs hold on the extracted wires, where the
# engine needed 323 cells that repair on global routes had taken 583 for.
set route_hold_repair 0
set route_hold_margin 2.0

# Repair on extracted wires
# Sign-off wants 30 ps of setup slack at SS and 5 ps of hold at FF in both
# modes. The stage extracts and times as sign-off does, so these are its
# targets with nothing added.
set eco_setup_margin 30.0
set eco_hold_margin 5.0

# Rounds of repair, routing and extraction at most
set eco_rounds 4

# Sites that an ECO may move a cell that it did not change, counted along
# the row and across rows
set eco_max_displacement 10

# Memories whose pin column the router keeps vias off, none by default
set memory_pin_keepout_masters {}
set memory_pin_keepout_layer M5
set memory_pin_keepout_inside 0.1
set memory_pin_keepout_outside 0.048

# Extraction
# Vias take the resistances of the kit's RC settings, in ohms, which its
# rules file lacks. V9 has none there and takes V8's.
set via_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Picture
set picture_resolution 0.08
