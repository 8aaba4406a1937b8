# Generated from the routed stsr_top at FF by scripts/handoff_sdc.tcl (make handoff)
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128}]

# test controls
# Shift mode: test mode opens every clock gate and holds the resets released,
# and scan enable selects the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# The tester drives and samples every port 4.5 ns after the clock of its
# domain. The resets are held released and timed like the other inputs.
# Each budget counts from the mean clock arrival at the registers, which is
# taken at a register clock pin near that mean at FF: clk at
# u_merger.slots[0].pixels[155]$_DFF_P_/CLK (277.41 ps late, 242.96 ps early),
# and clk_reg at u_reg_reset_sync.u_level_sync.stable$_DFF_P_/CLK (117.09 ps
# late, 103.18 ps early). A -max delay below adds the late arrival to an
# input's budget or subtracts it from an output's, and a -min delay does the
# same with the early one, so the numbers hold only with propagated clocks and
# the derates above.
set_propagated_clock [all_clocks]

# The last chain holds the clk_reg registers.
set_input_delay -clock clk -max 4777.41 [get_ports {rst_n pw_valid pw_addr[*] pw_frame[*] pw_bank pw_data[*] \
    px_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] \
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] \
    scan_in[16] scan_in[17] scan_in[18]}]
set_input_delay -clock clk -min 242.96 [get_ports {rst_n pw_valid pw_addr[*] pw_frame[*] pw_bank pw_data[*] \
    px_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] \
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] \
    scan_in[16] scan_in[17] scan_in[18]}]
set_output_delay -clock clk -max 4222.59 [get_ports {pw_ready px_valid px_data[*] px_line px_frame \
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] \
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] \
    scan_out[16] scan_out[17] scan_out[18]}]
set_output_delay -clock clk -min -242.96 [get_ports {pw_ready px_valid px_data[*] px_line px_frame \
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] \
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] \
    scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay -clock clk_reg -max 4617.09 [get_ports {rst_reg_n reg_req reg_write reg_addr[*] reg_wdata[*] \
    scan_in[19]}]
set_input_delay -clock clk_reg -min 103.18 [get_ports {rst_reg_n reg_req reg_write reg_addr[*] reg_wdata[*] \
    scan_in[19]}]
set_output_delay -clock clk_reg -max 4382.91 [get_ports {reg_ack reg_rdata[*] scan_out[19]}]
set_output_delay -clock clk_reg -min -103.18 [get_ports {reg_ack reg_rdata[*] scan_out[19]}]
