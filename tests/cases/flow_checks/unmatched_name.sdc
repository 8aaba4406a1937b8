# The tile's functional constraints with one exception on a port that the tile does not have
source constraints/stsr_tile.func.sdc
set_false_path -hold -from [get_ports bc_start]
