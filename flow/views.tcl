# The drivers in the constraints would be counted into every arc of the model.
set timing_model 1
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set views $::env(BUILD_DIR)/views
file mkdir $views
set corner [lindex $corners 0]
set tag [string tolower [dict get $corner_tags $corner]]
read_spef $::env(BUILD_DIR)/final/$level.spef

# header line
# The tile's views are committed and compared with each new build, so the
# writer's own first comment, which carries its version, is replaced by a
# fixed line.
set target [dict get {stsr_tile tile-views stsr_top top-views} $level]
set header "Generated from the routed $level by flow/views.tcl (make $target)"
proc put_header {path comment} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub {^(#|/\*)[^\n]*\n} $text {} text
  set file [open $path w]
  puts $file $comment
  puts -nonewline $file $text
  close $file
}

write_timing_model -corner $corner -library_name ${level}_$tag -cell_name $level $views/${level}_$tag.lib
put_header $views/${level}_$tag.lib "/* $header */"

# minimum period
# The model's minimum period covers the paths of this level only, with a
# hardened block as its timing view, so a block's own period check (the
# tile's, 5 ps longer at SS) is left out. The longest period check on a pin
# of each clock is written in where it is longer.
with_output_to_variable report {report_check_types -min_period -verbose -max_count 100000 -digits 5}
set periods {}
foreach {match pin_name limit} [regexp -all -inline {Pin: (\S+)\s+[-\d.]+\s+period\s+-?([\d.]+)\s+min period} $report] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  foreach clock [get_property $pin clocks] {
    foreach source [get_property $clock sources] {
      set name [get_name $source]
      if {![dict exists $periods $name] || $limit > [dict get $periods $name]} {
        dict set periods $name $limit
      }
    }
  }
}
source [file join [file dirname [info script]] model_periods.tcl]
raise_model_periods $views/${level}_$tag.lib $periods
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  put_header $views/$level.lef "# $header"
}
