module store_miter (
  input  logic              rst_n,
  input  logic              win_open,
  input  logic [1:0]        win_slot,
  input  logic [15:0]       win_time,
  input  logic              win_done,
  input  logic              win_abort,
  input  logic              win_discarded,
  input  logic [7:0]        lane_valid,
  input  logic [7:0][39:0]  lane_word,
  input  logic [7:0]        lane_trailer,
  input  logic [7:0][2:0]   lane_words,
  input  logic              free_valid,
  input  logic [1:0]        free_slot,
  input  logic              rd_start,
  input  logic [1:0]        rd_slot,
  input  logic              rd_ready,
  input  logic [15:0]       ecc_test
);

  logic clk;

  formal_clock u_clock (.clk(clk));

  logic [7:0]  design_pop;
  logic [3:0]  design_closed;
  logic [39:0] design_data;
  logic        design_valid;
  logic        design_last;
  logic        design_used;
  logic        design_corrected;
  logic        design_uncorrectable;
  logic        design_truncated;

  logic [7:0]  mutant_pop;
  logic [3:0]  mutant_closed;
  logic [39:0] mutant_data;
  logic        mutant_valid;
  logic        mutant_last;
  logic        mutant_used;
  logic        mutant_corrected;
  logic        mutant_uncorrectable;
  logic        mutant_truncated;

  meb_event_store u_design (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .win_open(win_open),
    .win_slot(win_slot),
    .win_time(win_time),
    .win_done(win_done),
    .win_abort(win_abort),
    .win_discarded(win_discarded),
    .lane_valid(lane_valid),
    .lane_word(lane_word),
    .lane_trailer(lane_trailer),
    .lane_words(lane_words),
    .lane_pop(design_pop),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .slot_closed(design_closed),
    .rd_start(rd_start),
    .rd_slot(rd_slot),
    .rd_ready(rd_ready),
    .rd_data(design_data),
    .rd_valid(design_valid),
    .rd_last(design_last),
    .ecc_test(ecc_test),
    .ecc_test_used(design_used),
    .ecc_corrected(design_corrected),
    .ecc_uncorrectable(design_uncorrectable),
    .event_truncated(design_truncated)
  );

  meb_event_store_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .win_open(win_open),
    .win_slot(win_slot),
    .win_time(win_time),
    .win_done(win_done),
    .win_abort(win_abort),
    .win_discarded(win_discarded),
    .lane_valid(lane_valid),
    .lane_word(lane_word),
    .lane_trailer(lane_trailer),
    .lane_words(lane_words),
    .lane_pop(mutant_pop),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .slot_closed(mutant_closed),
    .rd_start(rd_start),
    .rd_slot(rd_slot),
    .rd_ready(rd_ready),
    .rd_data(mutant_data),
    .rd_valid(mutant_valid),
    .rd_last(mutant_last),
    .ecc_test(ecc_test),
    .ecc_test_used(mutant_used),
    .ecc_corrected(mutant_corrected),
    .ecc_uncorrectable(mutant_uncorrectable),
    .event_truncated(mutant_truncated)
  );

  `include "proof_start.svh"

  // The merger reads only a slot whose window ended with an event trailer, as an aborted slot is freed and never
  // queued. It reads the three other partitions between two segments of one partition, each for at least nine
  // cycles, so a partition sees no rd_start within 16 cycles of its last word.
  logic [3:0] readable;
  logic [4:0] quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readable <= '0;
      quiet <= 5'd31;
    end else begin
      if (free_valid) readable[free_slot] <= 1'b0;
      if (u_design.u_writer.close_trailer) readable[u_design.u_writer.slot] <= 1'b1;
      if (design_valid && design_last && rd_ready) begin
        quiet <= '0;
      end else if (quiet != 5'd31) begin
        quiet <= quiet + 5'd1;
      end
    end
  end

  always_comb begin
    if (rd_start) assume (readable[rd_slot] && quiet >= 5'd16);
  end

  always_comb begin
    if (rst_n) begin
      assert (design_pop == mutant_pop);
      assert (design_closed == mutant_closed);
      assert (design_data == mutant_data);
      assert (design_valid == mutant_valid);
      assert (design_last == mutant_last);
      assert (design_used == mutant_used);
      assert (design_corrected == mutant_corrected);
      assert (design_uncorrectable == mutant_uncorrectable);
      assert (design_truncated == mutant_truncated);
      assert (u_design.bank_wr_en == u_mutant.bank_wr_en);
      if (u_design.bank_wr_en != 2'b00) begin
        assert (u_design.bank_wr_addr == u_mutant.bank_wr_addr);
        assert (u_design.bank_wr_data == u_mutant.bank_wr_data);
      end
    end
  end

endmodule
