source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_design_area

source [file join [file dirname [info script]] check_stage.tcl]
write_db $::env(OUTPUT_DB)
