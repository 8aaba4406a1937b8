# stsr_top functional constraints with a setup uncertainty of 700 ps, which
# leaves no register-to-register path enough of the 841 ps period. Read from
# the top of the repository.
source constraints/stsr_top.func.sdc
set_clock_uncertainty -setup 700 [get_clocks clk]
