module meb_reset_copy (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synced;

  // follows rst_in_n two edges of clk late, and the domain's own reset clears it at once
  meb_sync u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (rst_in_n),
    .q    (synced)
  );

  // the tester drives the raw reset in test mode. Written as gates, since synthesis builds a choice between two
  // asynchronous signals glitch-free, with a term that passes the raw reset outside test mode as well
  assign rst_out_n = (test_mode & rst_in_n) | (!test_mode & synced);

endmodule
