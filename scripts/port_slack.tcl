# Worst setup and hold slack at every port of stsr_top, flat through both levels, one mode and corner a session

set top stsr_top
set block stsr_tile
set mode $::env(MODE)
set corner $::env(CORNER)
set slack_file $::env(SLACKS)
set constraints_file $::env(CONSTRAINTS)
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(PLATFORM_DIR)

proc refuse {text} {
  puts "sdc trial: cannot run: $text"
  exit 2
}

# inputs
source $root/scripts/read_levels.tcl
require_files {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF SDC}
set sdc_file $::env(SDC)
set tag [corner_tag $corner]

# design
read_kit_libraries $platform $tag
read_flat_levels $top $block

# constraints
# The project's SDC takes its budgets from the built tree with this flag
# set. A plain SDC does not read it, and must propagate the clocks itself.
set clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  refuse "$sdc_file does not read: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    refuse "$sdc_file leaves [get_name $clock] ideal"
  }
}

# slack at each port
# A port held by case analysis has no path, and is written as constant. A
# port that drives or is driven by nothing is written as unconnected,
# because OpenSTA gives its vertex a slack from the port delay alone when
# the delay has no reference pin.
proc connected {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [expr {[get_property $pin direction] eq "input" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
  set found [$edges has_next]
  $edges finish
  return $found
}

proc figure {slack} {
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  return [format %.3f $slack]
}

set ports [lsort -dictionary -index 0 [lmap port [get_ports *] {list [get_name $port] $port}]]
set timed {max 0 min 0}
set stream [open $slack_file.new w]
puts $stream "# worst slack at each port of $top, $mode, $corner, [file tail $sdc_file] (ps): port, setup, hold"
foreach pair $ports {
  lassign $pair name port
  set pin [sta::get_port_pin $port]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    puts $stream "$name constant constant"
    continue
  }
  if {![connected $pin]} {
    puts $stream "$name unconnected unconnected"
    continue
  }
  set row [list $name]
  foreach side {max min} {
    set slack [figure [get_property $port slack_$side]]
    if {$slack ne "none"} {
      dict incr timed $side
    }
    lappend row $slack
  }
  puts $stream [join $row " "]
}
close $stream
file rename -force $slack_file.new $slack_file

write_sdc -no_timestamp $constraints_file.new
file rename -force $constraints_file.new $constraints_file
puts "sdc trial $mode $tag: [llength $ports] ports, [dict get $timed max] with setup paths and [dict get $timed min] with hold paths, from [file tail $sdc_file]"
