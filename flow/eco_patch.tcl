set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set units [$block getDefUnits]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set log [open $reports/eco_patch.rpt w]
proc note {text} {
  puts $text
  puts $::log $text
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc um {point} {
  format "(%.2f, %.2f)" {*}[lmap value $point {expr {$value / $::units}}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# nets read from the 1.1 layout
set signals {}
set anchors {}
foreach {signal name meaning} $eco_taps {
  set net [$block findNet $name]
  if {$net eq "NULL" || [driver $net] eq ""} {
    error "eco: net $name ($meaning) is missing or undriven"
  }
  dict set signals $signal $net
  dict set anchors $signal [centre [driver $net]]
}

set gates {}
foreach {name master pins} $eco_gates {
  dict set gates $name [list $master $pins]
}

# new nets
lassign $eco_register register_rtl register_name register_master register_d register_qn
foreach name [concat [dict keys $gates] $register_d $register_qn] {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
}
foreach name [concat [dict keys $gates] $register_qn] {
  dict set signals $name [odb::dbNet_create $block $name]
}
if {[$block findInst $register_name] ne "NULL"} {
  error "eco: register $register_name exists already"
}

# Everything from here on is followed by the incremental global route.
global_route -start_incremental
set touched {}

# pins of 1.1 cells that move
foreach {inst_name pin signal} $eco_moves {
  set term [[$block findInst $inst_name] findITerm $pin]
  lappend touched [$term getNet]
  $term disconnect
  $term connect [dict get $signals $signal]
  dict set anchors $signal [centre [$term getInst]]
  note "moved $inst_name/$pin to $signal"
}

# spares
# A spare is free while it is dont_touch, with every input on a tie net.
proc free_spare {master point} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || ![$inst isDoNotTouch]
        || [[$inst getMaster] getName] ne $master} {
      continue
    }
    set gap [distance [centre $inst] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master"
  }
  return $best
}

# The tie nets stay dont_touch for the spares left on them.
proc take_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      lappend ::touched $net
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $held
    }
  }
}

# A gate goes beside the 1.1 logic that it joins: the free spare of its kind
# nearest to the mean of the drivers of its tapped nets and the cells whose
# pins it takes over. A gate with neither goes beside the patch cells that
# it connects to, once they are placed, and the register likewise.
set connections {}
dict for {name gate} $gates {
  lassign $gate master pins
  dict set connections $name [concat [dict values $pins] [list $name]]
}
dict set connections $register_name [list $register_d $register_qn]
set fixed [dict keys $anchors]

proc anchor_points {name} {
  set points {}
  foreach signal [dict get $::connections $name] {
    if {$signal in $::fixed} {
      lappend points [dict get $::anchors $signal]
    }
  }
  if {[llength $points]} {
    return $points
  }
  set own [dict get $::connections $name]
  dict for {other signals} $::connections {
    if {$other eq $name || ![dict exists $::anchors $other]} {
      continue
    }
    foreach signal $signals {
      if {$signal in $own} {
        lappend points [dict get $::anchors $other]
        break
      }
    }
  }
  return $points
}

set pending [concat [dict keys $gates] [list $register_name]]
set chosen {}
while {[llength $pending]} {
  set best ""
  foreach name $pending {
    set count [llength [anchor_points $name]]
    if {$best eq "" || $count > $best_count} {
      set best $name
      set best_count $count
    }
  }
  if {$best_count == 0} {
    error "eco: gates $pending have no placed neighbour"
  }
  set points [anchor_points $best]
  set point [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
  set master [expr {$best eq $register_name ? $register_master : [lindex [dict get $gates $best] 0]}]
  set inst [free_spare $master $point]
  take_spare $inst
  dict set chosen $best $inst
  dict set anchors $best [centre $inst]
  if {$best eq $register_name} {
    dict set anchors $register_d [centre $inst]
    dict set anchors $register_qn [centre $inst]
  }
  note [format "spare %-12s %-22s for %-16s at %s, %.1f um from its neighbours" [$inst getName] $master $best \
    [um [centre $inst]] [expr {[distance [centre $inst] $point] / double($units)}]]
  set pending [lsearch -all -inline -not -exact $pending $best]
}

# wiring of the gates
dict for {name gate} $gates {
  lassign $gate master pins
  set inst [dict get $chosen $name]
  dict for {pin signal} $pins {
    [$inst findITerm $pin] connect [dict get $signals $signal]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [dict get $signals $name]
    }
  }
}

# register
# The spare keeps its name, since a metal-only change keeps every instance of
# the base. The map from the patched RTL's register to it goes to the chip.
set register [dict get $chosen $register_name]
set spare_name [$register getName]
[$register findITerm D] connect [dict get $signals frame_done_next]
[$register findITerm QN] connect [dict get $signals $register_qn]
note "register $register_name is spare $spare_name"

