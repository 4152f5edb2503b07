// read with the formal front end, which knows the global clock

module formal_clock (output reg clk);
  // high first, so that a reset asserted in the first low phase acts before the first rising edge
  initial clk = 1'b1;
  always @($global_clock) clk <= !clk;
endmodule

module formal_past (input d, output reg q);
  initial q = 1'b0;
  always @($global_clock) q <= d;
endmodule
