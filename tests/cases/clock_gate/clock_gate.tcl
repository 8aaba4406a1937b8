# The clock gate case in OpenSTA with the SEQ Liberty that LIBERTY names

set folder [file dirname [file normalize [info script]]]
set root [file dirname [file dirname [file dirname $folder]]]
set platform $::env(PLATFORM_DIR)

proc refuse {text} {
  puts "clock gate case: cannot run: $text"
  exit 2
}

if {![info exists ::env(LIBERTY)] || ![file exists $::env(LIBERTY)]} {
  refuse "no Liberty '[expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY) : ""}]'"
}
read_liberty $::env(LIBERTY)
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
read_verilog $folder/gated_flop.v
if {![link_design gated_flop]} {
  refuse "the netlist does not link"
}
read_sdc $folder/shift.sdc

puts "clock gate case: arcs from CLK to GCLK"
report_edges -from [get_pins u_icg/CLK] -to [get_pins u_icg/GCLK]
puts "clock gate case: disabled arcs"
report_disabled_edges

source $root/flow/timing_gaps.tcl
set gaps [timing_gaps]
puts [format "clock gate case: %d of %d registers unclocked, %d of %d endpoints unconstrained (%s)" \
  [llength [dict get $gaps unclocked]] [dict get $gaps registers] \
  [llength [dict get $gaps unconstrained]] [dict get $gaps endpoints] [join [dict get $gaps unconstrained] ", "]]
report_checks -path_delay max -to [get_pins u_flop/SI] -format full_clock_expanded
