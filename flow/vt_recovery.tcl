# Vt recovery: cells of the routed layout moved to a higher threshold where the slack allows
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set rules $platform/rcx_patterns.rules
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
source [file join [file dirname [info script]] reports.tcl]

# netlist of the input, for the Vt report
write_verilog [file rootname $::env(OUTPUT_DB)]_input.v

# router violations
proc router_violations {report} {
  set block [ord::get_db_block]
  drt::check_drc -output_file $report -marker_name vt_recovery
  set category [$block findMarkerCategory vt_recovery]
  if {$category eq "NULL"} {
    error "vt recovery: the design rule check left no result"
  }
  set count [llength [$category getAllMarkers]]
  odb::dbMarkerCategory_destroy $category
  return $count
}
set input_violations [router_violations $reports/${stage}_drc_input.rpt]

# modes
# Naming the functional mode drops the constraints that open.tcl read, so
# they are read again, on extracted wires as in the ECO. Shift mode gets
# scenes of its own at both corners, and its port budgets are read again
# once those scenes have parasitics too.
extract_parasitics -ext_model_file $rules -for_timing
set_mode func
read_constraints
read_sdc -mode shift $root/constraints/$level.shift.sdc

proc corner_libraries {corner} {
  set tag [dict get $::corner_tags $corner]
  set files {}
  foreach vt $::layout_vts {
    foreach {group date} $::lib_groups {
      set base $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib
      lappend files [lindex [glob $base $base.gz] 0]
    }
  }
  return [concat $files [dict get $::macro_libs $corner]]
}
foreach corner {slow fast} {
  define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
}
extract_parasitics -ext_model_file $rules -for_timing
read_sdc -mode shift $root/constraints/$level.shift.sdc

# timing on freshly extracted wires
# Each mode is timed at both corners.
set scenes {func {slow slow fast fast} shift {slow shift_slow fast shift_fast}}

proc timing_state {modes} {
  extract_parasitics -ext_model_file $::rules -for_timing
  set state {}
  foreach mode $modes {
    dict for {corner scene} [dict get $::scenes $mode] {
      foreach side {max min} {
        dict set state "$mode $corner [dict get {max setup min hold} $side]" [judged_slack $side $scene]
      }
    }
  }
  dict set state electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  return $state
}

# The floor of each timing is its margin, or its slack before the stage
# where that was less. A timing that finds no path counts as broken. A
# slack must fall more than 0.05 ps, half the resolution of the flow's
# reports, under its floor to count, because a swap moves the slack of
# paths that share no cell with it by a few femtoseconds.
proc untimed {view slack} {
  expr {$slack >= 1e6}
}

proc floors {state} {
  set floors {}
  dict for {view slack} $state {
    if {$view eq "electrical"} {
      dict set floors $view $slack
    } elseif {[untimed $view $slack]} {
      error "vt recovery: $view finds no path"
    } else {
      set margin [expr {[lindex $view 2] eq "setup" ? $::vt_setup_margin : $::vt_hold_margin}]
      dict set floors $view [expr {min($margin, $slack)}]
    }
  }
  return $floors
}

proc breaks {state floors {complete 0}} {
  set found {}
  dict for {view floor} $floors {
    if {![dict exists $state $view]} {
      if {$complete} {
        lappend found "$view: not timed"
      }
      continue
    }
    set value [dict get $state $view]
    if {$view eq "electrical"} {
      if {$value > $floor} {
        lappend found "slew and load violations: $value, $floor before"
      }
    } elseif {[untimed $view $value]} {
      lappend found "$view: finds no path"
    } elseif {$value < $floor - 0.05} {
      lappend found [format "%s %.3f under %.3f" $view $value $floor]
    }
  }
  return $found
}

proc state_line {state} {
  set line {}
  dict for {mode corners} $::scenes {
    foreach corner [dict keys $corners] {
      lappend line [format "%s %s setup %.1f hold %.1f" $mode $corner \
        [dict get $state "$mode $corner setup"] [dict get $state "$mode $corner hold"]]
    }
  }
  return [join $line ", "]
}

