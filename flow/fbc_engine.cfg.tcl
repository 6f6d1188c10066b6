# Engine layout settings

set hardened_blocks {}
set abstract_dir ""
set memory_masters {fakeregfile_64x64 fakeregfile_128x64}

# Floorplan
set outline utilization
set utilization 0.56
set aspect_ratio 1.0
set core_margin 1.08

# Memory rows: edge, master, west end or centre, distance from the edge,
# and name patterns in order from west to east
set memory_rows {
  north fakeregfile_64x64 west 0.0 {*ll1* *}
  south fakeregfile_128x64 west 0.0 {*}
}
set channel_width 10.0
set channel_min_width 8.0
set macro_halo {1.0 1.08}

# Pins
# Every port faces the spine, on the east edge of the master (R0). Data buses
# are spread in bit order, the other ports take stretches given as fractions
# of the edge from its south end.
set pin_edge right
set pin_layers_hor {M4}
set pin_layers_ver {M5}
set bus_regions {
  in_data  {right 0.56 0.98 M4}
  out_data {right 0.03 0.32 M4}
}
set pin_regions {
  in_*     {0.52 0.56}
  clk      {0.495 0.505}
  rst_n    {0.48 0.495}
  scan_*   {0.44 0.48}
  stat_*   {0.44 0.48}
  cfg_*    {0.38 0.44}
  out_*    {0.32 0.38}
}
set pin_list ""

# Spare cells
# Each cluster holds what a late change of logic most often needs:
# inverters and buffers to fix polarity and drive, two-input gates of each
# kind, AND-OR and OR-AND cells for a mux or an enable, XOR for a compare
# or a parity bit, a tie-high cell, scan flops of the design's kind (no
# reset pin, since every reset is synchronous) and a clock gate. The grid's
# 20 clusters take 1.3 % of the engine's cells' area, within the usual 1 to
# 3 %, and its starting utilization leaves the sites.
set spare_mix {
  inv   INVx2   4
  buf   BUFx4   2
  nand2 NAND2x1 3
  nor2  NOR2x1  3
  and2  AND2x2  2
  or2   OR2x2   2
  ao21  AO21x1  1
  ao22  AO22x1  1
  oa21  OA21x2  1
  xor2  XOR2x2  2
  tiehi TIEHIx1 1
  sdfh  SDFHx1  4
  icg   ICGx1   1
}
set spare_clocks {clk}

# Clock port buffers
set clock_pin_buffers {clk}

# Clock tree
# The tree builder gives each register file clock pin a buffer of its own,
# which the memory clock lead then feeds from the root, so the register files
# stay on the tree.
set hang_memory_clocks 0

# Routing
# The 128x64 register file's pin column is kept free of M5 for the router.
set memory_pin_keepout_masters {fakeregfile_128x64}
set signal_layers M2-M6
set clock_layers M4-M6

# Power grid
# M6 straps are the engine's supply pins, which the top's M7 joins. M5 at
# half the M6 pitch keeps the estimated static drop near half of the
# engine's share, and the memories get denser M5 of their own.
set grid_pin_layer M6
set rail_width 0.018
set core_straps {
  M5 {width 0.12 spacing 0.072 pitch 2.7 offset 1.08}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 1.35}
}
set core_connects {
  M1 M2 {}
  M2 M5 {}
  M5 M6 {}
}
set memory_straps {
  M5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.54}
}
set memory_connects {
  M4 M5 {}
  M5 M6 {}
}
set block_connects {}
set bump_pitch 0

# Scan
# Chains per clock, in the order of the scan_in and scan_out ports
set scan_chains {clk 4}
set chain_band_height 5.4
set sync_first_stage_pattern {*stage1*}
