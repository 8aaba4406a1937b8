set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
lassign [split $signal_layers -] bottom_layer top_layer
set rules $platform/rcx_patterns.rules
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

source [file join [file dirname [info script]] reports.tcl]

# The port budgets count from the register nearest the mean clock arrival,
# which is chosen again on extracted wires. The loads that the constraints
# set are timed right only once the parasitics are read after them.
extract_parasitics -ext_model_file $rules -for_timing
read_constraints

proc extracted_slacks {} {
  extract_parasitics -ext_model_file $::rules -for_timing
  set slacks {}
  foreach corner {slow fast} {
    dict set slacks $corner [list [judged_slack max $corner] [judged_slack min $corner]]
    puts [format "extracted %s: setup %.1f hold %.1f, all paths setup %.1f hold %.1f" $corner \
      {*}[dict get $slacks $corner] [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  return $slacks
}

proc missed {slacks} {
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    return 1
  }
  dict for {corner pair} $slacks {
    lassign $pair setup hold
    if {$setup < $::eco_setup_floor || $hold < $::eco_hold_floor} {
      return 1
    }
  }
  return 0
}

# rounds
# Each round repairs limits and timing on extracted wires and routes the changed nets again.
# Cells that the repair leaves alone are locked while the new ones are
# legalized, so that the routing around them stands. Extraction drops the
# router's patches from the database, so the database is written after each
# route and before the next extraction, and copied unchanged if no round runs.
# The copy would keep its input's time and look older than make's stamps.
file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
file mtime $::env(OUTPUT_DB) [clock seconds]
set slacks [extracted_slacks]
for {set round 1} {$round <= $eco_rounds && [missed $slacks]} {incr round} {
  puts "eco round $round"
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/11_eco_drc.rpt -verbose 1
  puts "router violations after round $round: [detailed_route_num_drvs]"
  write_db $::env(OUTPUT_DB)
  set slacks [extracted_slacks]
}

stage_reports 11_eco
