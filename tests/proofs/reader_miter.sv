module reader_miter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rd_start,
  input  logic [1:0]      rd_slot,
  input  logic            rd_ready,
  input  logic [3:0]      slot_closed,
  input  logic [3:0][7:0] event_offset
);

  // The store's gate stops the reader's clock only while the reader is idle, so the reader runs on a free clock here,
  // one cycle a step. Both sides read one event buffer of arbitrary contents, never written during a read.
  logic [46:0] words [1024];

  logic [39:0] design_data;
  logic        design_valid;
  logic        design_last;
  logic        design_corrected;
  logic        design_uncorrectable;
  logic        design_active;
  logic [1:0]  design_rd_en;
  logic [8:0]  design_rd_addr;
  logic [46:0] design_macro [2];
  logic [46:0] design_capture [2];

  logic [39:0] mutant_data;
  logic        mutant_valid;
  logic        mutant_last;
  logic        mutant_corrected;
  logic        mutant_uncorrectable;
  logic        mutant_active;
  logic [1:0]  mutant_rd_en;
  logic [8:0]  mutant_rd_addr;
  logic [46:0] mutant_macro [2];
  logic [46:0] mutant_capture [2];

  // each bank's macro output, loaded on a read, and its capture register
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (design_rd_en[bank]) design_macro[bank] <= words[{bank[0], design_rd_addr}];
      if (mutant_rd_en[bank]) mutant_macro[bank] <= words[{bank[0], mutant_rd_addr}];
      design_capture[bank] <= design_macro[bank];
      mutant_capture[bank] <= mutant_macro[bank];
    end
  end

  meb_reader u_design (
    .clk(clk),
    .rst_n(rst_n),
    .rd_start(rd_start),
    .rd_slot(rd_slot),
    .rd_ready(rd_ready),
    .rd_data(design_data),
    .rd_valid(design_valid),
    .rd_last(design_last),
    .slot_closed(slot_closed),
    .event_offset(event_offset),
    .bank_rd_en(design_rd_en),
    .bank_rd_addr(design_rd_addr),
    .bank0_rd_data(design_capture[0]),
    .bank1_rd_data(design_capture[1]),
    .ecc_corrected(design_corrected),
    .ecc_uncorrectable(design_uncorrectable),
    .active(design_active)
  );

  meb_reader_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .rd_start(rd_start),
    .rd_slot(rd_slot),
    .rd_ready(rd_ready),
    .rd_data(mutant_data),
    .rd_valid(mutant_valid),
    .rd_last(mutant_last),
    .slot_closed(slot_closed),
    .event_offset(event_offset),
    .bank_rd_en(mutant_rd_en),
    .bank_rd_addr(mutant_rd_addr),
    .bank0_rd_data(mutant_capture[0]),
    .bank1_rd_data(mutant_capture[1]),
    .ecc_corrected(mutant_corrected),
    .ecc_uncorrectable(mutant_uncorrectable),
    .active(mutant_active)
  );

  `include "proof_start.svh"

  // The merger starts only a closed slot, and reads the three other partitions between two segments of one
  // partition, each for at least nine cycles, so a partition sees no rd_start within 16 cycles of its last word.
  logic [4:0] quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 5'd31;
    end else if (design_valid && design_last && rd_ready) begin
      quiet <= '0;
    end else if (quiet != 5'd31) begin
      quiet <= quiet + 5'd1;
    end
  end

  always_comb begin
    if (rd_start) assume (slot_closed[rd_slot] && quiet >= 5'd16);
  end

`ifdef NO_FILLER
  // The segment has no filler words, as in every slot that the writer fills and that holds no uncorrectable cluster
  // trailer.
  always_comb assume (!(design_valid && design_data[39:36] == 4'hF));
`endif

  always_comb begin
    if (rst_n) begin
      assert (design_data == mutant_data);
      assert (design_valid == mutant_valid);
      assert (design_last == mutant_last);
      assert (design_corrected == mutant_corrected);
      assert (design_uncorrectable == mutant_uncorrectable);
    end
  end

endmodule
