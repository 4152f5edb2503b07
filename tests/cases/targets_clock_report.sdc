# the clock arrives with 0.2 ns of slew against a limit of 0.1 ns on clock paths
create_clock -name clk -period 8.680 [get_ports clk]
set_input_transition 0.2 [get_ports clk]
set_max_transition -clock_path 0.1 [get_clocks clk]
