# Synthesis of one level, for the make targets in tools/tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

# libraries
# The slow corner at RVT and LVT only. SLVT is left to timing repair in layout,
# which holds it under its cap.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
  foreach group {SIMPLE_ AO_ OA_ INVBUF_} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}
set_wire_rc -layers {M2 M3}

# cells
# DFFHQx4 and DFFLQx4 have no scan twin, so every flop must come from the QN
# flops that the scan swap can replace. Scan flops and clock gates appear only
# where the layout puts them or the RTL instantiates them.
set_dont_use $::env(SYNTH_DONT_USE)

# sources
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_RTL)

# registers
# Registers keep their names and polarity so that the scan swap, the stitcher
# and the equivalence check find them, and duplicated output registers stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# constraints
# Port budgets count from the mean clock arrival at the registers, so the
# estimate takes no clock tree into the port paths.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_clock_latency 0 [all_clocks]

set_thread_count $::env(SYNTH_THREADS)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/checks.rpt
write_netlist $out/$top.v
