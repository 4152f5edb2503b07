module ring_miter (
  input  logic            rst_n,
  input  logic            write,
  input  logic            copy,
  input  logic [7:0][9:0] write_data
);

  logic clk;

  formal_clock u_clock (.clk(clk));

  logic            ring_clk;
  logic [7:0][9:0] design_data;
  logic [7:0][9:0] mutant_data;

  // the partition's ring gate
  meb_clock_gate u_gate (
    .clk(clk),
    .en(write || copy),
    .test_en(1'b0),
    .gclk(ring_clk)
  );

  meb_ring u_design (
    .clk(ring_clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .write(write),
    .copy(copy),
    .write_data(write_data),
    .read_data(design_data)
  );

  meb_ring_mutant u_mutant (
    .clk(ring_clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .write(write),
    .copy(copy),
    .write_data(write_data),
    .read_data(mutant_data)
  );

  `include "proof_start.svh"

  // writes since reset, and a copy after the twelfth
  logic [3:0] writes;
  logic       defined;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      writes <= '0;
      defined <= 1'b0;
    end else begin
      if (write && writes != 4'd12) writes <= writes + 4'd1;
      if (copy && writes == 4'd12) defined <= 1'b1;
    end
  end

  // the Interface leaves the ring's output undefined until 12 frames have been accepted after a core reset
  always_comb begin
    if (defined) assert (design_data == mutant_data);
  end

  // induction invariants
  always_comb begin
    if (started) begin
      assert (u_design.pointer == u_mutant.pointer);
      assert (u_design.filled == u_mutant.filled);
      if (defined) assert (writes == 4'd12);
      assert (u_design.pointer != 12'd0 && (u_design.pointer & (u_design.pointer - 12'd1)) == 12'd0);
      if (writes != 4'd12) begin
        assert (u_design.pointer == 12'd1 << writes);
        assert (u_design.filled == u_design.pointer - 12'd1);
      end else begin
        assert (u_design.filled == '1);
      end
    end
  end

  for (genvar k = 0; k < 12; k++) begin : g_same
    always_comb if (started) assert (u_design.g_entry[k].value == u_mutant.g_entry[k].value);
  end

endmodule
