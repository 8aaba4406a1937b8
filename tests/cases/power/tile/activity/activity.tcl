set "::so::activity(clk)" {2.12535e+09 0.5}
set "::so::activity(bc_valid)" {0 1}