# clock
# The leaf of the clk tree nearest to the register, among the leaves that
# reach the port through buffers alone
proc ungated_leaf {term} {
  set net [$term getNet]
  set leaf ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list $leaf [$bterm getName]]
    }
    set source [driver $net]
    if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} {
      return ""
    }
    if {$leaf eq ""} {
      set leaf $source
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

set here [centre $register]
set leaf ""
foreach inst [$block getInsts] {
  set term [$inst findITerm CLK]
  if {$term eq "NULL" || $inst eq $register || ![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set found [ungated_leaf $term]
  if {$found ne "" && [lindex $found 1] eq "clk"} {
    set candidate [lindex $found 0]
    if {$leaf eq "" || [distance [centre $candidate] $here] < [distance [centre $leaf] $here]} {
      set leaf $candidate
    }
  }
}
if {$leaf eq ""} {
  error "eco: no ungated clk leaf"
}
set clock_term [$register findITerm CLK]
set clock_net [[$leaf findITerm Y] getNet]
$clock_term connect $clock_net
note "clock from leaf [$leaf getName] ([$clock_net getName]) at [um [centre $leaf]]"

# scan
# The register goes into a chain after the nearest scan flop on an ungated
# clk leaf whose output feeds the next flop's scan input straight.
proc next_flop {inst} {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

set before ""
foreach inst [$block getInsts] {
  if {$inst eq $register || [$inst isDoNotTouch] || ![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set found [ungated_leaf [$inst findITerm CLK]]
  if {$found eq "" || [lindex $found 1] ne "clk" || [next_flop $inst] eq ""} {
    continue
  }
  if {$before eq "" || [distance [centre $inst] $here] < [distance [centre $before] $here]} {
    set before $inst
  }
}
if {$before eq ""} {
  error "eco: no scan flop to follow"
}
set after_term [next_flop $before]
set link_net [[$before findITerm QN] getNet]
lappend touched $link_net
$after_term disconnect
$after_term connect [dict get $signals $register_qn]
[$register findITerm SI] connect $link_net
set enable_net [[$before findITerm SE] getNet]
[$register findITerm SE] connect $enable_net
note "scan after [$before getName], before [[$after_term getInst] getName]"

# The chain that now holds the register: the scan output port reached from
# it through scan inputs, buffers and inverters
proc chain_port {net} {
  set seen [dict create $net 1]
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        set out "NULL"
        if {$pin eq "SI"} {
          set out [[[$iterm getInst] findITerm QN] getNet]
        } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
          set out [[[$iterm getInst] findITerm Y] getNet]
        }
        if {$out ne "NULL" && ![dict exists $seen $out]} {
          dict set seen $out 1
          lappend next $out
        }
      }
    }
    set front $next
  }
  return ""
}
set scan_out [chain_port [dict get $signals $register_qn]]
if {![regexp {^scan_out\[(\d+)\]$} $scan_out -> chain]} {
  error "eco: the register's chain ends at '$scan_out'"
}
note "scan chain $chain"
set chains_in [open $::env(BASE_CHAINS)]
set chains_out [open $::env(BUILD_DIR)/scan_chains.rpt w]
foreach line [split [string trimright [read $chains_in] \n] \n] {
  lassign $line scan_in out clock length
  if {$out eq $scan_out} {
    set line "$scan_in $out $clock [expr {$length + 1}]"
    note "chain $chain: length $length to [expr {$length + 1}]"
  }
  puts $chains_out $line
}
close $chains_in
close $chains_out

# register map for the chip
set map [open $::env(BUILD_DIR)/register_map.tsv w]
puts $map "# ECO registers of release 1.2 and the spare flops that hold them, written by flow/eco_patch.tcl (make eco)"
puts $map [join {register synthesized_as instance cell clock_net scan_chain output} \t]
puts $map [join [list $register_rtl $register_name $spare_name $register_master [$clock_net getName] $chain "QN (inverted)"] \t]
close $map

# spares left, by cluster and kind
# The tie cells that hold the spares' inputs are not spares themselves.
set left {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster] || ![$inst isDoNotTouch]} {
    continue
  }
  set holds_inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_tie* [[$iterm getNet] getName]]} {
      set holds_inputs 1
    }
  }
  if {!$holds_inputs} {
    dict incr left "$cluster [[$inst getMaster] getName]"
  }
}
foreach key [lsort -dictionary [dict keys $left]] {
  note "spares left in cluster [lindex $key 0]: [dict get $left $key] [lindex $key 1]"
}

# routing
# Nets that lost a pin lose their wire and are routed anew; nets that only
# gained one keep theirs, and the router joins the new pin.
set touched [lsort -unique [lsearch -all -inline -not -exact $touched NULL]]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "nets routed anew: [lsort [lmap net $touched {$net getName}]]"

# The changed nets keep to the layers that the patch may change, and the
# detailed route keeps the layers of the base so that no other net moves.
set changed_nets [lsort -unique [concat $touched [dict values $signals]]]
if {[info commands keep_to_layers] eq ""} {
  error "eco: the layout session gives no way to keep nets to layers"
}
keep_to_layers $changed_nets $eco_layers
set_routing_layers -signal $eco_layers
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/eco_patch_drc.rpt -verbose 1
note "router violations: [detailed_route_num_drvs]"
write_db $::env(OUTPUT_DB)
close $log
