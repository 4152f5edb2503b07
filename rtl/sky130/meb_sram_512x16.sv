module meb_sram_512x16 (
  input  logic         wr_clk,
  input  logic         wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic         rd_clk,
  input  logic         rd_en,
  input  logic [8:0]  rd_addr,
  output logic [15:0] rd_data
);

  logic [31:0] port0_dout;
  logic [31:0] port1_dout;

  // port 0 writes only, port 1 reads only
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(wr_clk),
    .csb0(~wr_en),
    .web0(1'b0),
    .wmask0(4'hf),
    .addr0(wr_addr),
    .din0({{(32-16){1'b0}}, wr_data}),
    .dout0(port0_dout),
    .clk1(rd_clk),
    .csb1(~rd_en),
    .addr1(rd_addr),
    .dout1(port1_dout)
  );

  assign rd_data = port1_dout[15:0];

endmodule
