# The constraints are read once the tree stands, so the port budgets count
# from the mean clock arrival at the registers.
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The port budgets count from the register nearest the mean clock arrival,
# which is chosen again now that the clock wires have their parasitics.
read_constraints

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $repair_hold_margin
detailed_placement
estimate_parasitics -placement

check_placement
source [file join [file dirname [info script]] reports.tcl]
stage_reports 8_repair

write_db $::env(OUTPUT_DB)
