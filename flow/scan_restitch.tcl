# Scan chains stitched again in clock leaf order, once the tree stands
#
# Sourced by the tree stage. Placement stitched the chains by location, so
# about two links in three joined flops on different leaves of the tree, and
# each such link that the skew between the two leaves left under the hold
# margin took a hold buffer (5,390 of the top's 7,488 at 841 ps). Here the
# flops of each leaf net follow one another, so that only one link a leaf
# crosses between leaves. Chains keep their ports, clocks and lengths.

set block [ord::get_db_block]

proc sink_terms {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc buffer_p {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The net at a chain's start is the one on the first flop's scan input,
# behind the port's own buffers.
proc chain_start {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set next ""
    foreach iterm [sink_terms $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[buffer_p $inst]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      error "scan restitch: no scan input behind $port"
    }
    set net $next
  }
}

# The pin at a chain's end is the input of the port's own buffer. Buffers
# behind it that served the old last flop alone are left without a load.
proc chain_end {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set driver [driver_inst $net]
  if {$driver eq "" || ![buffer_p $driver]} {
    error "scan restitch: $port has no buffer of its own"
  }
  return [$driver findITerm A]
}

proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
    $term connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    incr scan_flops
  }
}
set stitched 0

# Every chain's ends are found before any link moves.
set chain_ends {}
foreach {clock inputs outputs} $scan_chains {
  foreach input $inputs output $outputs {
    dict set chain_ends $input [list [chain_start $input] [chain_end $output]]
  }
}

# A point as its distance from a die edge and its position along that edge
proc band_coordinates {side x y} {
  switch $side {
    west {return [list $x $y]}
    east {return [list [expr {-$x}] $y]}
    south {return [list $y $x]}
    north {return [list [expr {-$y}] $x]}
  }
}

set report [open $::env(BUILD_DIR)/scan_chains.rpt w]
foreach {clock inputs outputs} $scan_chains {
  # leaves
  set leaves {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }

  # Each chain runs out from its ports along one band of leaves and comes
  # back along the next, so that it ends beside its ports. Bands lie along
  # the die edge that holds the ports, each holds about the same number of
  # flops, and the chain whose ports come first along that edge takes the
  # first two bands.
  set die [$block getDieArea]
  set port_x 0
  set port_y 0
  foreach port [concat $inputs $outputs] {
    lassign [centre [$block findBTerm $port]] x y
    incr port_x $x
    incr port_y $y
  }
  set port_x [expr {$port_x / (2 * [llength $inputs])}]
  set port_y [expr {$port_y / (2 * [llength $inputs])}]
  set edges [list west [expr {$port_x - [$die xMin]}] east [expr {[$die xMax] - $port_x}] \
    south [expr {$port_y - [$die yMin]}] north [expr {[$die yMax] - $port_y}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $edges] 0]

  set keyed {}
  set total 0
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    lassign [band_coordinates $side [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] along across
    lappend keyed [list $leaf $along $across [llength $members]]
    incr total [llength $members]
  }
  set count [llength $inputs]
  set bands [expr {2 * $count}]
  set banded {}
  set before 0
  foreach item [lsort -integer -index 2 $keyed] {
    lassign $item leaf along across size
    set band [expr {min($bands - 1, $before * $bands / $total)}]
    lappend banded [list $band [expr {$band % 2 == 0 ? $along : -$along}] $leaf]
    incr before $size
  }
  set ordered_leaves [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {lindex $item 2}]
  set leaf_band {}
  foreach item $banded {
    dict set leaf_band [lindex $item 2] [lindex $item 0]
  }

  # The chains' ports in their order along the edge
  set port_order {}
  foreach input $inputs output $outputs {
    lassign [centre [$block findBTerm $input]] x y
    lassign [band_coordinates $side $x $y] along across
    lappend port_order [list $input $output $across]
  }
  set port_order [lsort -integer -index 2 $port_order]

  # Within a leaf, each next flop is the nearest one left.
  set ordered {}
  set chain_of {}
  set position ""
  foreach leaf $ordered_leaves {
    set left [dict get $leaves $leaf]
    while {[llength $left]} {
      set best 0
      if {$position ne ""} {
        set best_distance -1
        for {set index 0} {$index < [llength $left]} {incr index} {
          lassign [centre [lindex $left $index]] x y
          set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
      }
      set inst [lindex $left $best]
      lappend ordered $inst
      lappend chain_of [expr {[dict get $leaf_band $leaf] / 2}]
      set position [centre $inst]
      set left [lreplace $left $best $best]
    }
  }

  # chains
  # A synchronizer's first stage must not end a chain, so such a flop
  # trades places with the one before it.
  set cross 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [lsearch -exact $chain_of $chain]
    set last [lsearch -exact -all $chain_of $chain]
    set last [lindex $last end]
    if {$first < 0} {
      error "scan restitch: no flop for chain $chain of $clock"
    }
    if {$last - $first + 1 > $scan_chain_max} {
      error "scan restitch: chain [lindex $port_order $chain 0] would hold [expr {$last - $first + 1}] flops, over $scan_chain_max"
    }
    if {[regexp {\.meta(\\?\[[0-9]+\\?\])?\$} [[lindex $ordered $last] getName]]} {
      set ordered [lreplace $ordered [expr {$last - 1}] $last [lindex $ordered $last] [lindex $ordered [expr {$last - 1}]]]
    }
    lassign [lindex $port_order $chain] input output
    lassign [dict get $chain_ends $input] start end
    set previous $start
    set previous_leaf ""
    foreach inst [lrange $ordered $first $last] {
      set term [$inst findITerm SI]
      $term disconnect
      $term connect $previous
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr cross
      }
      set previous_leaf $leaf
      set previous [output_net $inst]
    }
    $end disconnect
    $end connect $previous
    set length [expr {$last - $first + 1}]
    puts $report "$input $output $clock $length"
    puts "scan restitch: $input to $output, $length flops of $clock"
  }
  incr stitched $total
  puts "scan restitch: $clock, $total flops on [llength $ordered_leaves] leaves, $cross links between leaves"
}
close $report
if {$stitched != $scan_flops} {
  error "scan restitch: $stitched of $scan_flops scan flops are on a chain clock"
}

# Buffers that only fed the old links, and nets left without a sink, go.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![buffer_p $inst] || [$inst isDoNotTouch] || [$inst isFixed]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [sink_terms $output]] == 0 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0
      || ([llength [sink_terms $net]] == 0 && [llength [$net getBTerms]] == 0 && [string match *_scan [$net getName]])} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}
puts "scan restitch: $removed buffers left without a load removed"
