create_clock -name clk -period 0.853 [get_ports clk]
