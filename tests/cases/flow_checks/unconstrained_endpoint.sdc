# The tile's functional constraints with the output delay of res_valid taken off
source constraints/stsr_tile.func.sdc
unset_output_delay -clock clk [get_ports res_valid]
