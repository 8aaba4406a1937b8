# The drivers in the constraints would be counted into every arc of the model.
set timing_model 1
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set views $::env(BUILD_DIR)/views
file mkdir $views
set corner [lindex $corners 0]
set tag [string tolower [dict get $corner_tags $corner]]
read_spef $::env(BUILD_DIR)/final/$level.spef
write_timing_model -corner $corner -library_name ${level}_$tag -cell_name $level $views/${level}_$tag.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
