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

# Read constraints and wire values
proc read_constraints {} {
  global platform dont_use_cells clock_wire_layer
  read_sdc [require_file $::env(FLOW_SDC)]
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells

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

# Follow a clock pin back through clock gates, buffers and inverters to its port
proc clock_port {iterm} {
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
  error "no clock port found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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
