source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]

# The clock port that reaches a register, back through clock gates and buffers
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach input {CLK A} {
          set input_term [$driver findITerm $input]
          if {$input_term ne "NULL"} {
            set next [$input_term getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# The output net of a flop, made if nothing reads it yet
proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
    $term connect $net
  }
  return $net
}

# flops by clock
# Spare flops are kept out of every change, so they join no chain.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] $inst
  }
}

set chained_clocks [lmap {clock inputs outputs} $scan_chains {set clock}]
dict for {clock members} $flops {
  if {$clock ni $chained_clocks} {
    error "scan stitch: [llength $members] scan flops are clocked from '$clock', which has no chain"
  }
}

# chains
# Each clock's flops are ordered in columns that run north to south and back,
# and cut into that clock's chains in turn. An even number of columns brings
# every chain back to the north side, where its ports are.
set report [open $::env(BUILD_DIR)/scan_chains.rpt w]
foreach {clock inputs outputs} $scan_chains {
  if {![dict exists $flops $clock]} {
    error "scan stitch: no scan flop is clocked from $clock"
  }
  set members [dict get $flops $clock]
  set xs {}
  foreach inst $members {
    lappend xs [lindex [$inst getLocation] 0]
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set span [expr {($x_high - $x_low) / 1000.0 + 0.001}]
  set columns [expr {max(2, 2 * round($span / $scan_column_width / 2))}]
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(($x - $x_low) / 1000.0 / $span * $columns))}]
    set along [expr {$column % 2 == 0 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

  set count [llength $inputs]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set length [expr {$last - $first + 1}]
    if {$length > $scan_chain_max} {
      error "scan stitch: chain [lindex $inputs $chain] would hold $length flops, over $scan_chain_max"
    }
    set previous [[$block findBTerm [lindex $inputs $chain]] getNet]
    foreach inst [lrange $ordered $first $last] {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }

    # The scan output port leaves its tie cell or feed-through and is driven
    # from the last flop through a buffer of its own.
    set port [$block findBTerm [lindex $outputs $chain]]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach term [$driver getITerms] {
          if {[$term getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
            incr used
          }
        }
        if {$used == 0} {
          odb::dbInst_destroy $driver
        }
      }
    }
    if {[llength [$port_net getBTerms]] > 1} {
      $port disconnect
      set port_net [odb::dbNet_create $block "[$port getName]_chain"]
      $port connect $port_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "[regsub -all {\W} [$port getName] _]_buffer"]
    $buffer setLocation {*}[[lindex $ordered $last] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    puts $report "[lindex $inputs $chain] [lindex $outputs $chain] $clock $length"
    puts "scan stitch: [lindex $inputs $chain] to [lindex $outputs $chain], $length flops of $clock"
  }
}
close $report

global_connect
write_db $::env(OUTPUT_DB)
