# Timing, limits, area and threshold mix of a stage, in the log and in reports/

# The worst slack of a side at a corner, leaving out paths from an input
# port straight to an output port. The layout's timer gives those no credit
# for the clock path that both port delays share, which sign-off does, so
# they are judged in the final timing only.
proc judged_slack {side corner} {
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 200 -sort_by_slack] {
    if {![get_property [get_property $path startpoint] is_port] || ![get_property [get_property $path endpoint] is_port]} {
      return [get_property $path slack]
    }
  }
  return 1e6
}

proc stage_reports {stage} {
  set reports $::env(BUILD_DIR)/reports
  file mkdir $reports
  report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack > $reports/${stage}_setup.rpt
  report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_clock_skew > $reports/${stage}_skew.rpt
  report_clock_skew -hold >> $reports/${stage}_skew.rpt

  foreach corner {slow fast} {
    puts [format "slack %s setup %.1f hold %.1f tns %.1f" $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min] \
      [total_negative_slack -corner $corner -max]]
    puts [format "judged slack %s setup %.1f hold %.1f" $corner \
      [judged_slack max $corner] [judged_slack min $corner]]
  }
  report_design_area
  puts "electrical violations: slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]"

  set counts {R 0 L 0 SL 0}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]
        && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      dict incr counts $vt
      incr cells
    }
  }
  dict for {vt count} $counts {
    puts [format "threshold %-2s %6d cells %5.1f %%" $vt $count [expr {100.0 * $count / $cells}]]
  }
  puts "cells $cells"
  clock_and_hold_report $stage
}

# hold buffers by the pin that they feed, and clock arrivals
# Hold buffers are the cells that hold repair names hold<N>. Each one is
# followed forward through further hold buffers to the pins at the end of
# its chain, and counted under their class, or under "several" where its
# chain ends on pins of more than one class. The same is done backwards for
# the start of its chain (a port's own buffer counts as the port), and by the unit of the pins fed (the twelve
# largest).
proc hold_buffer_p {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc pin_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    return [expr {$pin eq "SI" ? "scan input" : $pin eq "SE" ? "scan enable" : $pin eq "CLK" ? "clock" : "register data"}]
  }
  if {[string match ICG* $master]} {
    return "clock gate enable"
  }
  if {[string match fakeram* $master]} {
    return "SRAM pin"
  }
  if {[$inst isBlock]} {
    return "tile pin"
  }
  return "logic"
}

proc hold_chain_ends {net direction} {
  set ends {}
  foreach bterm [$net getBTerms] {
    lappend ends [expr {$direction eq "forward" ? "output port" : "input port"}]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$iterm isOutputSignal]
    if {($direction eq "forward") == $output} {
      continue
    }
    if {[hold_buffer_p $inst]} {
      set next [$inst findITerm [expr {$direction eq "forward" ? "Y" : "A"}]]
      if {[$next getNet] ne "NULL"} {
        lappend ends {*}[hold_chain_ends [$next getNet] $direction]
      }
    } elseif {$direction eq "forward"} {
      lappend ends [pin_class $iterm]
    } else {
      set master [[$inst getMaster] getName]
      lappend ends [expr {[regexp {^(SDF|DFF)} $master] ? "register" : [$inst isBlock] ? "tile"
        : [regexp {^input[0-9]+$} [$inst getName]] ? "input port"
        : [string match fakeram* $master] ? "SRAM" : [string match ICG* $master] ? "clock gate" : "logic"}]
    }
  }
  return [lsort -unique $ends]
}

proc hold_chain_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[hold_buffer_p $inst]} {
      lappend sinks {*}[hold_chain_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks [$inst getName]
    }
  }
  return $sinks
}

proc class_of {ends} {
  return [expr {[llength $ends] == 1 ? [lindex $ends 0] : [llength $ends] == 0 ? "unconnected" : "several"}]
}

# The clock path of a register passes a clock gate
proc gated_clock_p {term} {
  set net [$term getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
          return 1
        }
        set input [$driver findITerm A]
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return 0
}

proc clock_and_hold_report {stage} {
  set block [ord::get_db_block]
  set ends {}
  set starts {}
  set units {}
  set buffers 0
  set arrivals {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[hold_buffer_p $inst]} {
      incr buffers
      set forward [hold_chain_ends [[$inst findITerm Y] getNet] forward]
      dict incr ends [class_of $forward]
      dict incr starts [class_of [hold_chain_ends [[$inst findITerm A] getNet] backward]]
      set unit_names {}
      foreach name [hold_chain_sinks [[$inst findITerm Y] getNet]] {
        lappend unit_names [expr {[string first . $name] < 0 ? $::level
          : [regsub -all {\\?\[[0-9]+\\?\]} [lindex [split $name .] 0] {}]}]
      }
      dict incr units [class_of [lsort -unique $unit_names]]
      continue
    }
    set class ""
    if {[regexp {^(SDF|DFF)} $master]} {
      set term [$inst findITerm CLK]
      set class [expr {[gated_clock_p $term] ? "gated registers" : "free registers"}]
    } elseif {[string match fakeram* $master]} {
      set term [$inst findITerm clk]
      set class "SRAM clock pins"
    } elseif {[$inst isBlock]} {
      set term [$inst findITerm clk]
      set class "tile clock pins"
    }
    if {$class ne "" && $term ne "NULL" && [$term getNet] ne "NULL"} {
      set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
      set arrival [get_property $pin arrival_min_rise]
      if {[string is double -strict $arrival] && $arrival < 1e6} {
        dict lappend arrivals $class $arrival
      } else {
        dict lappend arrivals "$class, unclocked" 0
      }
    }
  }

  set file [open $::env(BUILD_DIR)/reports/${stage}_hold_buffers.rpt w]
  puts $file "$stage: $buffers hold buffers"
  puts $file ""
  foreach {title counts} [list "pins at the end of the chain" $ends "start of the chain" $starts "unit of the pins fed" $units] {
    puts $file [format "%-28s %7s" $title buffers]
    foreach {name count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $counts] 0 23] {
      puts $file [format "  %-26s %7d" $name $count]
    }
    puts $file ""
  }
  puts $file "Early clock arrival (ps), the least over the loaded corners, which is the fast one's"
  puts $file [format "%-28s %7s %7s %7s %7s" class pins mean least most]
  dict for {class values} $arrivals {
    if {[string match *unclocked $class]} {
      puts $file [format "  %-26s %7d %7s %7s %7s" $class [llength $values] - - -]
      continue
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts $file [format "  %-26s %7d %7.1f %7.1f %7.1f" $class [llength $values] [expr {$sum / [llength $values]}] \
      [lindex $values 0] [lindex $values end]]
  }
  close $file
  puts "hold buffers $buffers"
}