set input_state [timing_state [dict keys $scenes]]
set floors [floors $input_state]
puts "vt recovery input: [state_line $input_state]"

# Cells between the ports in vt_kept_ports, or the blocks' input pins in
# vt_kept_block_pins, and their first or last register or block, with
# every load of their nets
proc stops_walk {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock]}
}

proc port_cone {patterns block_pins} {
  set block [ord::get_db_block]
  set forward {}
  set backward {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
        continue
      }
      foreach pattern $block_pins {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
          lappend backward $net
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend forward $net
        } else {
          lappend backward $net
        }
      }
    }
  }

  set cone {}
  set seen {}
  while {[llength $forward]} {
    set forward [lassign $forward net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set cone [$inst getName] 1
      if {[$iterm isInputSignal] && ![stops_walk $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend forward [$out getNet]
          }
        }
      }
    }
  }

  set seen {}
  while {[llength $backward]} {
    set backward [lassign $backward net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set cone [$inst getName] 1
      if {[$iterm isOutputSignal] && ![stops_walk $inst]} {
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] eq "SIGNAL"} {
            lappend backward [$in getNet]
          }
        }
      }
    }
  }
  return $cone
}
set cone [port_cone $vt_kept_ports $vt_kept_block_pins]

# cells that may move
# Clock-network cells set the skew and stay. So do the cells above.
set movable {}
set left {dont_touch 0 ports 0 clock 0}
foreach inst [$block getInsts] {
  if {![regexp {^(\w+)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> base vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
    continue
  }
  set name [$inst getName]
  if {[$inst isDoNotTouch]} {
    dict incr left dont_touch
    continue
  }
  if {[dict exists $cone $name]} {
    dict incr left ports
    continue
  }
  set sta_inst [sta::find_instance $name]
  set outputs [get_pins -of_objects $sta_inst -filter "direction == output"]
  if {1 in [lmap pin $outputs {sta::is_clock $pin}]} {
    dict incr left clock
    continue
  }
  dict set movable $name [list $inst $base $outputs $sta_inst]
}
puts "vt recovery: [dict size $movable] LVT and SLVT cells may move; left as they are: $left"

proc cell_slack {name} {
  set slack 1e30
  foreach pin [lindex [dict get $::candidates $name] 2] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

# index 0 is the cell's own master, 1 its twin
proc swap {names index} {
  foreach name $names {
    if {![replace_cell $name [lindex [dict get $::candidates $name] $index]]} {
      error "vt recovery: $name could not be swapped"
    }
  }
}

# The batch's cells on the paths that now miss a floor go back to their
# own threshold and wait for a later batch, and on a second miss they are
# refused. Where the misses pass through none of them (a load or a limit),
# the group is taken back and tried again in halves, and a group of
# vt_bisect_cells or fewer is refused whole.
proc failing_cells {names} {
  set batch {}
  foreach name $names {
    dict set batch [lindex [dict get $::candidates $name] 3] $name
  }
  set found {}
  foreach mode $::vt_batch_modes {
    dict for {corner scene} [dict get $::scenes $mode] {
      foreach side {max min} {
        set floor [dict get $::floors "$mode $corner [dict get {max setup min hold} $side]"]
        foreach path [find_timing_paths -path_delay $side -corner $scene -slack_max [expr {$floor - 0.05}] \
                        -group_path_count 100000 -endpoint_path_count 1] {
          if {[get_property [get_property $path startpoint] is_port] && [get_property [get_property $path endpoint] is_port]} {
            continue
          }
          foreach point [get_property $path points] {
            set inst [[get_property $point pin] instance]
            if {[dict exists $batch $inst]} {
              dict set found [dict get $batch $inst] 1
            }
          }
        }
      }
    }
  }
  return [dict keys $found]
}

proc set_back {names} {
  foreach name $names {
    dict incr ::misses $name
    if {[dict get $::misses $name] >= 2} {
      dict set ::refused $name 1
    }
  }
}

proc try_group {names} {
  swap $names 1
  while 1 {
    incr ::checks
    if {![llength [breaks [timing_state $::vt_batch_modes] $::floors]]} {
      break
    }
    set failing [failing_cells $names]
    if {![llength $failing]} {
      swap $names 0
      if {[llength $names] <= $::vt_bisect_cells} {
        foreach name $names {
          dict set ::refused $name 1
        }
      } else {
        set half [expr {[llength $names] / 2}]
        try_group [lrange $names 0 $half-1]
        try_group [lrange $names $half end]
      }
      return
    }
    swap $failing 0
    set_back $failing
    set remaining {}
    foreach name $names {
      if {$name ni $failing} {
        lappend remaining $name
      }
    }
    set names $remaining
  }
  foreach name $names {
    dict set ::swapped $name 1
  }
}

# passes
# Each pass moves cells to the threshold that it names, from a lower one,
# and needs a twin of the same size on the same site. A later pass takes
# the cells that an earlier one refused.
set rank {SL 0 L 1 R 2}
set moves {}
foreach target $vt_passes {
  set to [dict get {RVT R LVT L} $target]
  set candidates {}
  set unmatched 0
  dict for {name entry} $movable {
    lassign $entry inst base outputs sta_inst
    set master [$inst getMaster]
    regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> from
    if {[dict get $rank $from] >= [dict get $rank $to]} {
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_$to]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
        || [[$twin getSite] getName] ne [[$master getSite] getName]} {
      incr unmatched
      continue
    }
    dict set candidates $name [list [$master getName] [$twin getName] $outputs $sta_inst]
  }

  # batches
  # Each batch takes the cells with the most setup slack as timed now, so
  # that the slack which earlier batches used up is seen.
  set swapped {}
  set refused {}
  set misses {}
  set checks 0
  set batch 0
  while 1 {
    set ranked {}
    dict for {name entry} $candidates {
      if {![dict exists $swapped $name] && ![dict exists $refused $name]} {
        set slack [cell_slack $name]
        if {$slack >= $vt_candidate_slack} {
          lappend ranked [list $name $slack]
        }
      }
    }
    if {![llength $ranked]} {
      break
    }
    set ranked [lrange [lsort -real -decreasing -index 1 $ranked] 0 $vt_batch_cells-1]
    incr batch
    set before [dict size $swapped]
    try_group [lmap entry $ranked {lindex $entry 0}]
    puts [format "vt recovery %s batch %d: %d cells of %s to %.1f ps, %d swapped, %d refused so far" \
      $target $batch [llength $ranked] [expr {[lindex $ranked 0 1] < 1e6 ? [format %.1f [lindex $ranked 0 1]] : "unconstrained"}] \
      [lindex $ranked end 1] [expr {[dict size $swapped] - $before}] [dict size $refused]]
  }

  set counts {}
  dict for {name entry} $candidates {
    if {[dict exists $swapped $name]} {
      lassign $entry from to_master
      lappend moves [list $name $from $to_master]
      dict incr counts [regsub {^.*_ASAP7_75t_} $from {}]
    }
  }
  puts "vt recovery: [dict size $swapped] of [dict size $candidates] cells to $target (from each threshold: $counts),\
    [dict size $refused] refused, $unmatched without a twin, $checks timing checks"
}

set report [open $reports/${stage}_swaps.rpt w]
puts $report "instance from to"
foreach move $moves {
  puts $report [join $move " "]
}
close $report

# result
# Both modes at both corners, then placement and design rules, since the
# twins were compared by size and site alone.
set output_state [timing_state [dict keys $scenes]]
puts "vt recovery output: [state_line $output_state]"
set found [breaks $output_state $floors 1]
foreach line $found {
  puts "vt recovery: margin broken: $line"
}
if {[llength $found]} {
  error "vt recovery: the result breaks [llength $found] margins"
}

check_placement
set output_violations [router_violations $reports/${stage}_drc.rpt]
puts "router violations: $input_violations before, $output_violations after"
if {$output_violations > $input_violations} {
  error "vt recovery: the swaps added router violations"
}

write_db $::env(OUTPUT_DB)
stage_reports $stage
