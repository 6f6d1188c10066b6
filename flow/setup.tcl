# Layout session setup

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(FLOW_DESIGN)
set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set corner slow
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
set corners [list $corner]

source [file join $flow_dir common.cfg.tcl]
source [file join $flow_dir $design.cfg.tcl]

# Take a run's own settings over the committed ones
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
  puts "settings of this run: $::env(FLOW_SETTINGS)"
}

if {[info exists ::env(LAYOUT_THREADS)]} {
  set threads $::env(LAYOUT_THREADS)
}
set_thread_count $threads

# Stop on a missing input
proc require_file {path} {
  if {![file exists $path]} {
    error "missing input: $path"
  }
  return $path
}

# Read technology and cell views
proc read_views {} {
  global platform cell_vts memory_masters abstract_dir hardened_blocks
  read_lef [require_file $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt $cell_vts {
    read_lef [require_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach master $memory_masters {
    read_lef [require_file $platform/lef/$master.lef]
  }
  foreach block $hardened_blocks {
    read_lef [require_file $abstract_dir/$block.lef]
  }
}

# Timing views of one corner
proc corner_libraries {corner} {
  global platform cell_vts memory_masters abstract_dir hardened_blocks
  set process [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt $cell_vts {
    set lib_vt [dict get {L LVT R RVT SL SLVT} $vt]
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files [require_file $platform/lib/NLDM/asap7sc7p5t_${group}_${lib_vt}_${process}_nldm_$date.lib.gz]
    }
    lappend files [require_file $platform/lib/NLDM/asap7sc7p5t_SEQ_${lib_vt}_${process}_nldm_220123.lib]
  }
  # Memories have a typical view only, which every corner takes
  foreach master $memory_masters {
    lappend files [require_file $platform/lib/NLDM/$master.lib]
  }
  foreach block $hardened_blocks {
    lappend files [require_file $abstract_dir/${block}_$corner.lib]
  }
  return $files
}

# Read the timing views of the session's corners
proc read_timing_views {} {
  global corners
  if {[llength $corners] == 1} {
    foreach file [corner_libraries [lindex $corners 0]] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Raise a level's timing view to the minimum clock period of its blocks' views
# The view times the level's own paths with each block read as its view, so the blocks' own
# register paths are missing from its minimum period.
proc raise_block_periods {view block_views} {
  if {[llength $block_views] == 0} {
    return
  }
  set command [list python3 [file join $::flow_dir .. scripts view_min_period.py] --view $view]
  foreach block_view $block_views {
    lappend command --block-view [require_file $block_view]
  }
  puts [exec {*}$command]
}

# Move a level's timing view by the slews that its preset and clear arcs merge
# Where the constraints time those arcs, the open timer that reads the views merges each arc's
# slew into its register's output, and the view writing does not. scripts/view_async_slews.tcl
# times the level's netlist with the arcs off and on, with the libraries that the session read,
# and scripts/view_async_slews.py moves the view's arcs by the difference. Logs and tables lie
# beside the view.
proc move_async_slews {view mode libraries} {
  global results design
  if {![info exists ::sta_preset_clear_arcs_enabled] || !$::sta_preset_clear_arcs_enabled} {
    puts "async slews: the $mode constraints of $design time no preset or clear arc, $view unchanged"
    return
  }
  set base [file rootname $view].async
  set handle [open $base.libraries.txt w]
  puts $handle [join $libraries \n]
  close $handle
  set ::env(VIEW_ASYNC_DESIGN) $design
  set ::env(VIEW_ASYNC_MODE) $mode
  set ::env(VIEW_ASYNC_NETLIST) [require_file $results/final/$design.v]
  set ::env(VIEW_ASYNC_SPEF) [require_file $results/final/$design.spef]
  set ::env(VIEW_ASYNC_LIBRARIES) $base.libraries.txt
  set ::env(VIEW_ASYNC_TABLE) $base.txt
  set scripts [file join $::flow_dir .. scripts]
  if {[catch {exec sta -no_splash -threads 1 -exit [file join $scripts view_async_slews.tcl] > $base.log 2>@1} message]} {
    puts [exec tail -n 20 $base.log]
    error "async slews: the timing of $design failed: $message"
  }
  puts [exec grep {^view async slews} $base.log]
  puts [exec python3 [file join $scripts view_async_slews.py] --view $view --table $base.txt]
}

# Read constraints and wire values
proc read_constraints {} {
  global platform dont_use_cells clock_wire_layer
  read_sdc [require_file $::env(FLOW_SDC)]
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells

  # Take the tool's own settings, where its hooks give them
  if {[info procs layout_settings] ne ""} {
    layout_settings
  }

  # The platform's clock wire estimate is over twice the resistance of M5,
  # which carries most of the tree, so the tree would be sized for it.
  set_wire_rc -clock -layer $clock_wire_layer
}

# Load the checkpoint of an earlier stage
proc load_stage {stage} {
  global results design
  read_db [require_file $results/$stage/$design.odb]
  read_timing_views

  # Time the ports against the tree once it is built
  if {[odb::dbBoolProperty_find [current_block] clock_tree_built] ne "NULL"} {
    set ::clock_tree_built 1
  }
  read_constraints
}

# Write the checkpoint of a stage
proc save_stage {stage} {
  global results design
  file mkdir $results/$stage
  write_db $results/$stage/$design.odb
  write_def $results/$stage/$design.def
  write_verilog $results/$stage/$design.v
  puts "checkpoint: $results/$stage/$design.odb"
}

# Extract a saved stage and time it on the result
# The layout tool's own extraction gave 9 % more wire capacitance than sign-off's
# and set the slack off by up to 6 ps. The stage's DEF is extracted instead as
# sign-off extracts it, in a session of the extractor named by the make flow.
proc extract_stage {stage} {
  global results design flow_dir
  set spef $results/$stage/$design.spef
  file delete -force $spef
  exec env FLOW_EXTRACT_DEF=[require_file $results/$stage/$design.def] FLOW_EXTRACT_SPEF=$spef \
    {*}$::env(FLOW_EXTRACTOR) [file join $flow_dir extract.tcl] >@ stdout 2>@ stderr
  read_spef [require_file $spef]
}

# Keep vias off the memories' pin columns during detailed routing
# The kit's fakeregfile_128x64 has M4 supply stripes 24 nm inside its signal
# pins. The router drops a via on a pin from M5 and pads its M4 inward for the
# minimum area, into the stripe. A blockage on M5 over the pin column makes it
# enter the pins along M4 from outside. The caller takes the blockages off
# after the route.
proc memory_pin_keepouts {} {
  global memory_pin_keepout_masters memory_pin_keepout_layer memory_pin_keepout_inside memory_pin_keepout_outside
  set block [current_block]
  set keepouts {}
  set layer [[ord::get_db_tech] findLayer $memory_pin_keepout_layer]
  set inside [ord::microns_to_dbu $memory_pin_keepout_inside]
  set outside [ord::microns_to_dbu $memory_pin_keepout_outside]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $memory_pin_keepout_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    set pins_xmin 1e12
    set pins_xmax -1e12
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set pins_xmin [expr {min($pins_xmin, [$pin xMin])}]
      set pins_xmax [expr {max($pins_xmax, [$pin xMax])}]
    }
    if {$pins_xmin == [$box xMin]} {
      set keepout [list [expr {[$box xMin] - $outside}] [$box yMin] [expr {[$box xMin] + $inside}] [$box yMax]]
    } elseif {$pins_xmax == [$box xMax]} {
      set keepout [list [expr {[$box xMax] - $inside}] [$box yMin] [expr {[$box xMax] + $outside}] [$box yMax]]
    } else {
      error "signal pins of [$inst getName] are not on a side edge"
    }
    lappend keepouts [odb::dbObstruction_create $block $layer {*}$keepout]
  }
  puts "memory pin keepouts: [llength $keepouts] on $memory_pin_keepout_layer"
  return $keepouts
}

# Route in detail with the memories' pin columns kept free of vias
# M1 is reached only for cell pins, so signals and clocks run on the layers
# of set_routing_layers.
proc route_in_detail {report} {
  global signal_layers
  set keepouts [memory_pin_keepouts]
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $report
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
}

# Fill every row with cells of the given kinds, then connect the supplies
# Kinds are DECAP or FILLER. One call takes them all, because a gap that the
# wider decap cells cannot fill exactly takes fillers at its end. Each
# threshold voltage has cells of its own implant, which stand beside cells
# of that flavour.
proc fill_rows {kinds} {
  global cell_vts
  set masters {}
  foreach kind $kinds {
    set found 0
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        foreach vt $cell_vts {
          if {[$master getType] eq "CORE_SPACER" && [string match ${kind}*_ASAP7_75t_$vt [$master getName]]} {
            lappend masters [$master getName]
            incr found
          }
        }
      }
    }
    if {$found == 0} {
      error "no $kind cells in the libraries"
    }
  }
  filler_placement $masters
  global_connect
  check_placement -verbose
}

# Remove the fill cells of one kind
proc remove_fill {kind} {
  set removed 0
  foreach inst [[current_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [string match ${kind}* [$master getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "fill: $removed $kind cells removed"
  return $removed
}

# Remove the decap cells that overlap the given cells
# With widen set, each cell counts one width wider to either side. Decap
# stands in rows, and a cell counts in every row that its box reaches.
proc remove_overlapped_decap {cells widen} {
  set origin [[[current_block] getCoreArea] yMin]
  set row_dbu [ord::microns_to_dbu $::row_height]
  set rows [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set margin [expr {$widen ? [$box dx] : 0}]
    set first [expr {([$box yMin] - $origin) / $row_dbu}]
    set last [expr {([$box yMax] - $origin - 1) / $row_dbu}]
    for {set row $first} {$row <= $last} {incr row} {
      dict lappend rows $row [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    }
  }
  set removed 0
  foreach inst [[current_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER" || ![string match DECAP* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set row [expr {([$box yMin] - $origin) / $row_dbu}]
    set hit 0
    if {[dict exists $rows $row]} {
      foreach span [dict get $rows $row] {
        lassign $span x0 x1
        if {$x0 < [$box xMax] && $x1 > [$box xMin]} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# Count the router's markers on the design as it stands
proc router_markers {report} {
  drt::check_drc -output_file $report
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts "router DRC markers: $count"
  return $count
}

# Read the database that a check names in FLOW_CHECK_DB, or the given one
proc read_checked_db {path} {
  if {[info exists ::env(FLOW_CHECK_DB)]} {
    set path $::env(FLOW_CHECK_DB)
  }
  read_db [require_file $path]
  return $path
}

# Write the worst setup and hold slack of every timed endpoint, in ps
proc write_endpoint_slacks {path} {
  set handle [open $path w]
  puts $handle "# endpoint\tsetup slack ps\thold slack ps"
  foreach pin [sta::endpoints] {
    puts $handle "[get_full_name $pin]\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
  }
  close $handle
  puts "endpoint slacks: $path"
}

# Repair hold with the delay cells freed for the call
# The tool's hook may add options of its own.
proc repair_hold {margin args} {
  global hold_delay_cells hold_buffer_percent
  set options $args
  if {[info procs hold_repair_options] ne ""} {
    lappend options {*}[hold_repair_options]
  }
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $hold_buffer_percent {*}$options
  set_dont_use $hold_delay_cells
}

# Start a stage's list of the cells that its noise cure steps add
proc start_cure_list {stage} {
  global results
  file mkdir $results/$stage
  set ::cure_list $results/$stage/noise_cures.tsv
  set handle [open $::cure_list w]
  puts $handle "# Cells added by the noise cure steps of the $stage stage, written by flow/setup.tcl"
  puts $handle "step\tinstance\tmaster"
  close $handle
}

# Nets of the clock networks, from the clock ports through buffers, inverters and clock gates
proc clock_network_nets {} {
  set block [current_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set found [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output ""
      if {[$inst findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
      }
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return [dict values $found]
}

# Repair slew, load and fanout, then cure noise in a step of its own
# The tool's cures of nets that switching neighbours may throw add buffers
# under the names of design repair. Repair runs first with the cures held
# off, where the hooks can, and the cells that the cure step then adds are
# listed for the census and the power split, with a count of the cells that
# it resized or removed. Clock nets are held during the cure step, because
# the tree is balanced without its buffers.
proc repair_limits {step} {
  if {[info procs without_noise_cures] eq ""} {
    repair_design
    return
  }
  without_noise_cures repair_design
  set block [current_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set held {}
  foreach net [clock_network_nets] {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design
  foreach net $held {
    $net setDoNotTouch 0
  }
  set handle [open $::cure_list a]
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      puts $handle "$step\t$name\t[[$inst getMaster] getName]"
      incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
  puts $handle "# $step: $added cells added, $resized resized, $removed removed"
  close $handle
  puts "noise cures, $step: $added cells added, $resized resized, $removed removed, [llength $held] clock nets held"
}

# Follow a clock pin back through buffers and inverters to its port
# With gate set, the walk ends at the nearest clock gate and gives its name.
proc clock_source {iterm {gate 0}} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next ne "NULL" && $gate} {
      return [$inst getName]
    }
    if {$next eq "NULL"} {
      set inputs [lmap candidate [$inst getITerms] {
        expr {[$candidate isInputSignal] ? $candidate : [continue]}
      }]
      if {[llength $inputs] != 1} {
        break
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  error "no clock [expr {$gate ? "gate or port" : "port"}] found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Count and area of cells by kind, as sign-off counts them: cells, taps,
# macros and other (fill and decap)
proc cell_census {} {
  set counts [dict create cells 0 taps 0 macros 0 other 0]
  set areas [dict create cells 0.0 taps 0.0 macros 0.0 other 0.0]
  foreach inst [[current_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set type [$master getType]
    if {[$master isBlock]} {
      set kind macros
    } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set kind taps
    } elseif {$type in {CORE_SPACER} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      set kind other
    } else {
      set kind cells
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  return [list $counts $areas]
}

proc current_block {} {
  return [ord::get_db_block]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Take the tool's own hooks, where the make include names them
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source [require_file $::env(FLOW_HOOKS)]
}
