module meb_part (clk_core, rst_n, data_in, data_out);
  input clk_core;
  input rst_n;
  input data_in;
  output data_out;
  wire inverted;
  wire restored;
  wire held;

  sg13g2_inv_1 first (.A(data_in), .Y(inverted));
  sg13g2_inv_1 second (.A(inverted), .Y(restored));
  sg13g2_dfrbpq_1 stage (.Q(held), .CLK(clk_core), .D(restored), .RESET_B(rst_n));
  sg13g2_buf_1 drive (.A(held), .X(data_out));
endmodule
