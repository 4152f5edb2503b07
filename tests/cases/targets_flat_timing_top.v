module meb_top (clk_core, rst_core_n, data_in, data_out);
  input clk_core;
  input rst_core_n;
  input data_in;
  output data_out;
  wire launched;
  wire [3:0] chained;

  sg13g2_dfrbpq_1 launch (.Q(launched), .CLK(clk_core), .D(data_in), .RESET_B(rst_core_n));
  meb_part u_part0 (.clk_core(clk_core), .rst_n(rst_core_n), .data_in(launched), .data_out(chained[0]));
  meb_part u_part1 (.clk_core(clk_core), .rst_n(rst_core_n), .data_in(chained[0]), .data_out(chained[1]));
  meb_part u_part2 (.clk_core(clk_core), .rst_n(rst_core_n), .data_in(chained[1]), .data_out(chained[2]));
  meb_part u_part3 (.clk_core(clk_core), .rst_n(rst_core_n), .data_in(chained[2]), .data_out(chained[3]));
  sg13g2_dfrbpq_1 capture (.Q(data_out), .CLK(clk_core), .D(chained[3]), .RESET_B(rst_core_n));
endmodule
