source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# port buffers
# Ports under case analysis get no buffer from buffer_ports, so the test mode
# input gets its own.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -net [get_nets -of_objects [get_ports test_mode]] -buffer_cell $port_buffer \
  -buffer_name test_mode_buffer -net_name test_mode_buffered

# repair
# Setup is repaired with RVT and LVT first. SLVT is freed only if paths are
# still late once the cells are legal, and then only for a change of
# threshold on the cells of the late paths themselves, which keeps its share
# under the cap. Sized as a whole and with the setup margin, this round took
# 12 to 27 % of the top's cells to SLVT for one path that no cell can mend
# (pw_addr[7] to pw_ready at 841 ps), where RVT and LVT had met the rest.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
if {[worst_slack -max] < 0} {
  unset_dont_use *_ASAP7_75t_SL
  repair_timing -setup -setup_margin 0 -sequence vt_swap -few_cells
  detailed_placement
}

# legal placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack > $reports/6_place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack > $reports/6_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_electrical.rpt
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min

set counts {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
    incr cells
  }
}
dict for {vt count} $counts {
  puts [format "threshold %-2s %6d cells %5.1f %%" $vt $count [expr {100.0 * $count / $cells}]]
}

source [file join [file dirname [info script]] check_stage.tcl]
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
