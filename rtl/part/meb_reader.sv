module meb_reader (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rd_start,
  input  logic [1:0]      rd_slot,
  input  logic            rd_ready,
  output logic [39:0]     rd_data,
  output logic            rd_valid,
  output logic            rd_last,
  input  logic [3:0]      slot_closed,
  input  logic [3:0][7:0] event_offset,
  output logic [1:0]      bank_rd_en,
  output logic [8:0]      bank_rd_addr,
  input  logic [46:0]     bank0_rd_data,
  input  logic [46:0]     bank1_rd_data,
  output logic            ecc_corrected,
  output logic            ecc_uncorrectable,
  output logic            active
);

  typedef enum logic [1:0] {
    KIND_DATA    = 2'd0,
    KIND_CLUSTER = 2'd1,
    KIND_EVENT   = 2'd2
  } kind_t;

  // output ring plus the output register
  localparam int unsigned RING_DEPTH = 8;
  localparam logic [3:0] CREDITS_FULL = 4'd9;

  logic        busy;
  logic [1:0]  slot;
  logic        finished;
  logic        walk_active;
  logic        fill_reason_base;

  // next trailer and reads ahead
  logic        next_valid;
  logic        next_event;
  logic [7:0]  next_offset;
  logic [7:0]  trailer_offset;
  logic [7:0]  ahead_offset;
  logic [2:0]  ahead_left;
  logic [1:0]  ahead_index;

  // read pipeline tags: port b address, macro output, capture, corrected word
  logic [3:0]  tag_valid;
  kind_t       tag_kind [4];
  logic [1:0]  tag_index [4];

  logic [39:0] bank0_word;
  logic        bank0_corrected;
  logic        bank0_uncorrectable;
  logic [39:0] bank1_word;
  logic        bank1_corrected;
  logic        bank1_uncorrectable;

  logic [39:0] word;
  logic        word_corrected;
  logic        word_uncorrectable;

  // count and credits
  logic [8:0]  remaining;
  logic [3:0]  allowed;
  logic [3:0]  credits;

  logic [40:0] ring [RING_DEPTH];
  logic [2:0]  ring_write;
  logic [2:0]  ring_read;
  logic [3:0]  ring_count;

  logic        start;
  logic        can_issue;
  logic        issue_trailer;
  logic        issue_data;
  logic        issue_wanted;
  logic        pipe_empty;
  logic        fill;
  logic        take;
  logic        load_output;

  logic [8:0]  event_count;
  logic        event_last;
  logic [3:0]  rounded;
  logic [3:0]  step;
  logic        borrow;
  logic        at_base;
  logic [7:0]  next_value;
  logic        seen;
  logic        commit;
  logic        commit_last;
  logic [39:0] commit_word;
  logic        walk_stop;
  logic        walk_next;
  logic        stop_reason_base;
  logic        discard;
  logic        ring_push;
  logic [39:0] filler;

  logic        push_valid;
  logic        push_last;
  logic [39:0] push_word;

  // issue
  assign start = rd_start && !busy && slot_closed[rd_slot];
  assign can_issue = busy && !finished && (credits != 4'd0);
  assign issue_data = can_issue && (ahead_left != 3'd0);
  assign issue_trailer = can_issue && (ahead_left == 3'd0) && next_valid;
  assign issue_wanted = busy && !finished && ((ahead_left != 3'd0) || next_valid);
  assign pipe_empty = (tag_valid == 4'd0);
  assign fill = busy && !finished && !walk_active && pipe_empty && (ahead_left == 3'd0) && (credits != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rd_en <= 2'b00;
      ahead_left <= '0;
      ahead_index <= '0;
    end else begin
      bank_rd_en <= 2'b00;
      if (start) begin
        ahead_left <= 3'd0;
      end
      if (issue_trailer) begin
        bank_rd_en <= slot[1] ? 2'b10 : 2'b01;
        ahead_index <= 2'd0;
        if (next_event) begin
          ahead_left <= 3'd0;
        end else if (next_offset[7:2] != 6'd0) begin
          ahead_left <= 3'd4;
        end else begin
          ahead_left <= next_offset[2:0];
        end
      end else if (issue_data) begin
        bank_rd_en <= slot[1] ? 2'b10 : 2'b01;
        ahead_left <= ahead_left - 3'd1;
        ahead_index <= ahead_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_trailer) begin
      bank_rd_addr <= {slot[0], next_offset};
      trailer_offset <= next_offset;
      ahead_offset <= next_offset - 8'd1;
    end else if (issue_data) begin
      bank_rd_addr <= {slot[0], ahead_offset};
      ahead_offset <= ahead_offset - 8'd1;
    end
  end

  // tag pipeline beside the port b reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], issue_trailer || issue_data};
    end
  end

  always_ff @(posedge clk) begin
    tag_kind[0] <= issue_trailer ? (next_event ? KIND_EVENT : KIND_CLUSTER) : KIND_DATA;
    tag_index[0] <= ahead_index;
    for (int stage = 1; stage < 4; stage++) begin
      tag_kind[stage] <= tag_kind[stage - 1];
      tag_index[stage] <= tag_index[stage - 1];
    end
  end

  // correction, then bank select
  // each bank has its own decoder so that the select, which fans out widely,
  // settles beside the syndrome trees and not ahead of them
  meb_ecc_decode u_decode0 (
    .code(bank0_rd_data),
    .data(bank0_word),
    .corrected(bank0_corrected),
    .uncorrectable(bank0_uncorrectable)
  );

  meb_ecc_decode u_decode1 (
    .code(bank1_rd_data),
    .data(bank1_word),
    .corrected(bank1_corrected),
    .uncorrectable(bank1_uncorrectable)
  );

  always_ff @(posedge clk) begin
    word <= slot[1] ? bank1_word : bank0_word;
    word_corrected <= slot[1] ? bank1_corrected : bank0_corrected;
    word_uncorrectable <= slot[1] ? bank1_uncorrectable : bank0_uncorrectable;
  end

  // walk step: cluster length rounded up to words
  assign event_count = word_uncorrectable ? 9'd1 : word[8:0];
  assign event_last = event_count[8:1] == 8'd0;
  assign rounded = {1'b0, word[4:2]} + {3'd0, word[1:0] != 2'd0};
  assign step = (tag_kind[3] == KIND_EVENT) ? 4'd0 : rounded;
  assign borrow = {1'b0, trailer_offset} < {5'd0, step};
  assign at_base = trailer_offset == {4'd0, step};
  assign next_value = trailer_offset - {4'd0, step} - 8'd1;

  always_comb begin
    seen = 1'b0;
    commit = 1'b0;
    commit_last = (remaining == 9'd1);
    commit_word = word;
    walk_stop = 1'b0;
    walk_next = 1'b0;
    stop_reason_base = 1'b1;
    if (tag_valid[3] && !finished) begin
      case (tag_kind[3])
        KIND_EVENT: begin
          seen = 1'b1;
          commit = 1'b1;
          commit_last = event_last;
          if (word_uncorrectable) begin
            commit_word = {word[39:36], 1'b1, word[34:9], 9'd1};
          end
          walk_stop = at_base;
          walk_next = !at_base;
        end
        KIND_CLUSTER: begin
          seen = 1'b1;
          if (word_uncorrectable) begin
            walk_stop = 1'b1;
            stop_reason_base = 1'b0;
          end else if (borrow) begin
            walk_stop = 1'b1;
          end else begin
            commit = 1'b1;
            walk_stop = at_base;
            walk_next = !at_base;
          end
        end
        default: begin
          commit = ({2'd0, tag_index[3]} < allowed[3:0]);
          seen = commit;
        end
      endcase
    end
  end

  assign discard = tag_valid[3] && !commit;
  assign filler = {4'hF, 2'b00, !fill_reason_base, fill_reason_base, 32'd0};
  assign ring_push = commit || fill;

  // walk state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slot <= '0;
      finished <= 1'b0;
      walk_active <= 1'b0;
      next_valid <= 1'b0;
      next_event <= 1'b0;
      remaining <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        slot <= rd_slot;
        finished <= 1'b0;
        walk_active <= 1'b1;
        next_valid <= 1'b1;
        next_event <= 1'b1;
      end else if (busy && finished && pipe_empty && !push_valid && ring_count == 4'd0 && !rd_valid) begin
        busy <= 1'b0;
      end
      if (issue_trailer) begin
        next_valid <= 1'b0;
        next_event <= 1'b0;
      end
      if (walk_next) begin
        next_valid <= 1'b1;
      end
      if (walk_stop) begin
        walk_active <= 1'b0;
      end
      if (commit && tag_kind[3] == KIND_EVENT) begin
        remaining <= event_count - 9'd1;
      end else if (ring_push) begin
        remaining <= remaining - 9'd1;
      end
      if (ring_push && commit_last) begin
        finished <= 1'b1;
        walk_active <= 1'b0;
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      next_offset <= event_offset[rd_slot];
    end else if (walk_next) begin
      next_offset <= next_value;
    end
    if (walk_stop) begin
      fill_reason_base <= stop_reason_base;
    end
    if (tag_valid[3] && tag_kind[3] != KIND_DATA && !finished) begin
      allowed <= (commit && tag_kind[3] == KIND_CLUSTER) ? step : 4'd0;
    end
  end

  // credits cover the ring, the output register and every read in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDITS_FULL;
    end else begin
      credits <= credits
                 - {3'd0, issue_trailer || issue_data}
                 - {3'd0, fill}
                 + {3'd0, discard}
                 + {3'd0, take};
    end
  end

  // output ring
  assign take = rd_valid && rd_ready;
  assign load_output = (ring_count != 4'd0) && (!rd_valid || take);

  // registered push, so that the commit decision does not drive the ring enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= ring_push;
    end
  end

  always_ff @(posedge clk) begin
    push_last <= commit_last;
    push_word <= commit ? commit_word : filler;
    if (push_valid) begin
      ring[ring_write] <= {push_last, push_word};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write <= '0;
      ring_read <= '0;
      ring_count <= '0;
      rd_data <= '0;
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
    end else begin
      if (push_valid) begin
        ring_write <= ring_write + 3'd1;
      end
      if (load_output) begin
        ring_read <= ring_read + 3'd1;
        rd_data <= ring[ring_read][39:0];
        rd_last <= ring[ring_read][40];
        rd_valid <= 1'b1;
      end else if (take) begin
        rd_valid <= 1'b0;
        rd_last <= 1'b0;
      end
      ring_count <= ring_count + {3'd0, push_valid} - {3'd0, load_output};
    end
  end

  // error counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected <= seen && word_corrected;
      ecc_uncorrectable <= seen && word_uncorrectable;
    end
  end

  assign active = busy || ecc_corrected || ecc_uncorrectable;

  // loop turnaround, excused only by a read held back for want of buffer room
  logic [2:0] trailer_age;
  logic       credit_stall;
  logic [5:0] credits_total;

  assign credits_total = {2'd0, credits} + {2'd0, ring_count} + 6'(push_valid)
                         + 6'(tag_valid[0]) + 6'(tag_valid[1]) + 6'(tag_valid[2]) + 6'(tag_valid[3])
                         + 6'(rd_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailer_age <= '0;
      credit_stall <= 1'b0;
    end else begin
      a_turnaround : assert (!(walk_active && !credit_stall && trailer_age > 3'd5));
      a_credits : assert (credits_total == {2'd0, CREDITS_FULL});
      if (start) begin
        trailer_age <= '0;
        credit_stall <= 1'b0;
      end else if (tag_valid[0] && tag_kind[0] != KIND_DATA) begin
        trailer_age <= 3'd1;
        credit_stall <= issue_wanted && credits == 4'd0;
      end else begin
        if (trailer_age != 3'd7) begin
          trailer_age <= trailer_age + 3'd1;
        end
        if (issue_wanted && credits == 4'd0) begin
          credit_stall <= 1'b1;
        end
      end
    end
  end

endmodule
