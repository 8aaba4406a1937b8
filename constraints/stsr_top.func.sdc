# stsr_top, functional mode (ps, fF)

# clocks
create_clock -name clk -period 841 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# register port crossing
# The front end holds address, data and direction stable while its request
# level passes a two-flop synchronizer into clk, and the read holding register
# stays stable while the acknowledge passes back. Paths between the clocks
# need no hold check, and the bound of one clk period keeps each bus's skew
# well inside the two synchronizer cycles.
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
# Scan and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# Timing models of the top are written without drivers, which would else be
# counted into every arc.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
set_load 4 [get_ports {pw_ready px_valid px_data* px_line px_frame}]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

# resets
# Both resets are asynchronous and enter two-flop synchronizers, so they are
# bounded like a crossing and have no hold check.
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$register -max 0 [get_ports rst_reg_n]
set_input_delay {*}$register -min 0 [get_ports rst_reg_n]
set_max_delay 841 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# patch write
set patch_inputs [get_ports {pw_valid pw_addr* pw_frame* pw_bank pw_data*}]
set_input_delay {*}$core -max 400 $patch_inputs
set_input_delay {*}$core -min 0 $patch_inputs
set_output_delay {*}$core -max 400 [get_ports pw_ready]
set_output_delay {*}$core -min 0 [get_ports pw_ready]

# pixel out
set pixel_outputs [get_ports {px_valid px_data* px_line px_frame}]
set_input_delay {*}$core -max 470 [get_ports px_ready]
set_input_delay {*}$core -min 0 [get_ports px_ready]
set_output_delay {*}$core -max 470 $pixel_outputs
set_output_delay {*}$core -min 0 $pixel_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 4500 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4500 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan ports
# They carry data only in shift mode but reach scan inputs in this mode too.
# The last chain holds the clk_reg registers, the others the clk registers
# and the tiles.
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 470 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 470 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$register -max 4500 [get_ports "scan_in\[$last_chain\]"]
set_input_delay {*}$register -min 0 [get_ports "scan_in\[$last_chain\]"]
set_output_delay {*}$register -max 4500 [get_ports "scan_out\[$last_chain\]"]
set_output_delay {*}$register -min 0 [get_ports "scan_out\[$last_chain\]"]
