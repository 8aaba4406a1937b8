# Worst setup slack by path class on a placed database (slow corner, func)

source [file join [file dirname [info script]] .. flow open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# classes
# Each class names the end and start of its paths by patterns on the
# instance or port names, and the first class that matches a path takes it.
# A path that no class takes is counted as unclassed and fails the report.
source $::env(CLASSES)

set reach [expr {[info exists ::env(REACH_PS)] ? $::env(REACH_PS) : 1000}]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $reach]

proc object_name {pin} {
  if {[catch {get_full_name $pin} name]} {
    set name [get_name $pin]
  }
  return $name
}

set results {}
foreach class $path_classes {
  dict set results [lindex $class 0] {worst {} failing 0 ends 0 path {}}
}
dict set results unclassed {worst {} failing 0 ends 0 path {}}

foreach path $paths {
  set slack [expr {[get_property $path slack]}]
  set end [object_name [get_property $path endpoint]]
  set start [object_name [get_property $path startpoint]]
  set taken unclassed
  foreach class $path_classes {
    lassign $class name end_pattern start_pattern
    if {[regexp -- $end_pattern $end] && [regexp -- $start_pattern $start]} {
      set taken $name
      break
    }
  }
  set entry [dict get $results $taken]
  dict incr entry ends
  if {$slack < 0} {
    dict incr entry failing
  }
  if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
    dict set entry worst $slack
    dict set entry path "$start -> $end"
  }
  dict set results $taken $entry
}

# report
puts [format "path classes within %s ps of failing: %d ends" $reach [llength $paths]]
puts [format "%-24s %10s %8s %8s  %s" class worst_ps failing ends "worst path"]
dict for {name entry} $results {
  set worst [dict get $entry worst]
  set shown [expr {$worst eq "" ? "-" : [format "%.1f" $worst]}]
  puts [format "%-24s %10s %8d %8d  %s" $name $shown [dict get $entry failing] [dict get $entry ends] \
    [dict get $entry path]]
}
report_worst_slack -max
report_tns
if {[dict get $results unclassed ends] > 0} {
  puts "path classes: [dict get $results unclassed ends] paths in no class"
  exit 1
}
