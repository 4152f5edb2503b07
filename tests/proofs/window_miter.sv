module window_miter (
  input  logic              rst_n,
  input  logic              open_request,
  input  logic [1:0]        open_slot,
  input  logic              abort_request,
  input  logic              accepted,
  input  logic [3:0]        phase,
  input  logic [15:0]       frame_count,
  input  logic [6:0]        window_length,
  input  logic              lanes_empty,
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

  logic        design_window_clk;
  logic        design_busy;
  logic        design_active;
  logic        design_last_frame;
  logic [6:0]  design_index;
  logic        design_discard;
  logic        win_open;
  logic [1:0]  win_slot;
  logic [15:0] win_time;
  logic        win_done;
  logic        win_abort;
  logic        win_discarded;

  logic        mutant_window_clk;
  logic        mutant_busy;
  logic        mutant_active;
  logic        mutant_last_frame;
  logic [6:0]  mutant_index;
  logic        mutant_discard;
  logic        mutant_open;
  logic [1:0]  mutant_slot;
  logic [15:0] mutant_time;
  logic        mutant_done;
  logic        mutant_abort;
  logic        mutant_discarded;

  // the partition's window gate
  meb_clock_gate u_design_gate (.clk(clk), .en(design_busy || open_request), .test_en(1'b0),
                                .gclk(design_window_clk));
  meb_clock_gate u_mutant_gate (.clk(clk), .en(mutant_busy || open_request), .test_en(1'b0),
                                .gclk(mutant_window_clk));

  meb_window u_design_window (
    .clk(design_window_clk),
    .rst_n(rst_n),
    .open_request(open_request),
    .open_slot(open_slot),
    .abort_request(abort_request),
    .accepted(accepted),
    .phase(phase),
    .frame_count(frame_count),
    .window_length(window_length),
    .slot_closed(design_closed),
    .lanes_empty(lanes_empty),
    .former_idle(lanes_empty),
    .busy(design_busy),
    .frame_active(design_active),
    .frame_last(design_last_frame),
    .frame_index(design_index),
    .discard(design_discard),
    .win_open(win_open),
    .win_slot(win_slot),
    .win_time(win_time),
    .win_done(win_done),
    .win_abort(win_abort),
    .win_discarded(win_discarded)
  );

  meb_window_mutant u_mutant_window (
    .clk(mutant_window_clk),
    .rst_n(rst_n),
    .open_request(open_request),
    .open_slot(open_slot),
    .abort_request(abort_request),
    .accepted(accepted),
    .phase(phase),
    .frame_count(frame_count),
    .window_length(window_length),
    .slot_closed(mutant_closed),
    .lanes_empty(lanes_empty),
    .former_idle(lanes_empty),
    .busy(mutant_busy),
    .frame_active(mutant_active),
    .frame_last(mutant_last_frame),
    .frame_index(mutant_index),
    .discard(mutant_discard),
    .win_open(mutant_open),
    .win_slot(mutant_slot),
    .win_time(mutant_time),
    .win_done(mutant_done),
    .win_abort(mutant_abort),
    .win_discarded(mutant_discarded)
  );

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
    .win_open(mutant_open),
    .win_slot(mutant_slot),
    .win_time(mutant_time),
    .win_done(mutant_done),
    .win_abort(mutant_abort),
    .win_discarded(mutant_discarded),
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

  // Reads return only what the banks hold, and every bank write is compared, so the readers stay idle.
  always_comb assume (!rd_start);

`ifdef ABORT_THEN_EVENT
  // a window aborted before its opening frame, then a later window's event trailer written within the bound
  logic aborted_early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) aborted_early <= 1'b0;
    else if (u_design_window.state == 3'd1 && abort_request) aborted_early <= 1'b1;
  end

  always_comb cover (aborted_early && u_design.u_writer.close_trailer);
`endif

  always_comb begin
    if (rst_n) begin
      assert (design_busy == mutant_busy);
      assert (design_active == mutant_active);
      assert (design_last_frame == mutant_last_frame);
      assert (design_index == mutant_index);
      assert (design_discard == mutant_discard);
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
