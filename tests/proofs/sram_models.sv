module meb_sram_512x32 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] words [512];

  always_ff @(posedge wr_clk) begin
    if (wr_en) words[wr_addr] <= wr_data;
  end

  // port B holds its output between reads, as the macro does
  always_ff @(posedge rd_clk) begin
    if (rd_en) rd_data <= words[rd_addr];
  end

endmodule

module meb_sram_512x16 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [15:0] rd_data
);

  logic [15:0] words [512];

  always_ff @(posedge wr_clk) begin
    if (wr_en) words[wr_addr] <= wr_data;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_en) rd_data <= words[rd_addr];
  end

endmodule
