# Extraction of a saved stage

source [file join [file dirname [info script]] setup.tcl]

set def $::env(FLOW_EXTRACT_DEF)
set spef $::env(FLOW_EXTRACT_SPEF)
file delete -force $spef

read_views
read_def [require_file $def]

# Give each via layer its resistance
# The rules file has none, so vias would count as no resistance at all.
set tech [ord::get_db_tech]
foreach {layer ohms} $via_resistances {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract one model of the rules, which every corner takes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [require_file $platform/rcx_patterns.rules]
write_spef $spef
puts "parasitics: $spef"
