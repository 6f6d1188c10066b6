# Layout figures of a routed level

set flat_label "layout figures"
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set level [setting FIG_LEVEL]
if {$level ni {fbc_engine fbc_top}} {
  fail "unknown level $level"
}
set engine_dir [setting FIG_ENGINE]
set top_dir [setting FIG_TOP]
set out_dir [setting FIG_OUT]
set engines [setting FIG_ENGINES]
set level_dir [expr {$level eq "fbc_engine" ? $engine_dir : $top_dir}]
set figures_path [file join $out_dir layout_$level.txt]
file mkdir $out_dir
file delete $figures_path

read_db [require_file [file join $level_dir $level.odb]]
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "[file join $level_dir $level.odb] holds [$block getName], not $level"
}
puts "layout figures: read [file join $level_dir $level.odb]"

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set lines {}
proc figure {name value unit} {
  global lines
  if {![string is double -strict $value]} {
    fail "$name has no value"
  }
  if {$unit in {cells macros}} {
    lappend lines [format "%-60s %12d %s" $name $value $unit]
  } else {
    lappend lines [format "%-60s %12.3f %s" $name $value $unit]
  }
}

# Sort the instances by kind and threshold voltage
# Kinds follow the stage report: taps take the end caps, fillers take spacers and decaps, and
# tie cells count as logic.
set census [dict create]
foreach kind {LVT SLVT taps fillers macros} {
  dict set census $kind count 0
  dict set census $kind area 0.0
}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind taps
  } elseif {$type eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name]} {
    set kind fillers
  } elseif {[string match *_ASAP7_75t_L $name]} {
    set kind LVT
  } elseif {[string match *_ASAP7_75t_SL $name]} {
    set kind SLVT
  } else {
    lappend unknown $name
    continue
  }
  dict with census $kind {
    incr count
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {[llength $unknown] > 0} {
  fail "cells of neither LVT nor SLVT: [lrange [lsort -unique $unknown] 0 9]"
}
if {[dict get $census LVT count] + [dict get $census SLVT count] == 0} {
  fail "$level holds no standard cells"
}

# Report the mix of one level or of the chip
proc mix {prefix census} {
  foreach kind {LVT SLVT} {
    figure "$prefix $kind cells" [dict get $census $kind count] cells
    figure "$prefix $kind cell area" [dict get $census $kind area] um2
  }
  set count [expr {[dict get $census LVT count] + [dict get $census SLVT count]}]
  set area [expr {[dict get $census LVT area] + [dict get $census SLVT area]}]
  figure "$prefix SLVT share of cells" [expr {100.0 * [dict get $census SLVT count] / $count}] %
  figure "$prefix SLVT share of cell area" [expr {100.0 * [dict get $census SLVT area] / $area}] %
  figure "$prefix taps and tap caps" [dict get $census taps count] cells
  figure "$prefix tap area" [dict get $census taps area] um2
  figure "$prefix fillers" [dict get $census fillers count] cells
  figure "$prefix filler area" [dict get $census fillers area] um2
  figure "$prefix macros" [dict get $census macros count] macros
  figure "$prefix macro area" [dict get $census macros area] um2
}
mix $level $census

# Utilization at the start and at the end
# The start takes the netlist's cell area that the floorplan kept with the design, with the taps
# and macros, the same sum that the floorplan check makes.
set core_box [box_um [$block getCoreArea]]
lassign $core_box cx0 cy0 cx1 cy1
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
set property [odb::dbDoubleProperty_find $block netlist_cell_area]
if {$property eq "NULL"} {
  fail "$level lacks the netlist cell area that the floorplan records"
}
set netlist_area [$property getValue]
set fixed_area [expr {[dict get $census taps area] + [dict get $census macros area]}]
set cell_area [expr {[dict get $census LVT area] + [dict get $census SLVT area]}]
figure "$level core area" $core_area um2
figure "$level netlist cell area" $netlist_area um2
figure "$level starting utilization" [expr {100.0 * ($netlist_area + $fixed_area) / $core_area}] %
figure "$level final utilization" [expr {100.0 * ($cell_area + $fixed_area) / $core_area}] %

# Take the engine's mix four times into the chip's
if {$level eq "fbc_top"} {
  set engine_path [require_file [file join $out_dir layout_fbc_engine.txt]]
  set handle [open $engine_path]
  set engine_text [read $handle]
  close $handle
  set engine_census [dict create]
  foreach {kind count_name area_name} {
    LVT {LVT cells} {LVT cell area}
    SLVT {SLVT cells} {SLVT cell area}
    taps {taps and tap caps} {tap area}
    fillers fillers {filler area}
    macros macros {macro area}
  } {
    foreach {key name} [list count $count_name area $area_name] {
      if {![regexp -line "^fbc_engine $name\\s+(\\S+) \\S+\$" $engine_text -> value]} {
        fail "no line 'fbc_engine $name' in $engine_path"
      }
      dict set engine_census $kind $key $value
    }
  }

  # Count the engines as placed, not as named
  set placed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fbc_engine"} {
      lappend placed [$inst getName]
    }
  }
  if {[lsort $placed] ne [lsort $engines]} {
    fail "engines in the layout are [lsort $placed], not [lsort $engines]"
  }
  set chip $census
  foreach kind {LVT SLVT taps fillers macros} {
    foreach key {count area} {
      dict set chip $kind $key [expr {[dict get $census $kind $key] + [llength $engines] * [dict get $engine_census $kind $key]}]
    }
  }
  # The engines themselves are blocks of the top, not macros of the chip
  dict set chip macros count [expr {[dict get $chip macros count] - [llength $engines]}]
  set engine_master [[ord::get_db] findMaster fbc_engine]
  dict set chip macros area [expr {[dict get $chip macros area] \
    - [llength $engines] * [um [$engine_master getWidth]] * [um [$engine_master getHeight]]}]
  mix chip $chip
}

