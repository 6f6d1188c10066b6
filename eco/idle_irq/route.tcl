# Route the patch's nets alone

# The router moves neighbours and clock trunks of a routed design whatever
# their wire type, so this session reads the patched DEF, turns every other
# net into a special net whose shapes are special wires, and routes only the
# patch's nets. Their wiring is then spliced into the patched DEF.
source [file join [file dirname [info script]] .. .. flow setup.tcl]
set eco_out $::env(ECO_OUT)
set start_time [clock milliseconds]
file mkdir $eco_out

read_views
read_def [require_file $::env(ECO_PATCHED_DEF)]
set block [current_block]

# Read the patch's nets
set patch_nets [dict create]
set handle [open [require_file $::env(ECO_PATCH_NETS)]]
foreach line [split [read $handle] \n] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    set net [$block findNet $line]
    if {$net eq "NULL"} {
      error "route: no patch net $line"
    }
    dict set patch_nets [$net getName] $net
  }
}
close $handle

# Widen a wire by its non-default rule's extra spacing
# Special wires lose the clock trunks' rule of double spacing, so each such
# box is widened by the rule's spacing over the layer's own. Only the routed
# patch nets leave this session, so the widened boxes go nowhere else.
proc rule_margin {rule layer} {
  if {$rule eq "NULL"} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

# Hold every other net as special wiring
# Each wire shape becomes a box of a special wire, and each via keeps its
# place, so the router takes them as fixed shapes of their own nets.
set held 0
set shapes 0
set widened 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $patch_nets [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        if {[$shape getTechVia] ne "NULL"} {
          set via [$shape getTechVia]
        } else {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$origin xMin]}] \
          [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        set margin [rule_margin [$net getNonDefaultRule] [$shape getTechLayer]]
        odb::dbSBox_create $special_wire [$shape getTechLayer] [expr {[$shape xMin] - $margin}] \
          [expr {[$shape yMin] - $margin}] [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] NONE
        if {$margin > 0} {
          incr widened
        }
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "route: $held nets held with $shapes shapes ($widened widened for their rule), [dict size $patch_nets] nets to route"

# Route on the lowest layers that reach
set eco_signal_layers $::env(ECO_SIGNAL_LAYERS)
set_routing_layers -signal $eco_signal_layers
lassign [split $eco_signal_layers -] bottom_layer top_layer
without_noise_cures {
  global_route -guide_file $eco_out/route.guide -congestion_report_file $eco_out/congestion.rpt
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $eco_out/route_drc.rpt
}

# Stop on an open or a marker of a patch net
# The widened boxes break corner rules among the held nets, which exist only
# in this session, so only markers that name a patch net count here. The
# final stage checks the spliced layout whole.
drt::check_drc -output_file $eco_out/drc.rpt
set handle [open $eco_out/drc.rpt]
set markers 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $patch_nets $name]} {
        incr markers
        puts "route: marker on $name: $line"
        break
      }
    }
  }
}
close $handle
if {$markers > 0} {
  error "route: $markers router markers on the patch's nets"
}
foreach net [dict values $patch_nets] {
  if {[$net getWire] eq "NULL"} {
    error "route: [$net getName] has no wiring"
  }
}

write_def $eco_out/patch_routed.def
set handle [open $eco_out/run_time.txt w]
puts $handle [format "route seconds %.1f" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
close $handle
