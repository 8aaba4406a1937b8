# stsr_tile, functional mode (ps, fF)

# clock
create_clock -name clk -period 841 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Scan and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# Timing models of the tile are written without drivers, which would else be
# counted into every arc.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets
# Every tile port is registered at the tile edge, so the top's transport gets
# most of the cycle. A top register (about 50 ps clock to output at SS) and
# repeaters over up to 350 um deliver an input by 620 ps after the mean clock
# arrival, which leaves the tile 841 - 28 - 620 = 193 ps for its input buffer.
# Outputs leave 150 ps after the clock (output delay 841 - 28 - 150 = 663 ps),
# and the top has the rest for the way to its own register.
# The broadcast changes no earlier than 30 ps after the mean arrival, since
# it leaves a top register (clock to output over 15 ps at FF) through
# repeaters. With 0 ps the tile put about 315 hold buffers on its input
# paths, all 16 copies of them switching with the pixels.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast
set broadcast [get_ports {bc_pixels* bc_weight* bc_frame* bc_row* bc_first bc_valid bc_phase bc_steer*}]
set_input_delay {*}$outside -max 620 $broadcast
set_input_delay {*}$outside -min 30 $broadcast

# lane, reset and scan input
set static [get_ports {lane* rst_n scan_in}]
set_input_delay {*}$outside -max 620 $static
set_input_delay {*}$outside -min 0 $static

# result and scan output
set results [get_ports {res_valid res_pixel* scan_out}]
set_output_delay {*}$outside -max 663 $results
set_output_delay {*}$outside -min 0 $results
