module meb_ring #(
  parameter int PRETRIG_DEPTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             write,
  input  logic             copy,
  input  logic [7:0][9:0]  write_data,
  output logic [7:0][9:0]  read_data
);

  // the entry array spans the full pointer range, entries beyond the depth read as zero
  logic [3:0]               pointer;
  logic [15:0]              filled;
  logic [PRETRIG_DEPTH-1:0] entry_clock;
  logic [7:0][9:0]          entry [16];

  // one write pointer for all channels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 4'd0;
      filled <= '0;
    end else if (write) begin
      pointer <= pointer == 4'(PRETRIG_DEPTH - 1) ? 4'd0 : pointer + 4'd1;
      filled[pointer] <= 1'b1;
    end
  end

  // entries, each behind its own gate
  for (genvar k = PRETRIG_DEPTH; k < 16; k++) begin : g_unused
    assign entry[k] = '0;
  end

  for (genvar k = 0; k < PRETRIG_DEPTH; k++) begin : g_entry
    logic [7:0][9:0] value;

    meb_clock_gate u_gate (
      .clk(clk),
      .en(write && pointer == 4'(k)),
      .test_en(test_mode),
      .gclk(entry_clock[k])
    );

    always_ff @(posedge entry_clock[k]) begin
      if (write && pointer == 4'(k)) begin
        value <= write_data;
      end
    end

    assign entry[k] = value;
  end

  // the oldest entry is copied out in the cycle after the write, so the former reads it from flip-flops through the next frame;
  // entries have no reset, and one not yet written since reset reads as zero so that no unknown value reaches the former
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (copy) begin
      read_data <= filled[pointer] ? entry[pointer] : '0;
    end
  end

  a_depth: assert property (@(posedge clk) PRETRIG_DEPTH >= 8 && PRETRIG_DEPTH <= 16);

endmodule
