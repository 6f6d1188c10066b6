# Floorplan

source [file join [file dirname [info script]] setup.tcl]

read_views
read_timing_views
read_verilog [require_file $::env(FLOW_NETLIST)]
link_design $design
read_constraints

# Sum cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [[current_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Keep the netlist's cell area with the design for later checks
odb::dbDoubleProperty_create [current_block] netlist_cell_area $cell_area

# Snap a length to a pitch, rounding up
proc snap_up {length pitch} {
  return [expr {ceil($length / $pitch - 1e-6) * $pitch}]
}

if {$outline eq "utilization"} {
  # Size the core so that cells, taps and macros fill the target share.
  # Taps are estimated as two end caps a row and one tap per four tap
  # distances of row, which is what the checkerboard gave after cutting.
  set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
  set tap_area [expr {[um [[[ord::get_db] findMaster $tap_master] getWidth]] * $row_height}]
  set rows [expr {$side * $aspect_ratio / $row_height}]
  set taps [expr {$rows * (2.0 + $side / (4.0 * $tap_distance))}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
  set core_width [snap_up [expr {sqrt($core_area / $aspect_ratio)}] $site_width]
  set core_height [snap_up [expr {$core_width * $aspect_ratio}] $row_height]
} else {
  # Fit the hardened blocks in two columns around the spine
  # The spine is as wide as its pair of memories with their channel and their halos to the blocks.
  set spine_master [[ord::get_db] findMaster [lindex $memory_rows 1]]
  set spine_width [snap_up [expr {2 * [um [$spine_master getWidth]] + $channel_width + 2 * [lindex $macro_halo 0]}] \
    [expr {2 * $site_width}]]
  puts [format "spine: %.3f um for two %s" $spine_width [$spine_master getName]]
  set block_master [[ord::get_db] findMaster [lindex $hardened_blocks 0]]
  set block_width [um [$block_master getWidth]]
  set block_height [um [$block_master getHeight]]
  set core_width [snap_up [expr {2 * $block_width + $spine_width}] $site_width]
  set core_height [snap_up [expr {2 * $block_height + $block_gap}] $row_height]
  puts [format "block %s: %.3f x %.3f um" [lindex $hardened_blocks 0] $block_width $block_height]
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_area [expr {$core_width * $core_height}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "utilization before taps: %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_stage floorplan
