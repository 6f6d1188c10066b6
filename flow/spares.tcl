# Spare cells

set block [current_block]
set spare_cluster_width 5.4

# Find the standard-cell rows
# A row point counts if no block or its halo covers it. Points are taken
# every micron along the rows at every fourth row height, which is finer
# than a cluster's reach.
set blocked {}
lassign $macro_halo halo_x halo_y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
      [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}]]
  }
}
proc row_point_free {x y} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}
set row_heights [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
set sampled [dict create]
set index 0
foreach height $row_heights {
  if {$index % 4 == 0} {
    dict set sampled $height 1
  }
  incr index
}
set row_points {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![dict exists $sampled [$box yMin]]} {
    continue
  }
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  for {set x [um [$box xMin]]} {$x <= [um [$box xMax]]} {set x [expr {$x + 1.0}]} {
    if {[row_point_free $x $y]} {
      lappend row_points [list $x $y]
    }
  }
}
if {[llength $row_points] == 0} {
  error "no free standard-cell row for spare cells"
}

# Lay a grid over the core
# A square grid whose pitch is the reach times the square root of two leaves
# no point further than the reach from a grid point, measured straight. Each grid square's
# cluster stands at its free row point nearest to the square's centre, and
# squares that blocks cover whole get none.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_width [expr {[um [$core xMax]] - $core_x0}]
set core_height [expr {[um [$core yMax]] - $core_y0}]
set planned_reach [expr {$spare_reach - $spare_reach_margin}]
set columns [expr {int(ceil($core_width / ($planned_reach * sqrt(2.0))))}]
set grid_rows [expr {int(ceil($core_height / ($planned_reach * sqrt(2.0))))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $grid_rows}]
set squares [dict create]
foreach point $row_points {
  lassign $point x y
  set column [expr {min(int(($x - $core_x0) / $pitch_x), $columns - 1)}]
  set row [expr {min(int(($y - $core_y0) / $pitch_y), $grid_rows - 1)}]
  dict lappend squares $column,$row $point
}
set places {}
dict for {key points} $squares {
  lassign [split $key ,] column row
  set centre_x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
  set centre_y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
  set best ""
  set best_distance 1e12
  foreach point $points {
    lassign $point x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  lappend places $best
}
set grid_places [llength $places]

# Clusters within the planned reach of each row point
proc reaching_places {points places} {
  lmap point $points {
    lassign $point x y
    set near {}
    set index 0
    foreach place $places {
      lassign $place place_x place_y
      if {hypot($x - $place_x, $y - $place_y) <= $::planned_reach} {
        lappend near $index
      }
      incr index
    }
    set near
  }
}

# Add a cluster at the first row point out of reach, until none is
set reach [reaching_places $row_points $places]
set added 0
while {[set uncovered [lsearch -exact $reach {}]] >= 0} {
  lappend places [lindex $row_points $uncovered]
  set reach [reaching_places $row_points $places]
  incr added
}

# Drop clusters that the others make redundant
# Grid squares that share a narrow channel each put a cluster into it, where
# one would do. The clusters that reach the fewest points go first.
set counts [lmap near $reach {llength $near}]
set covered [lrepeat [llength $places] 0]
foreach near $reach {
  foreach index $near {
    lset covered $index [expr {[lindex $covered $index] + 1}]
  }
}
set dropped {}
foreach index [lsort -integer -indices $covered] {
  set needed 0
  foreach near $reach count $counts {
    if {$count < 2 && [lsearch -exact $near $index] >= 0} {
      set needed 1
      break
    }
  }
  if {$needed} {
    continue
  }
  lappend dropped $index
  set point_index 0
  foreach near $reach {
    if {[lsearch -exact $near $index] >= 0} {
      lset counts $point_index [expr {[lindex $counts $point_index] - 1}]
    }
    incr point_index
  }
}
set kept {}
set index 0
foreach place $places {
  if {[lsearch -exact $dropped $index] < 0} {
    lappend kept $place
  }
  incr index
}
set places [lsort -real -index 0 [lsort -real -index 1 $kept]]
puts [format "spare clusters: %d from %d grid squares of %.1f x %.1f um (%d x %d), %d added and %d dropped for coverage" \
  [llength $places] $grid_places $pitch_x $pitch_y $columns $grid_rows $added [llength $dropped]]

# Clocks of the registers around each cluster
# A cluster gets spare flops of every clock that has registers within its
# reach, and its clock gate takes the clock of most of them. Where none is
# that near, the nearest register's clock serves. Flops of a cluster's
# other clocks carry their clock's name.
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm SE] ne "NULL" && [$inst findITerm SI] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend registers [list [um $x] [um $y] [clock_source [$inst findITerm CLK]]]
  }
}
proc cluster_clocks {x y} {
  set votes [dict create]
  set nearest ""
  set nearest_distance 1e12
  foreach register $::registers {
    lassign $register register_x register_y clock
    set distance [expr {hypot($register_x - $x, $register_y - $y)}]
    if {$distance <= $::spare_reach} {
      dict incr votes $clock
    }
    if {$distance < $nearest_distance} {
      set nearest $clock
      set nearest_distance $distance
    }
  }
  if {[dict size $votes] == 0} {
    return [list $nearest]
  }
  return [lmap {clock count} [lsort -integer -decreasing -stride 2 -index 1 $votes] {set clock}]
}

