# Placed cells by unit

source [file join [file dirname [info script]] .. flow setup.tcl]

set checked_db [read_checked_db $results/final/$design.odb]
puts "reading placed cells of $checked_db"
set block [current_block]

# Units by instance name prefix, tried in order
# The last unit of each level also takes the level's own logic, which has
# no unit prefix.
set units(fbc_engine) {
  "Quantizer"                                 {u_coder.u_quantizer.}
  "Wavelet and colour transform"              {u_level1. u_level2.}
  "Packer and output FIFO"                    {u_coder.u_out_fifo. u_coder.u_packer.}
  "Buffers and coefficient writer"            {u_coef_write. u_input_buffer. g_input_memory g_coef_bank g_ll1_memory}
  "Rate controller, coder and engine control" {u_}
}
set units(fbc_top) {
  "AXI write master"                          {u_master.}
  "Staging writer and memory control"         {u_writer.}
  "Dispatcher and broadcast"                  {u_dispatcher.}
  "Registers, crossings and top control"      {u_}
}
if {![info exists units($design)]} {
  error "no units listed for $design"
}
set level_unit [lindex $units($design) end-1]

# Names that layout gives the buffers it adds
set layout_patterns {
  clkbuf_* clkload* clock_memory_* input[0-9]* output[0-9]* rebuffer[0-9]* load_slew[0-9]*
  max_length[0-9]* wire[0-9]* split[0-9]*
}

proc has_prefix {name prefixes} {
  foreach prefix $prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      return 1
    }
  }
  return 0
}

# Sort a placed cell into its row
proc cell_row {name} {
  global units design level_unit layout_patterns
  if {[string match hold* $name]} {
    return "Hold cells"
  }
  foreach {unit prefixes} $units($design) {
    if {[has_prefix $name $prefixes]} {
      return $unit
    }
  }

  # Level logic: numbered cells, their tie cells and named registers
  # Logic cones that timing repair rebuilt are named remap and have lost
  # their unit's prefix, so they count here too.
  if {[regexp {^_[0-9]+_(_[0-9]+)?$} $name] || [string first "\$" $name] >= 0
      || [string match {remap[0-9]*} $name]} {
    return $level_unit
  }
  foreach pattern $layout_patterns {
    if {[string match $pattern $name]} {
      return "Clock tree, port and repair buffers"
    }
  }
  return ""
}

# Count placed cells, leaving out macros, taps, fill and decap as the census does
set rows [dict create]
foreach {unit prefixes} $units($design) {
  dict set rows $unit 0
}
dict set rows "Clock tree, port and repair buffers" 0
dict set rows "Hold cells" 0
set remapped 0
set unsorted {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}
      || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set row [cell_row $name]
  if {$row eq ""} {
    lappend unsorted $name
    continue
  }
  dict incr rows $row
  if {[string match {remap[0-9]*} $name]} {
    incr remapped
  }
}
if {[llength $unsorted] > 0} {
  error "[llength $unsorted] cells fit no row, such as [lrange $unsorted 0 9]"
}

# Check the sum against the census
set total [tcl::mathop::+ {*}[dict values $rows]]
set census_cells [dict get [lindex [cell_census] 0] cells]
if {$total != $census_cells} {
  error "rows sum to $total cells, the census counts $census_cells"
}

puts [format "%-44s %8s" row cells]
dict for {row count} $rows {
  puts [format "%-44s %8d" $row $count]
}
puts [format "%-44s %8d" "placed cells" $total]
puts "rebuilt logic cells in $level_unit: $remapped"
