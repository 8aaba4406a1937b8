# gated_flop, scan shift mode as the top's (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]

# test controls
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set_input_delay 4500 -clock clk [get_ports {enable scan_in d}]
set_output_delay 4500 -clock clk [get_ports q]
