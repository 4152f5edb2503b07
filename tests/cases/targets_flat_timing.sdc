# a 0.3 ns clock, which no path between two flops through the partitions can meet;
# the partition SPEF loads two nets of each copy with 0.5 pF
create_clock -name clk_core -period 0.3 [get_ports clk_core]
set_input_delay 0.0 -clock clk_core [get_ports {data_in rst_core_n}]
set_output_delay 0.0 -clock clk_core [get_ports data_out]
