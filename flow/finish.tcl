set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set final $::env(BUILD_DIR)/final
file mkdir $final

# fill
filler_placement $fill_cells
global_connect
check_placement

# final views
# They are written before the extraction, which drops the router's patches.
write_db $::env(OUTPUT_DB)
write_def $final/$level.def
write_verilog $final/$level.v

# extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$level.spef
read_spef $final/$level.spef

# The port budgets count from the register nearest the mean clock arrival,
# which is chosen again on extracted wires. The loads that the constraints
# set are timed right only once the parasitics are read after them.
read_constraints
read_spef $final/$level.spef

source [file join [file dirname [info script]] reports.tcl]
stage_reports 12_final
report_wire_length -detailed_route -summary
