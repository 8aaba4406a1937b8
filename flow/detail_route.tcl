set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
lassign [split $signal_layers -] bottom_layer top_layer

# route
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/10_route_drc.rpt -verbose 1
puts "router violations: [detailed_route_num_drvs]"

report_wire_length -detailed_route -summary
write_db $::env(OUTPUT_DB)
