# Verilog netlist of a level's DEF (LEVEL, DEF and NETLIST from the environment)

set level $::env(LEVEL)
set def_file $::env(DEF)
set netlist $::env(NETLIST)
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(PLATFORM_DIR)
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/$level"}]
source $root/flow/$level.cfg.tcl

if {![file exists $def_file]} {
  puts "write netlist: $def_file does not exist"
  exit 2
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro_lef $macro_lefs {
  read_lef $macro_lef
}
read_def $def_file
file mkdir [file dirname $netlist]
write_verilog $netlist
