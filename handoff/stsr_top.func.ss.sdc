# Generated from the routed stsr_top at SS by scripts/handoff_sdc.tcl (make handoff)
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128}]

# test controls
# Scan and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports {pw_ready px_valid px_data[*] px_line px_frame}]

# port budgets
# Each budget counts from the mean clock arrival at the registers, which is
# taken at a register clock pin near that mean at SS: clk at
# tiles[2].u_tile/units[0].u_tap.contribution[4]$_DFF_P_/CLK (451.23 ps late,
# 393.79 ps early), and clk_reg at u_reg_frontend.held_data[14]$_DFFE_PP_/CLK
# (190.25 ps late, 166.95 ps early). A -max delay below adds the late arrival
# to an input's budget or subtracts it from an output's, and a -min delay does
# the same with the early one, so the numbers hold only with propagated clocks
# and the derates above.
set_propagated_clock [all_clocks]

# resets
# Both resets are asynchronous and enter two-flop synchronizers, so they are
# bounded like a crossing and have no hold check.
set_input_delay -clock clk -max 451.23 [get_ports rst_n]
set_input_delay -clock clk -min 393.79 [get_ports rst_n]
set_input_delay -clock clk_reg -max 190.25 [get_ports rst_reg_n]
set_input_delay -clock clk_reg -min 166.95 [get_ports rst_reg_n]
set_max_delay 841 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# patch write
set_input_delay -clock clk -max 851.23 [get_ports {pw_valid pw_addr[*] pw_frame[*] pw_bank pw_data[*]}]
set_input_delay -clock clk -min 393.79 [get_ports {pw_valid pw_addr[*] pw_frame[*] pw_bank pw_data[*]}]
set_output_delay -clock clk -max -51.23 [get_ports pw_ready]
set_output_delay -clock clk -min -393.79 [get_ports pw_ready]

# pixel out
set_input_delay -clock clk -max 921.23 [get_ports px_ready]
set_input_delay -clock clk -min 393.79 [get_ports px_ready]
set_output_delay -clock clk -max 18.77 [get_ports {px_valid px_data[*] px_line px_frame}]
set_output_delay -clock clk -min -393.79 [get_ports {px_valid px_data[*] px_line px_frame}]

# register port
set_input_delay -clock clk_reg -max 4690.25 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay -clock clk_reg -min 166.95 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay -clock clk_reg -max 4309.75 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay -clock clk_reg -min -166.95 [get_ports {reg_ack reg_rdata[*]}]

# scan ports
# They carry data only in shift mode but reach scan inputs in this mode too.
# The last chain holds the clk_reg registers, the others the clk registers
# and the tiles.
set_input_delay -clock clk -max 921.23 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] \
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] \
    scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set_input_delay -clock clk -min 393.79 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] \
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] \
    scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set_output_delay -clock clk -max 18.77 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] \
    scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] \
    scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_output_delay -clock clk -min -393.79 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] \
    scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] \
    scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay -clock clk_reg -max 4690.25 [get_ports {scan_in[19]}]
set_input_delay -clock clk_reg -min 166.95 [get_ports {scan_in[19]}]
set_output_delay -clock clk_reg -max 4309.75 [get_ports {scan_out[19]}]
set_output_delay -clock clk_reg -min -166.95 [get_ports {scan_out[19]}]
