# Clocks and timed paths of one mode in OpenSTA, on the netlist of a layout stage

set level $::env(LEVEL)
set mode $::env(MODE)
set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
set platform $::env(PLATFORM_DIR)
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
} else {
  source $flow_dir/$level.cfg.tcl
}

proc refuse {text} {
  puts "mode check $::mode: cannot run: $text"
  exit 2
}

foreach name {NETLIST SDC} {
  if {![file exists $::env($name)]} {
    refuse "$name $::env($name) does not exist"
  }
}

# views of the slow corner
source $flow_dir/kit_liberty.tcl
foreach vt $layout_vts {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    if {[catch {kit_liberty $platform $group $vt SS $date} libraries]} {
      refuse $libraries
    }
    foreach library $libraries {
      read_liberty $library
    }
  }
}
foreach macro_lib [dict get $macro_libs slow] {
  read_liberty $macro_lib
}

read_verilog $::env(NETLIST)
if {![link_design $level]} {
  refuse "the netlist does not link"
}
read_sdc $::env(SDC)

source $flow_dir/timing_gaps.tcl
set gaps [timing_gaps]

# Before the stitching the scan inputs of the flops are still open, and such
# a pin is no gap in the constraints.
proc driven {pin} {
  set found 0
  foreach vertex [$pin vertices] {
    set iterator [$vertex in_edge_iterator]
    while {[$iterator has_next]} {
      if {[[$iterator next] role] eq "wire"} {
        set found 1
      }
    }
    $iterator finish
  }
  return $found
}

set unconstrained {}
foreach name [dict get $gaps unconstrained] {
  if {[regexp {/SI$} $name] && ![driven [get_pins $name]]} {
    continue
  }
  lappend unconstrained $name
}
set unclocked [dict get $gaps unclocked]

foreach {kind names} [list "unclocked register" $unclocked "unconstrained endpoint" $unconstrained] {
  foreach name [lrange $names 0 9] {
    puts "mode check $mode: $kind $name"
  }
}
puts [format "mode check %s: %d of %d registers unclocked, %d of %d endpoints unconstrained" $mode \
  [llength $unclocked] [dict get $gaps registers] [llength $unconstrained] [dict get $gaps endpoints]]
if {[llength $unclocked] || [llength $unconstrained]} {
  exit 1
}
