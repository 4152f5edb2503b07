module meb_merge_fifo (
  // write side, clk_core
  input  logic        wr_clk,
  input  logic        wr_flag_clk,
  input  logic        wr_rst_n,
  input  logic        push,
  input  logic [40:0] push_data,
  output logic        space_ok,
  output logic        wr_busy,
  // read side, clk_up
  input  logic        rd_clk,
  input  logic        rd_flag_clk,
  input  logic        rd_rst_n,
  input  logic        rd_room,
  output logic        rd_issue,
  output logic        capture_valid,
  output logic [40:0] capture_data,
  output logic        has_data
);

  // words of room kept back for the merger's words in flight
  localparam logic [8:0] FILL_LIMIT = 9'd240;

  logic [8:0]  wr_ptr;
  logic [8:0]  wr_gray;
  logic [8:0]  wr_ptr_next;
  logic        wr_en_q;
  logic [40:0] wr_data_q;
  logic [8:0]  rd_gray_sync;
  logic [8:0]  rd_ptr_sync;
  logic [8:0]  fill;

  logic [8:0]  rd_ptr;
  logic [8:0]  rd_gray;
  logic [8:0]  wr_gray_sync;
  logic [8:0]  wr_ptr_sync;
  logic        issue_q;
  logic [31:0] macro_lo;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] macro_hi;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [8:0] gray_to_bin(input logic [8:0] gray);
    logic [8:0] bin;
    bin[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      bin[i] = bin[i + 1] ^ gray[i];
    end
    return bin;
  endfunction

  // write stage, right at the macro pins
  assign wr_ptr_next = wr_ptr + 9'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr <= 9'd0;
      wr_gray <= 9'd0;
      wr_en_q <= 1'b0;
    end else begin
      wr_en_q <= push;
      // the pointer moves with the macro write
      if (wr_en_q) begin
        wr_ptr <= wr_ptr_next;
        wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      wr_data_q <= push_data;
    end
  end

  assign wr_busy = wr_en_q;

  meb_sram_256x32 u_fifo_lo (
    .wr_clk (wr_clk),
    .wr_en  (wr_en_q),
    .wr_addr(wr_ptr[7:0]),
    .wr_data(wr_data_q[31:0]),
    .rd_clk (rd_clk),
    .rd_en  (rd_issue),
    .rd_addr(rd_ptr[7:0]),
    .rd_data(macro_lo)
  );

  meb_sram_256x32 u_fifo_hi (
    .wr_clk (wr_clk),
    .wr_en  (wr_en_q),
    .wr_addr(wr_ptr[7:0]),
    .wr_data({23'h000000, wr_data_q[40:32]}),
    .rd_clk (rd_clk),
    .rd_en  (rd_issue),
    .rd_addr(rd_ptr[7:0]),
    .rd_data(macro_hi)
  );

  // write side flags
  for (genvar i = 0; i < 9; i++) begin : g_rd_sync
    meb_sync u_sync (
      .clk  (wr_flag_clk),
      .rst_n(wr_rst_n),
      .d    (rd_gray[i]),
      .q    (rd_gray_sync[i])
    );
  end

  assign fill = wr_ptr - rd_ptr_sync;

  always_ff @(posedge wr_flag_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_ptr_sync <= 9'd0;
      space_ok <= 1'b0;
    end else begin
      rd_ptr_sync <= gray_to_bin(rd_gray_sync);
      space_ok <= fill <= FILL_LIMIT;
    end
  end

  // read side flags
  for (genvar i = 0; i < 9; i++) begin : g_wr_sync
    meb_sync u_sync (
      .clk  (rd_flag_clk),
      .rst_n(rd_rst_n),
      .d    (wr_gray[i]),
      .q    (wr_gray_sync[i])
    );
  end

  always_ff @(posedge rd_flag_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_ptr_sync <= 9'd0;
    end else begin
      wr_ptr_sync <= gray_to_bin(wr_gray_sync);
    end
  end

  assign has_data = wr_ptr_sync != rd_ptr;

  // read stage, an entry only after its pointer has crossed
  assign rd_issue = has_data && rd_room;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr <= 9'd0;
      rd_gray <= 9'd0;
      issue_q <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (rd_issue) begin
        rd_ptr <= rd_ptr + 9'd1;
      end
      // follows the macro read by one edge
      rd_gray <= rd_ptr ^ (rd_ptr >> 1);
      issue_q <= rd_issue;
      capture_valid <= issue_q;
    end
  end

  always_ff @(posedge rd_clk) begin
    capture_data <= {macro_hi[8:0], macro_lo};
  end

  /* verilator lint_off SYNCASYNCNET */
  a_no_overflow: assert property (@(posedge wr_clk) disable iff (!wr_rst_n) !wr_en_q || fill != 9'd256);
  /* verilator lint_on SYNCASYNCNET */

endmodule
