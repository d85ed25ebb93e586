set "::so::activity(mclk)" {2.2e+09 0.5}
set "::so::activity(rst_n)" {0 1}
set "::so::activity(scan_clk)" {2.0e+08
