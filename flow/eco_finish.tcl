set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set final $::env(BUILD_DIR)/final
file mkdir $final

# final views
# No cell moved, so the fill of the base layout stands as it is.
check_placement
write_db $::env(OUTPUT_DB)
write_def $final/$level.def
write_verilog $final/$level.v

# extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$level.spef
read_spef $final/$level.spef
read_constraints
read_spef $final/$level.spef

source [file join [file dirname [info script]] reports.tcl]
stage_reports eco_final
report_wire_length -detailed_route -summary
