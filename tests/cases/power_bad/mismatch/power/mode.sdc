create_clock -name clk -period 1.000000000 [get_ports {clk}]
