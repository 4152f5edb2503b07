module meb_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  // one more stage placed beside the partition, so that the reset crosses the strip
  // as a timed path to one register and not to the partition's whole reset tree
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
