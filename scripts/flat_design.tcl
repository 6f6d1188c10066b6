# Flat session of the top and its engines

# Report a failed check and stop
# Each script sets flat_label before it sources this file.
proc fail {message} {
  puts "$::flat_label: FAIL: $message"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# Read the cells of a corner, then the memories
# The first file read sets the units, so a cell library must come before the memories' views.
proc read_flat_libraries {corner views_dir} {
  set nldm [file join [setting FLOW_HOME] platforms asap7 lib NLDM]
  set started [clock seconds]
  foreach vt {LVT SLVT} {
    foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
      if {$group ne "SEQ"} {
        append name .gz
      }
      read_liberty [require_file [file join $nldm $name]]
    }
  }
  foreach memory {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty [require_file [file join $views_dir $memory.lib]]
  }
  puts "$::flat_label: liberty read ([expr {[clock seconds] - $started}] s)"
}

# Read and link both netlists, with every engine copy where it is expected
proc link_flat_design {top_netlist engine_netlist engines} {
  read_verilog [require_file $engine_netlist]
  read_verilog [require_file $top_netlist]
  if {![link_design fbc_top]} {
    fail "fbc_top does not link"
  }
  foreach engine $engines {
    set cell [get_cells -quiet $engine]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "fbc_engine"} {
      fail "$engine is not an instance of fbc_engine"
    }
  }
  set placed [lmap cell [get_cells -quiet -filter "ref_name == fbc_engine" *] {get_full_name $cell}]
  if {[lsort $placed] ne [lsort $engines]} {
    fail "the top holds the engines [lsort $placed], not [lsort $engines]"
  }
  puts "$::flat_label: linked fbc_top with [llength [get_cells -hierarchical *]] instances"
}

# Name the design of a parasitics file
# A file of the wrong design would only raise a warning for each net it cannot find.
proc spef_design {path} {
  set file [open $path]
  set design ""
  for {set line 0} {$line < 50 && [gets $file text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> design]} {
      break
    }
  }
  close $file
  return $design
}

# Read the parasitics of the top and of every engine copy
proc read_flat_parasitics {top_spef engine_spef engines} {
  require_file $top_spef
  if {[spef_design $top_spef] ne "fbc_top"} {
    fail "$top_spef holds [spef_design $top_spef], not fbc_top"
  }
  read_spef $top_spef
  puts "$::flat_label: read $top_spef"
  require_file $engine_spef
  if {[spef_design $engine_spef] ne "fbc_engine"} {
    fail "$engine_spef holds [spef_design $engine_spef], not fbc_engine"
  }
  foreach engine $engines {
    read_spef -path $engine $engine_spef
    puts "$::flat_label: read $engine_spef for $engine"
  }
}

# Tell whether the net of a driver has a load
proc has_load {name report} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    fail "cannot find the driver $name of $report"
  }
  if {[llength $net] == 0 || $net eq "NULL"} {
    return 0
  }
  set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  return [expr {$others > 1}]
}

# Check that every loaded net driver got its parasitics
# Drivers of nets without a load (unread inputs, unread memory outputs, open outputs) are
# extracted as nothing and are listed by the report, so only loaded ones count.
proc check_annotation {report} {
  report_parasitic_annotation -report_unannotated > $report
  set annotation_file [open $report]
  set annotation [split [read $annotation_file] \n]
  close $annotation_file
  set section ""
  set counts {}
  set missing {}
  foreach text $annotation {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $text -> count section]} {
      dict set counts $section $count
    } elseif {[string trim $text] ne ""} {
      if {$section eq ""} {
        fail "unparsed line in $report: $text"
      }
      if {[has_load [string trim $text] $report]} {
        lappend missing "$section [string trim $text]"
      }
    }
  }
  if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
    fail "$report lacks a driver count"
  }
  puts "$::flat_label: [dict get $counts unannotated] drivers without and [dict get $counts {partially unannotated}] with partial parasitics, [llength $missing] of them loaded"
  if {[llength $missing] > 0} {
    fail "loaded drivers without full parasitics: [lrange $missing 0 9]"
  }
}

# Read the top's constraints with the port budgets of the top's own sign-off
# The budgets count from the register nearest the mean clock arrival. The top's sign-off sees the
# engines as macros, so its mean is that of the top's registers, while in a flat session the
# engines' registers would join it and move the reference up to 40 ps. The clocks are made once
# to find the top's reference pins, then taken off again, and the constraints are read from a
# copy that names those pins.
proc read_flat_constraints {sdc out_dir} {
  set handle [open [require_file $sdc]]
  set text [read $handle]
  close $handle
  if {![regexp -line {^source (\S+sdc\.tcl)$} $text -> helper]} {
    fail "$sdc sources no port budget helper"
  }
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name hclk -period 2500 [get_ports hclk]
  set_propagated_clock [all_clocks]
  source $helper
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach {clock variable} {clk main hclk fabric} {
    if {![dict exists $latencies $clock]} {
      fail "no register latency on $clock"
    }
    set pins {}
    dict for {pin corners} [dict get $latencies $clock] {
      set name [get_full_name $pin]
      if {![string match u_engine* $name]} {
        dict set pins $name [tcl::mathop::+ {*}[dict values $corners]]
      }
    }
    if {[dict size $pins] == 0} {
      fail "no register of the top on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    set ranked [lmap {name time} $pins {list [expr {abs($time - $mean)}] $name}]
    set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    set line "set $variable \[at_mean_arrival $clock\]"
    if {[llength [lsearch -all -exact [split $text \n] $line]] != 1} {
      fail "$sdc does not hold '$line' once"
    }
    set text [string map [list $line "set $variable \[list -clock $clock -reference_pin \[get_pins {$reference}\]\]"] $text]
    puts "$::flat_label: port budgets on $clock count from $reference, the top's register nearest its mean of [dict size $pins]"
  }
  delete_clock [all_clocks]
  set copy [file join $out_dir [file tail $sdc]]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  read_sdc $copy
}
