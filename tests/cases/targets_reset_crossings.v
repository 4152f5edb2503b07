// flag is cleared by rst_b_n through its clk_a copy and read by state, which only rst_a_n clears,
// and late runs on clk_b but is released by the clk_a synchronizer
module reset_case (clk_a, clk_b, rst_a_n, rst_b_n, test_mode, state_out, late_out, sync_out);
  input clk_a;
  input clk_b;
  input rst_a_n;
  input rst_b_n;
  input test_mode;
  output state_out;
  output late_out;
  output sync_out;
  wire high;
  wire a_stage1;
  wire a_rst_n;
  wire ba_stage1;
  wire ba_rst_n;
  wire b_stage1;
  wire b_rst_n;
  wire both_rst_n;
  wire gated_clk;
  wire ptr;
  wire ptr_next;
  wire ptr_stage1;
  wire flag;

  sg13g2_tiehi tie_high (.L_HI(high));

  // reset synchronizers: rst_a_n in clk_a, rst_b_n in clk_a and in clk_b
  sg13g2_dfrbpq_1 a_sync1 (.Q(a_stage1), .CLK(clk_a), .D(high), .RESET_B(rst_a_n));
  sg13g2_dfrbpq_1 a_sync2 (.Q(a_rst_n), .CLK(clk_a), .D(a_stage1), .RESET_B(rst_a_n));
  sg13g2_dfrbpq_1 ba_sync1 (.Q(ba_stage1), .CLK(clk_a), .D(high), .RESET_B(rst_b_n));
  sg13g2_dfrbpq_1 ba_sync2 (.Q(ba_rst_n), .CLK(clk_a), .D(ba_stage1), .RESET_B(rst_b_n));
  sg13g2_dfrbpq_1 b_sync1 (.Q(b_stage1), .CLK(clk_b), .D(high), .RESET_B(rst_b_n));
  sg13g2_dfrbpq_1 b_sync2 (.Q(b_rst_n), .CLK(clk_b), .D(b_stage1), .RESET_B(rst_b_n));
  sg13g2_and2_1 both_resets (.A(a_rst_n), .B(ba_rst_n), .X(both_rst_n));

  // a pointer that both resets clear, through a synchronizer into clk_b
  sg13g2_inv_1 ptr_invert (.A(ptr), .Y(ptr_next));
  sg13g2_dfrbpq_1 ptr_reg (.Q(ptr), .CLK(clk_a), .D(ptr_next), .RESET_B(both_rst_n));
  sg13g2_dfrbpq_1 ptr_sync1 (.Q(ptr_stage1), .CLK(clk_b), .D(ptr), .RESET_B(b_rst_n));
  sg13g2_dfrbpq_1 ptr_sync2 (.Q(sync_out), .CLK(clk_b), .D(ptr_stage1), .RESET_B(b_rst_n));

  // the faults
  sg13g2_dfrbpq_1 flag_reg (.Q(flag), .CLK(clk_a), .D(ptr), .RESET_B(both_rst_n));
  sg13g2_slgcp_1 state_gate (.GATE(high), .SCE(test_mode), .CLK(clk_a), .GCLK(gated_clk));
  sg13g2_dfrbpq_1 state_reg (.Q(state_out), .CLK(gated_clk), .D(flag), .RESET_B(a_rst_n));
  sg13g2_dfrbpq_1 late_reg (.Q(late_out), .CLK(clk_b), .D(sync_out), .RESET_B(a_rst_n));
endmodule
