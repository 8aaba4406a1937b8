# Timing of a final layout in OpenSTA, one mode and corner a session
# (LEVEL, MODE, CORNERS and REPORT from the environment)

set level $::env(LEVEL)
set mode $::env(MODE)
set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
set platform $::env(PLATFORM_DIR)
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/$level"}]
source $flow_dir/$level.cfg.tcl

# views of one corner
set corner $::env(CORNERS)
set tag [dict get {slow SS typical TT fast FF} $corner]
source $flow_dir/kit_liberty.tcl
foreach vt $layout_vts {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach library [kit_liberty $platform $group $vt $tag $date] {
      read_liberty $library
    }
  }
}
foreach macro_lib [dict get $macro_libs $corner] {
  read_liberty $macro_lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $layout_vts {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
foreach macro_lef $macro_lefs {
  read_lef $macro_lef
}

suppress_message STA 1212

# layout and constraints
read_def $build/final/$level.def
read_spef $build/final/$level.spef
set clock_tree_built 1
read_sdc $root/constraints/$level.$mode.sdc

# clocks and timed paths
source $flow_dir/timing_gaps.tcl
set gaps [timing_gaps]
set unclocked [dict get $gaps unclocked]
set unconstrained [dict get $gaps unconstrained]

# report
set report [open $::env(REPORT) w]
puts $report [format "%s %s setup %.1f tns %.1f hold %.1f" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] \
  [worst_slack -min]]
puts $report [format "%s %s: %d of %d registers unclocked, %d of %d endpoints unconstrained" $mode $corner \
  [llength $unclocked] [dict get $gaps registers] [llength $unconstrained] [dict get $gaps endpoints]]
foreach {kind names} [list "unclocked register" $unclocked "unconstrained endpoint" $unconstrained] {
  foreach name [lrange $names 0 19] {
    puts $report "$mode $corner: $kind $name"
  }
}
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $::env(REPORT)
report_checks -path_delay min -group_path_count 10 -format end >> $::env(REPORT)
report_checks -path_delay max -group_path_count 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 3 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)

if {[llength $unclocked] || [llength $unconstrained]} {
  error "final timing $mode $corner: [llength $unclocked] registers unclocked, [llength $unconstrained] endpoints unconstrained"
}
