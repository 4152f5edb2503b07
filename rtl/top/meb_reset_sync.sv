module meb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  // asserted at once, released after two edges of clk
  meb_sync u_sync (
    .clk  (clk),
    .rst_n(rst_in_n),
    .d    (1'b1),
    .q    (released)
  );

  // the tester drives the raw reset in test mode. Written as gates, since synthesis builds a choice between two
  // asynchronous signals glitch-free, with a term that passes the raw reset outside test mode as well
  assign rst_out_n = (test_mode & rst_in_n) | (!test_mode & released);

endmodule
