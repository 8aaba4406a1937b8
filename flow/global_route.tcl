set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_wire_rc -clock -layer $clock_wire_layer

# routes
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
file delete $reports/9_congestion.rpt
global_route -congestion_report_file $reports/9_congestion.rpt -verbose
estimate_parasitics -global_routing

# The port budgets count from the register nearest the mean clock arrival,
# which is chosen again now that the clock wires have their parasitics.
read_constraints

# repair on the routes
# The routes lengthen some nets over the placement estimate, so setup and
# hold are repaired once more and the touched nets are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion.rpt
estimate_parasitics -global_routing

# overflow
# Each entry of the congestion report is a gcell edge over its adjusted
# capacity. The router writes no report when there is none.
set overflow 0
if {[file exists $reports/9_congestion.rpt]} {
  set report [open $reports/9_congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "global route overflow: $overflow gcell edges"

check_placement
source [file join [file dirname [info script]] reports.tcl]
stage_reports 9_global_route
report_wire_length -global_route -summary

write_db $::env(OUTPUT_DB)
