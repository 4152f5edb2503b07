module meb_writer (
  input  logic             clk,
  input  logic             status_clk,
  input  logic             rst_n,
  input  logic             win_open,
  input  logic [1:0]       win_slot,
  input  logic [15:0]      win_time,
  input  logic             win_done,
  input  logic             win_abort,
  input  logic             win_discarded,
  input  logic [7:0]       lane_valid,
  input  logic [7:0][39:0] lane_word,
  input  logic [7:0]       lane_trailer,
  input  logic [7:0][2:0]  lane_words,
  output logic [7:0]       lane_pop,
  input  logic             free_valid,
  input  logic [1:0]       free_slot,
  output logic [3:0]       slot_closed,
  output logic [3:0][7:0]  event_offset,
  input  logic [15:0]      ecc_test,
  output logic             ecc_test_used,
  output logic             event_truncated,
  output logic [1:0]       bank_wr_en,
  output logic [8:0]       bank_wr_addr,
  output logic [46:0]      bank_wr_data,
  output logic             active
);

  typedef enum logic [2:0] {
    STATE_IDLE  = 3'd0,
    STATE_OPEN  = 3'd1,
    STATE_DRAIN = 3'd2,
    STATE_CLOSE = 3'd3,
    STATE_ABORT = 3'd4
  } state_t;

  typedef enum logic [1:0] {
    KIND_CLUSTER = 2'd0,
    KIND_DATA    = 2'd1,
    KIND_EVENT   = 2'd2
  } kind_t;

  state_t      state;
  logic [1:0]  slot;
  logic [15:0] trigger_time;

  logic [7:0]  grant;
  logic [7:0]  priority_mask;
  logic [2:0]  words_left;
  logic        first_pop;

  logic [7:0]  reserved_offset;
  logic [7:0]  write_offset;
  logic        truncated;
  logic        dropping;

  logic        word_valid;
  kind_t       word_kind;
  logic [39:0] word;

  logic        event_written;

  logic        may_pop;
  logic        popping;
  logic        last_pop;
  logic        arbitrate;
  logic [7:0]  candidates;
  logic [7:0]  upper;
  logic [7:0]  pick_from;
  logic [7:0]  winner;
  logic [2:0]  winner_words;
  logic [39:0] popped_word;
  logic        popped_trailer;
  logic [8:0]  reserved_sum;
  logic        fits;
  logic        close_event;
  logic [8:0]  event_length;
  logic        write;
  logic        flip;
  logic        inject;
  logic [1:0]  target;
  logic [46:0] flip_a;
  logic [46:0] flip_b;
  logic [46:0] code;
  logic        close_trailer;
  logic        close_discard;
  logic        abort;

  // round-robin choice among lanes with a closed cluster
  assign may_pop = (state == STATE_OPEN) || (state == STATE_DRAIN);
  assign popping = grant != 8'd0;
  assign last_pop = popping && (words_left <= 3'd1);
  assign arbitrate = may_pop && !win_abort && (!popping || last_pop);
  assign candidates = lane_valid & ~(last_pop ? grant : 8'd0);
  assign upper = candidates & priority_mask;
  assign pick_from = (upper != 8'd0) ? upper : candidates;
  assign winner = pick_from & (~pick_from + 8'd1);

  always_comb begin
    winner_words = '0;
    popped_word = '0;
    popped_trailer = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      if (winner[lane]) begin
        winner_words = winner_words | lane_words[lane];
      end
      if (grant[lane]) begin
        popped_word = popped_word | lane_word[lane];
        popped_trailer = popped_trailer | lane_trailer[lane];
      end
    end
  end

  assign lane_pop = grant;

  // the cluster must leave one word for the event trailer
  assign reserved_sum = {1'b0, reserved_offset} + {6'd0, words_left};
  assign fits = !reserved_sum[8];

  assign close_event = (state == STATE_DRAIN) && !popping && (lane_valid == 8'd0) && !win_abort;
  assign event_length = {1'b0, reserved_offset} + 9'd1;
  assign abort = win_abort && (state == STATE_OPEN || state == STATE_DRAIN || state == STATE_CLOSE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      slot <= '0;
      grant <= '0;
      priority_mask <= '1;
      words_left <= '0;
      first_pop <= 1'b0;
      reserved_offset <= '0;
      truncated <= 1'b0;
      dropping <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (win_open) begin
            state <= STATE_OPEN;
            slot <= win_slot;
            priority_mask <= '1;
            reserved_offset <= '0;
            truncated <= 1'b0;
            dropping <= 1'b0;
          end
        end
        STATE_OPEN: begin
          if (win_done) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (close_event) begin
            state <= STATE_CLOSE;
          end
        end
        STATE_CLOSE: begin
          if (close_trailer) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (win_discarded) begin
            state <= STATE_IDLE;
          end
        end
      endcase

      if (abort) begin
        state <= STATE_ABORT;
      end

      // pops
      if (arbitrate) begin
        grant <= winner;
        words_left <= winner_words;
        first_pop <= winner != 8'd0;
        if (winner != 8'd0) begin
          priority_mask <= ~((winner << 1) - 8'd1);
        end
      end else if (may_pop && !win_abort) begin
        words_left <= words_left - 3'd1;
        first_pop <= 1'b0;
      end else begin
        grant <= '0;
        first_pop <= 1'b0;
      end

      // fit check on the first word of each cluster
      if (first_pop) begin
        if (truncated || !fits) begin
          truncated <= 1'b1;
          dropping <= 1'b1;
        end else begin
          reserved_offset <= reserved_sum[7:0];
          dropping <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && win_open) begin
      trigger_time <= win_time;
    end
  end

  // word stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= (popping && may_pop && !win_abort) || close_event;
    end
  end

  always_ff @(posedge clk) begin
    if (close_event) begin
      word_kind <= KIND_EVENT;
    end else begin
      word_kind <= popped_trailer ? KIND_CLUSTER : KIND_DATA;
    end
    if (close_event) begin
      word <= {4'hE, 1'b0, truncated, 2'b00, trigger_time, 7'd0, event_length};
    end else begin
      word <= popped_word;
    end
  end

  // encode, error injection and the macro write registers
  assign write = word_valid && !abort && (word_kind == KIND_EVENT || !dropping);
  assign target = ecc_test[15:14];
  assign flip = (ecc_test[13:12] != 2'b00) && (target == word_kind);
  assign inject = write && flip;
  assign flip_a = ecc_test[12] ? (47'd1 << ecc_test[5:0]) : 47'd0;
  assign flip_b = ecc_test[13] ? (47'd1 << ecc_test[11:6]) : 47'd0;

  meb_ecc_encode u_encode (
    .data(word),
    .code(code)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wr_en <= 2'b00;
      write_offset <= '0;
      event_written <= 1'b0;
      ecc_test_used <= 1'b0;
    end else begin
      bank_wr_en <= write ? (slot[1] ? 2'b10 : 2'b01) : 2'b00;
      event_written <= write && (word_kind == KIND_EVENT);
      ecc_test_used <= inject;
      if (write) begin
        write_offset <= write_offset + 8'd1;
      end
      if (state == STATE_IDLE && win_open) begin
        write_offset <= '0;
      end
    end
  end

  // loaded in every cycle, bank_wr_en qualifies them
  always_ff @(posedge clk) begin
    bank_wr_addr <= {slot[0], write_offset};
    bank_wr_data <= code ^ (flip ? (flip_a ^ flip_b) : 47'd0);
  end

  // slot close
  assign close_trailer = (state == STATE_CLOSE) && event_written && !win_abort;
  assign close_discard = (state == STATE_ABORT) && win_discarded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_offset <= '0;
      event_truncated <= 1'b0;
    end else begin
      event_truncated <= close_trailer && truncated;
      if (close_trailer) begin
        event_offset[slot] <= bank_wr_addr[7:0];
      end
    end
  end

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_closed <= '0;
    end else begin
      if (free_valid) begin
        slot_closed[free_slot] <= 1'b0;
      end
      if (close_trailer || close_discard) begin
        slot_closed[slot] <= 1'b1;
      end
    end
  end

  assign active = win_open || (state != STATE_IDLE) || ecc_test_used || event_truncated;

  // lane contract
  always_ff @(posedge clk) begin
    if (rst_n && popping && may_pop) begin
      a_trailer_last : assert (popped_trailer == last_pop);
    end
    if (rst_n && arbitrate && winner != 8'd0) begin
      a_cluster_size : assert (winner_words >= 3'd2 && winner_words <= 3'd5);
    end
    if (rst_n && write && word_kind == KIND_EVENT) begin
      a_event_offset : assert (write_offset == reserved_offset);
    end
  end

endmodule
