# Trial placement and routing of the top's abstract in a larger die

set platform $::env(PLATFORM_DIR)
set block_lef $::env(BLOCK_LEF)
set wrapper $::env(WRAPPER)
set report_file $::env(REPORT)
set out_dir [file dirname $report_file]

proc refuse {text} {
  puts "place trial: cannot run: $text"
  exit 2
}
foreach path [list $block_lef $wrapper] {
  if {![file exists $path]} {
    refuse "no $path"
  }
}

# views and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $block_lef
read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*] 0]
read_verilog $wrapper
link_design stsr_top_wrapper

# floorplan
# The die leaves about 116 um of rows east and west of the block and about
# 83 um north and south. The block's corner stands on a multiple of 0.432 um
# across and 2.16 um up, so that its M4 and M5 pins fall on this die's
# tracks, as in the top's own floorplan.
set die_width 700
set die_height 400
set block_x 116.64
set block_y 82.08
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 2.16 2.16 [expr {$die_width - 2.16}] [expr {$die_height - 2.16}]]
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set macro [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
if {$macro eq ""} {
  refuse "the wrapper holds no block"
}
place_macro -macro_name [$macro getName] -location [list $block_x $block_y] -orientation R0
$macro setPlacementStatus FIRM

# ports and registers
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.576
global_placement -density 0.5
detailed_placement
set placement_errors [catch {check_placement -verbose} placement_message]

# overlaps
# No cell may reach into the block, and the block must lie in the core.
set box [$macro getBBox]
set core [$block getCoreArea]
set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
set overlaps 0
set cells 0
foreach inst [$block getInsts] {
  if {$inst eq $macro} {
    continue
  }
  incr cells
  set cell [$inst getBBox]
  if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
    incr overlaps
  }
}

# routing
# The wrapper's nets join the block's pins from outside, so the router must
# find an access point on every one of them.
set_routing_layers -signal M2-M7
file delete $out_dir/route_drc.rpt
set route_error ""
if {[catch {global_route -congestion_report_file $out_dir/congestion.rpt -verbose} message]} {
  set route_error "global routing stopped: $message"
} else {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out_dir/route_drc.rpt -verbose 0
}

set unrouted {}
foreach iterm [$macro getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [[$iterm getMTerm] getName]
  }
}
set violations 0
if {[file exists $out_dir/route_drc.rpt]} {
  set file [open $out_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
write_def $out_dir/trial.def

# verdict
set block_pins [llength [lmap iterm [$macro getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : $iterm}}]]
set failures {}
if {$placement_errors} {
  lappend failures "placement is not legal: $placement_message"
}
if {!$inside} {
  lappend failures "the block reaches outside the core"
}
if {$overlaps} {
  lappend failures "$overlaps cells overlap the block"
}
if {$route_error ne ""} {
  lappend failures $route_error
}
if {[llength $unrouted]} {
  lappend failures "[llength $unrouted] block pins are not reached: [join [lrange $unrouted 0 4] " "]"
}
if {$violations} {
  lappend failures "$violations routing violations"
}
set lines [list \
  "die $die_width x $die_height um, block [$macro getName] at $block_x $block_y R0" \
  "cells placed around the block: $cells, overlapping it: $overlaps" \
  "block pins connected: $block_pins, not reached after detailed routing: [llength $unrouted]" \
  "routing violations: $violations"]
set file [open $report_file w]
puts $file [join $lines \n]
close $file
foreach line $lines {
  puts "place trial: $line"
}
foreach failure $failures {
  puts "place trial: $failure"
}
puts "PLACE TRIAL [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] ? 1 : 0}]
