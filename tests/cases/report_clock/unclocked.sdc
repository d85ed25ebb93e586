# ECC tile, clock on a port that reaches no register clock pin

create_clock -name mclk -period 909 [get_ports rst_n]
