source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins leave the net here and join
# the register tree once it stands. Where a bank has a clock gate of its
# own, the gate's clock pin leaves the net in its place.
proc macro_clock_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $cts_detached_masters} {
    set term [$inst findITerm $cts_detached_pin]
    set gate [macro_clock_gate [$term getNet]]
    set source $term
    if {$gate ne ""} {
      set source [$gate findITerm CLK]
    }
    lappend detached $term $source [[lindex [[$source getNet] getBTerms] 0] getName]
    $source disconnect
  }
}

# tree
set cts_options {}
if {[llength $cts_max_slew]} {
  lappend cts_options -max_slew $cts_max_slew
}
if {[llength $cts_cluster_size]} {
  lappend cts_options -sink_clustering_size $cts_cluster_size
}
if {[llength $cts_cluster_diameter]} {
  lappend cts_options -sink_clustering_max_diameter $cts_cluster_diameter
}
if {!$cts_timing_driven && [info exists cts_untimed_options]} {
  lappend cts_options {*}$cts_untimed_options
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew {*}$cts_options

# The driver of a register's clock pin and the clock port behind it, if the
# driver is a tree buffer that the port reaches through buffers alone
proc ungated_leaf {term} {
  set net [$term getNet]
  set leaf ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list $leaf [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    if {$leaf eq ""} {
      set leaf $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The net that feeds a tree buffer, and the nets further up
proc tree_net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# A clock pin fed from a net further up the tree, through a buffer of its
# own a third of the way from that net's driver to the pin, so that most of
# the long wire loads neither the net nor the registers below it. Placed at
# the driver itself, such buffers gathered beside tree buffers at the rows'
# ends by the SRAMs and made the top's worst point of static drop there.
proc feed_from_above {term net name} {
  global cts_root_buffer
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] $name]
  lassign [[$term getInst] getLocation] x y
  if {$driver ne ""} {
    lassign [$driver getLocation] driver_x driver_y
    set x [expr {$driver_x + ($x - $driver_x) / 3}]
    set y [expr {$driver_y + ($y - $driver_y) / 3}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set fed [odb::dbNet_create $block ${name}_net]
  $fed setSigType CLOCK
  [$buffer findITerm Y] connect $fed
  $term disconnect
  $term connect $fed
  return $buffer
}

# Each SRAM gets a buffer of its own at its clock pin, fed from the net that
# feeds the nearest leaf buffer of the register tree, or from a net further
# up by cts_macro_levels_up, so that it is clocked with the registers around
# it or ahead of them.
set leaves {}
foreach inst [$block getInsts] {
  set term [$inst findITerm CLK]
  if {$term ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set found [ungated_leaf $term]
    if {$found ne ""} {
      lassign $found leaf port
      if {![dict exists $leaves $port] || $leaf ni [dict get $leaves $port]} {
        dict lappend leaves $port $leaf
      }
    }
  }
}
set units [$block getDefUnits]
foreach {term source port} $detached {
  set inst [$term getInst]
  lassign [$term getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [expr {[dict exists $leaves $port] ? [dict get $leaves $port] : {}}] {
    lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no register leaf for [$inst getName]"
  }
  set name [regsub -all {\W} [$inst getName] _]
  if {$cts_macro_levels_up > 0} {
    feed_from_above $source [tree_net_above [[$best findITerm A] getNet] $cts_macro_levels_up] ${name}_clock_source
  } else {
    $source connect [[$best findITerm A] getNet]
  }

  # The bank's own clock gate, or else a buffer, stands just outside the
  # SRAM beside its clock pin, in the place of a leaf buffer. The gate is
  # sized to drive the pin as that buffer does.
  set box [$inst getBBox]
  set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
  set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
  set location [list [expr {($edge + $side * 1000) / double($units)}] [expr {$y / double($units)}]]
  if {$source ne $term} {
    set gate [$source getInst]
    $gate swapMaster [[ord::get_db] findMaster $cts_macro_gate]
    $gate setLocation [expr {round([lindex $location 0] * $units)}] [expr {round([lindex $location 1] * $units)}]
    $gate setPlacementStatus PLACED
    puts [format "clock tree: %s gated by %s beside %s, %.1f um away" [$inst getName] [$gate getName] \
      [$best getName] [expr {$best_distance / double($units)}]]
    continue
  }
  insert_buffer -buffer_cell $cts_root_buffer -load_pins [get_pins [$inst getName]/$cts_detached_pin] \
    -location $location -buffer_name ${name}_clock -net_name ${name}_clock_net
  puts [format "clock tree: %s fed beside %s, %.1f um away" [$inst getName] [$best getName] \
    [expr {$best_distance / double($units)}]]
}

# port-fed clock gates
# A gate whose registers take their data from input ports sits on a leaf of
# the tree and drives a small tree of its own, so its registers are clocked
# a level or two after the others, and every port bit into them took hold
# buffers for that. Each gate in cts_leaf_gates is fed from the net as many
# levels further up as given, through a buffer of its own.
foreach {pattern levels} $cts_leaf_gates {
  set gates [lmap cell [get_cells $pattern] {sta::sta_to_db_inst $cell}]
  if {[llength $gates] == 0} {
    error "clock tree: no clock gate matches $pattern"
  }
  foreach gate $gates {
    set term [$gate findITerm CLK]
    set net [tree_net_above [$term getNet] $levels]
    feed_from_above $term $net [regsub -all {\W} [$gate getName] _]_clock_source
    puts "clock tree: [$gate getName] fed $levels levels further up, from [$net getName]"
  }
}

source [file join [file dirname [info script]] scan_restitch.tcl]

detailed_placement
check_placement
estimate_parasitics -placement

# reports
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
report_clock_skew > $reports/7_cts_skew.rpt
report_clock_skew -hold >> $reports/7_cts_skew.rpt
report_clock_latency > $reports/7_cts_latency.rpt
report_cts
report_clock_skew
report_design_area

write_db $::env(OUTPUT_DB)
