# stsr_top, scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# register port crossing
# The chains never mix the clocks, and the functional crossings keep the bound
# of the functional mode: the tester starts the two clocks from its own ports,
# so their edges are taken as unrelated.
set_max_delay 841 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 841 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# variation
# The SRAMs have a typical view only, so their own delays get 10 %.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# test controls
# Shift mode: test mode opens every clock gate and holds the resets released,
# and scan enable selects the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# Timing models of the top are written without drivers, which would else be
# counted into every arc.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets
# The tester drives and samples every port 4.5 ns after the clock of its
# domain. The resets are held released and timed like the other inputs.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

# The last chain holds the clk_reg registers.
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_inputs {rst_n pw_valid pw_addr* pw_frame* pw_bank pw_data* px_ready}
set core_outputs {pw_ready px_valid px_data* px_line px_frame}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set register_inputs [list rst_reg_n reg_req reg_write reg_addr* reg_wdata* "scan_in\[$last_chain\]"]
set register_outputs [list reg_ack reg_rdata* "scan_out\[$last_chain\]"]

set_input_delay {*}$core -max 4500 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 4500 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]
set_input_delay {*}$register -max 4500 [get_ports $register_inputs]
set_input_delay {*}$register -min 0 [get_ports $register_inputs]
set_output_delay {*}$register -max 4500 [get_ports $register_outputs]
set_output_delay {*}$register -min 0 [get_ports $register_outputs]
