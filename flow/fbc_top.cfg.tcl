# Top layout settings

set hardened_blocks {fbc_engine}
set abstract_dir $::env(FLOW_ABSTRACTS)
set memory_masters {fakeram_256x128}

# Floorplan
# The core holds two columns of engines around the spine, which the
# floorplan sizes to the two staging memories with their channel and halos.
set outline blocks
set block_gap 5.4
set block_gap_limit 10.0
set core_margin 1.08

# Staging memories, facing across their channel at the south end of the
# spine, above a band for the write master and the registers
set memory_rows {
  south fakeram_256x128 center 21.6 {*}
}
set channel_width 10.0
set channel_min_width 8.0
set macro_halo {1.0 1.08}

# Pins
# The reset port's buffer is kept through the repairs, because setup repair
# after the tree took it out, with the reset synchronizer as its only load,
# and sign-off asks for a buffer at every port.
set kept_port_buffers {rst_n}
# The resolve stream, clk and rst_n enter on the north edge and the buses to
# the fabric leave on the south edge, both over the spine.
set pin_edge top
set pin_layers_hor {M4 M6}
set pin_layers_ver {M5 M7}
set bus_regions {
  rs_data   {top spine - M5}
  axi_wdata {bottom spine - M5}
}
set pin_regions {
  rs_*      {top spine -}
  clk       {top spine -}
  rst_n     {top spine -}
  axi_*     {bottom spine -}
  ahb_*     {bottom spine -}
  hclk      {bottom spine -}
  hresetn   {bottom spine -}
  irq       {bottom spine -}
  scan_*    {bottom spine -}
}
# The other ports keep the places of layout run 40, so that a chip built on an
# earlier release keeps its floorplan. The regions above then only check them.
set pin_list fbc_top.pins.txt

# Spare cells
# The reach puts clusters along the spine and both channels, far more of
# them for the top's cells than in an engine, so each holds one cell of a
# kind, with two inverters. Clusters with registers of hclk within their
# reach take spare flops of both clocks.
set spare_mix {
  inv   INVx2   2
  buf   BUFx4   1
  nand2 NAND2x1 1
  nor2  NOR2x1  1
  and2  AND2x2  1
  or2   OR2x2   1
  ao21  AO21x1  1
  ao22  AO22x1  1
  oa21  OA21x2  1
  xor2  XOR2x2  1
  tiehi TIEHIx1 1
  sdfh  SDFHx1  1
  icg   ICGx1   1
}
set spare_clocks {clk hclk}

# Clock port buffers
set clock_pin_buffers {clk hclk}

# Clock tree
# The staging memories join the register tree after it is built, and their
# buffers are fed five stages up the tree, 60 to 75 ps ahead of the
# registers' mean arrival at FF. Their inputs hold 50 ps past the clock, so
# fed with the registers their write data needed some 600 hold cells. Paths
# out of them keep over 100 ps of hold behind their 218 ps clock-to-output.
# Fed from the root they came 160 ps ahead, and seven stages up their
# buffer's slew passed 60 ps.
set hang_memory_clocks 1
set memory_clock_lead 5

# Routing
# The noise cure step on global routes resizes about 1,150 cells into and
# over the engines, which left hold 44 ps short at the staging memories
# before detailed routing, so the top repairs hold on global routes.
set route_hold_repair 1
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
# M7 lands on the engines' M6 pins and on the spine's M6. M8 and M9 carry
# power only and cover most of their layer, because the bumps feed M9 alone.
# Long straps on M8 and M9 need 1 um of spacing in the deck.
set grid_pin_layer ""
set rail_width 0.018
set core_straps {
  M5 {width 0.12 spacing 0.072 pitch 4.32 offset 1.08}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 1.35}
  M7 {width 0.544 spacing 2.156 pitch 5.4 offset 1.0}
  M8 {width 1.6 spacing 1.0 pitch 5.2 offset 1.0}
  M9 {width 1.6 spacing 1.0 pitch 5.2 offset 1.0}
}
# Cut pitches above M6 keep the via arrays to the deck's cut spacing
set core_connects {
  M1 M2 {}
  M2 M5 {}
  M5 M6 {}
  M6 M7 {0.078 0.078}
  M7 M8 {0.078 0.078}
  M8 M9 {0.114 0.114}
}
set memory_straps {
  M5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.54}
}
set memory_connects {
  M4 M5 {}
  M5 M6 {}
}
set block_connects {
  M6 M7 {0.078 0.078}
}

# Bumps, VDD and VSS in a checkerboard over the whole block, fed on M9
set bump_pitch 50.0
set bump_pad 16.0
set bump_feed_rows {-5.0 0.0 5.0}

# Scan
# Chains per clock, in the order of the scan_in and scan_out ports
set scan_chains {clk 2 hclk 1}
set chain_band_height 5.4
set sync_first_stage_pattern {*stage1*}
