create_clock -name clk -period 8.51 [get_ports clk]
