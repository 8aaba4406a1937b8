# Flat timing of stsr_top through the tiles' own netlists and parasitics, one corner and mode a session

set top stsr_top
set block stsr_tile
set corner $::env(CORNER)
set mode $::env(MODE)
set report_file $::env(REPORT)
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(PLATFORM_DIR)
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/$top.$mode.sdc"}]

proc refuse {text} {
  puts "flat timing: cannot run: $text"
  exit 2
}

# inputs
# The routed levels and their SPEF come from the final stages.
source $root/scripts/read_levels.tcl
require_files {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF}
if {![file exists $sdc_file]} {
  refuse "no constraints $sdc_file"
}
set tag [corner_tag $corner]

# design
read_kit_libraries $platform $tag
set tiles [read_flat_levels $top $block]

# constraints
# The clocks are propagated, and port budgets count from the mean arrival at
# the registers of both levels. CLOCKS=ideal leaves them ideal, for a trial
# on placed levels that have no tree yet.
set ideal [expr {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "ideal"}]
set clock_tree_built [expr {!$ideal}]
read_sdc $sdc_file
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set total [total_negative_slack -max]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $report_file
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded >> $report_file

set failures {}
foreach {check slack} [list setup $setup hold $hold] {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    lappend failures "no $check path is timed"
  } elseif {$slack < 0} {
    lappend failures [format "%s slack %.1f ps is negative" $check $slack]
  }
}
puts [format "flat timing %s %s: %d tiles, %s clocks, setup %.1f ps (total %.1f ps), hold %.1f ps" \
  $corner $mode [llength $tiles] [expr {$ideal ? "ideal" : "propagated"}] $setup $total $hold]
foreach failure $failures {
  puts "flat timing $corner $mode: $failure"
}
puts "FLAT TIMING $corner $mode [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] ? 1 : 0}]
