# stsr_tile settings with a clock skew limit of 1 ps, which no tree meets
source $root/flow/stsr_tile.cfg.tcl
set clock_skew_limits {clk 1}