# Make a tie net of a cluster
proc spare_tie {name master x y} {
  set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $tie setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  lappend ::spare_tie_nets $net
  return $net
}

# Place each cluster's cells in short rows around its centre
# Inputs are tied low through shared tie cells and outputs stay open. Scan
# flops take scan_en and get SI when the chains are stitched. The clock
# gate's test enable takes scan_en too, so that registers that a later
# change puts behind it shift.
set scan_enable [$block findNet [get_full_name [get_nets -of_objects [get_ports scan_en]]]]
set report [open $results/place/spares.txt w]
puts $report "# Spare clusters, written by flow/spares.tcl"
puts $report "cluster,x_um,y_um,clocks,cells"
set spare_count 0
set spare_area 0.0
set spare_tie_nets {}
set clocks_used [dict create]
set index 0
foreach place $places {
  lassign $place centre_x centre_y
  set cluster [format "${spare_prefix}c%02d" $index]
  set clocks [cluster_clocks $centre_x $centre_y]
  set cells {}
  foreach {kind master count} $spare_mix {
    set master_name ${master}_ASAP7_75t_L
    set library_master [[ord::get_db] findMaster $master_name]
    if {$library_master eq "NULL"} {
      error "no spare master $master_name"
    }
    set pins [lmap mterm [$library_master getMTerms] {$mterm getName}]
    if {"SI" in $pins} {
      set kind_clocks $clocks
    } else {
      set kind_clocks [lindex $clocks 0]
    }
    foreach clock $kind_clocks {
      if {"SI" in $pins} {
        dict incr clocks_used $clock $count
      }
      set suffix [expr {$clock eq [lindex $clocks 0] ? "" : "_$clock"}]
      for {set copy 0} {$copy < $count} {incr copy} {
        lappend cells ${cluster}_${kind}${suffix}_$copy $master_name $clock
      }
    }
  }
  set row_height_um $row_height
  set x_cursor 0.0
  set row_offset 0
  set tie_net ""
  set tie_loads 0
  set tie_count 0
  foreach {name master_name clock} $cells {
    set master [[ord::get_db] findMaster $master_name]
    set width [um [$master getWidth]]
    if {$x_cursor + $width > $spare_cluster_width} {
      set x_cursor 0.0
      set row_offset [expr {$row_offset >= 0 ? -$row_offset - 1 : -$row_offset}]
    }
    set x [expr {$centre_x - $spare_cluster_width / 2 + $x_cursor}]
    set y [expr {$centre_y + $row_offset * $row_height_um}]
    set x_cursor [expr {$x_cursor + $width}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    incr spare_count
    set spare_area [expr {$spare_area + $width * [um [$master getHeight]]}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {$pin eq "CLK"} {
        $iterm connect [[$block findBTerm $clock] getNet]
      } elseif {$pin eq "SE"} {
        $iterm connect $scan_enable
      } elseif {$pin eq "SI"} {
        continue
      } else {
        if {$tie_net eq "" || $tie_loads >= $spare_tie_fanout} {
          set tie_net [spare_tie ${cluster}_tielo_$tie_count $spare_tie_low $centre_x \
            [expr {$centre_y + $row_offset * $row_height_um}]]
          incr tie_count
          incr spare_count
          set spare_area [expr {$spare_area + [um [[[ord::get_db] findMaster $spare_tie_low] getWidth]] * $row_height_um}]
          set tie_loads 0
        }
        $iterm connect $tie_net
        incr tie_loads
      }
    }
    if {[$inst findITerm CLK] eq "NULL" && [$inst findITerm GCLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  puts $report [format "%s,%.2f,%.2f,%s,%d" $cluster $centre_x $centre_y [join $clocks " "] [expr {[llength $cells] / 3 + $tie_count}]]
  incr index
}
close $report
foreach net $spare_tie_nets {
  $net setDoNotTouch 1
}
global_connect
puts [format "spare cells: %d in %d clusters, %.1f um2, spare flops by clock %s" $spare_count [llength $places] $spare_area $clocks_used]

# Stop where a clock that the settings name got no spare registers
foreach clock $spare_clocks {
  if {![dict exists $clocks_used $clock]} {
    error "no spare cluster takes its registers' clock $clock"
  }
}
