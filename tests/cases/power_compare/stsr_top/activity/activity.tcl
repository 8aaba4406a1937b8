set "::so::activity(clk)" {2.37812e+09 0.5}
set "::so::activity(px_ready)" {1e+08 0.5}
