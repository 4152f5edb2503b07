// a two-bit counter whose idle trace toggles as often as its workload trace
module counter (clk, count);
  input clk;
  output [1:0] count;
  wire high;
  wire next0;
  wire next1;

  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_inv_1 invert0 (.A(count[0]), .Y(next0));
  sg13g2_xor2_1 carry1 (.A(count[0]), .B(count[1]), .X(next1));
  sg13g2_dfrbpq_1 bit0 (.Q(count[0]), .CLK(clk), .D(next0), .RESET_B(high));
  sg13g2_dfrbpq_1 bit1 (.Q(count[1]), .CLK(clk), .D(next1), .RESET_B(high));
endmodule