# Channels around the engines and the staging memories
# Each side of an engine is measured to the nearest macro that faces it, or else to the die edge.
# Sides of a memory are measured to facing macros only.
if {$level eq "fbc_top"} {
  set die_box [box_um [$block getDieArea]]
  set boxes [dict create]
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set boxes [$inst getName] [box_um [$inst getBBox]]
      if {[[$inst getMaster] getName] ne "fbc_engine"} {
        lappend memories [$inst getName]
      }
    }
  }
  if {[llength $memories] == 0} {
    fail "no staging memory in $level"
  }

  # Gap from a side of a box to the nearest facing box, or to the die edge
  proc facing {name side} {
    global boxes die_box
    lassign [dict get $boxes $name] x0 y0 x1 y1
    set best ""
    switch $side {
      west {set gap [expr {$x0 - [lindex $die_box 0]}]}
      east {set gap [expr {[lindex $die_box 2] - $x1}]}
      south {set gap [expr {$y0 - [lindex $die_box 1]}]}
      north {set gap [expr {[lindex $die_box 3] - $y1}]}
    }
    dict for {other box} $boxes {
      if {$other eq $name} {
        continue
      }
      lassign $box ox0 oy0 ox1 oy1
      set beside [expr {$oy0 < $y1 - 1e-6 && $y0 < $oy1 - 1e-6}]
      set above [expr {$ox0 < $x1 - 1e-6 && $x0 < $ox1 - 1e-6}]
      switch $side {
        west {set distance [expr {$beside && $ox1 <= $x0 + 1e-6 ? $x0 - $ox1 : ""}]}
        east {set distance [expr {$beside && $ox0 >= $x1 - 1e-6 ? $ox0 - $x1 : ""}]}
        south {set distance [expr {$above && $oy1 <= $y0 + 1e-6 ? $y0 - $oy1 : ""}]}
        north {set distance [expr {$above && $oy0 >= $y1 - 1e-6 ? $oy0 - $y1 : ""}]}
      }
      if {$distance ne "" && $distance < $gap} {
        set gap $distance
        set best $other
      }
    }
    return [list $best $gap]
  }

  set seen [dict create]
  foreach name [concat $engines $memories] {
    foreach side {west east south north} {
      lassign [facing $name $side] other gap
      if {$other eq "" && $name in $memories} {
        continue
      }
      set pair [lsort [list $name $other]]
      if {$other ne "" && [dict exists $seen $pair]} {
        continue
      }
      dict set seen $pair 1
      figure "$level channel $name $side to [expr {$other eq "" ? "die edge" : $other}]" $gap um
    }
  }
}

# Hold the outline to its targets
# A target that is missed fails unless signoff/pending lists it under its key, as an open item with
# its best figure.
set pending_path [require_file [setting FIG_PENDING]]
set handle [open $pending_path]
set pending_keys [lmap line [split [read $handle] "\n"] {lindex $line 0}]
close $handle
set die_box [box_um [$block getDieArea]]
set die_area [expr {([lindex $die_box 2] - [lindex $die_box 0]) * ([lindex $die_box 3] - [lindex $die_box 1])}]
figure "$level die area" $die_area um2
set misses {}
if {$level eq "fbc_engine"} {
  set start [expr {100.0 * ($netlist_area + $fixed_area) / $core_area}]
  lassign [setting FIG_UTILIZATION_BAND] low high
  if {$start < $low || $start > $high} {
    lappend misses utilization [format "starting utilization %.2f %% outside %s to %s %%" $start $low $high]
  }
  set area_max [setting FIG_ENGINE_AREA_MAX]
  if {$netlist_area > $area_max} {
    lappend misses engine_area [format "netlist cell area %.1f um2 over %s um2" $netlist_area $area_max]
  }
} else {
  set die_max [setting FIG_TOP_DIE_MAX]
  if {$die_area > $die_max} {
    lappend misses top_die [format "die area %.1f um2 over %s um2" $die_area $die_max]
  }
}
set failed 0
foreach {key text} $misses {
  if {$key in $pending_keys} {
    lappend lines "$level target $key: OPEN: $text, listed in signoff/pending"
  } else {
    puts "layout figures: FAIL: $level $text, and signoff/pending does not list $key"
    set failed 1
  }
}

set handle [open $figures_path w]
foreach line $lines {
  puts $handle $line
  puts "layout figures: $line"
}
close $handle
puts "layout figures: wrote $figures_path"
exit $failed
