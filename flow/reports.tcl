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
}
