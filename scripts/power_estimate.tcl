# Workload power of a layout database at TT, from the pin activity of a
# sign-off power run. Used to judge trial layouts before sign-off.
#   LEVEL, BUILD_DIR, INPUT_DB: as for a flow stage
#   ACTIVITY: activity/activity.tcl of a sign-off folder of the same level
#   SPEF: parasitics of a routed database; without it, placement estimates
set ::env(CORNERS) typical
source [file join [file dirname [info script]] .. flow open.tcl]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# pin activity
# The sign-off file ends in a loop over a command that the layout tool's
# timer does not have, so its entries are read here and set with
# set_power_activity. It sets one array entry a line, keyed by the pin's name
# with '.' for the hierarchy, in transitions a second and duty. Pins that it
# does not name, such as new tree buffers, keep the propagated activity.
set activity {}
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [string map {\\ {}} $name] [list $density $duty]
  }
}
close $file
if {[dict size $activity] == 0} {
  error "power estimate: no activity read from $::env(ACTIVITY)"
}
set unit [sta::time_ui_sta 1.0]
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * $unit}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * $unit}] -duty $duty
  }
}
puts "power estimate: $annotated pins annotated"
report_power
