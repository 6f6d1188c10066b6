# Picture of the patch region of the changed top: the wiring of the nets that
# the patch changes over the placed cells, framed by their pins. The session
# drops every other net's wiring from its own copy of the database; it writes
# no database.

source [file join [file dirname [info script]] .. .. flow setup.tcl]

read_views
read_def [require_file $results/final/$design.def]

# The nets of the patch, as the apply script listed them
set handle [open [require_file $::env(PATCH_NETS)]]
set names {}
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend names $line
  }
}
close $handle
if {[llength $names] == 0} {
  error "no patch nets in $::env(PATCH_NETS)"
}

# Frame: every pin of the patch's nets, with a margin for the wires between them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patch [dict create]
set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patch net $name is not in the changed top"
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  dict set patch $name 1
}
set dropped 0
foreach net [$block getNets] {
  if {![dict exists $patch [$net getName]] && ![$net isSpecial]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
}
puts "wiring of $dropped other nets left out of the picture"
set margin [expr {3.0 * $dbu}]
set area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
  [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]]
puts [format "patch region: %.2f %.2f %.2f %.2f um, %d nets" {*}$area [llength $names]]

set image $::env(PATCH_PICTURE)
save_image -area $area -width 1600 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {{Instances/Physical/Fill cell} false} $image
puts "picture: $image"
