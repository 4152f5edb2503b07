// rd_last comes from a flop that the reset never reaches, so it stays unknown
module meb_part (clk_core, rst_n, slot_closed, rd_valid, rd_last, cfg_ack);
  input clk_core;
  input rst_n;
  output [3:0] slot_closed;
  output rd_valid;
  output rd_last;
  output cfg_ack;
  wire low;
  wire high;

  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_dfrbpq_1 closed0 (.Q(slot_closed[0]), .CLK(clk_core), .D(low), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 closed1 (.Q(slot_closed[1]), .CLK(clk_core), .D(low), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 closed2 (.Q(slot_closed[2]), .CLK(clk_core), .D(low), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 closed3 (.Q(slot_closed[3]), .CLK(clk_core), .D(low), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 valid (.Q(rd_valid), .CLK(clk_core), .D(low), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 last (.Q(rd_last), .CLK(clk_core), .D(rd_last), .RESET_B(high));
  sg13g2_dfrbpq_1 ack (.Q(cfg_ack), .CLK(clk_core), .D(low), .RESET_B(rst_n));
endmodule
