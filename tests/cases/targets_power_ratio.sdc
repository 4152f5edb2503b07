create_clock -name clk -period 8.680 [get_ports clk]
set_load 0.020 [all_outputs]
