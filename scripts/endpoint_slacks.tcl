# Endpoint slacks of a final layout

source [file join [file dirname [info script]] .. flow setup.tcl]

# Time one mode at the slow and fast corners on the final extraction
set corners {slow fast}
set ::SIGNOFF_MODE $::env(FLOW_MODE)
load_stage final
read_spef [require_file $results/final/$design.spef]
file mkdir $results/correlation
write_endpoint_slacks $results/correlation/endpoints_$::SIGNOFF_MODE.txt
