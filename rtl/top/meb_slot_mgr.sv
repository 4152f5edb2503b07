module meb_slot_mgr (
  input  logic        clk,
  input  logic        rst_n,
  // commands
  input  logic        trig_l1,
  input  logic        trig_l2_accept,
  input  logic        trig_l2_reject,
  input  logic        trig_time_reset,
  input  logic [7:0]  trig_event,
  input  logic [15:0] l2_timeout,
  // partitions
  input  logic [3:0]  slot_closed_0,
  input  logic [3:0]  slot_closed_1,
  input  logic [3:0]  slot_closed_2,
  input  logic [3:0]  slot_closed_3,
  output logic        trg_open,
  output logic [1:0]  trg_slot,
  output logic        trg_abort,
  output logic        trg_free,
  output logic [1:0]  trg_free_slot,
  output logic        trg_time_reset,
  // readout queue
  output logic        read_valid,
  output logic [1:0]  read_slot,
  output logic [7:0]  read_event,
  input  logic        read_take,
  input  logic        read_done,
  // counter events
  output logic        count_busy_reject,
  output logic        count_l2_ignored,
  output logic        count_timeout,
  output logic        count_event_sent,
  output logic        busy
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] WRITING = 3'd1;
  localparam logic [2:0] CLOSING = 3'd2;
  localparam logic [2:0] CLOSED = 3'd3;
  localparam logic [2:0] QUEUED = 3'd4;
  localparam logic [2:0] READING = 3'd5;
  localparam logic [2:0] FREEING = 3'd6;

  logic [3:0]  closed_q [4];
  logic [3:0]  all_closed;
  logic [3:0]  none_closed;

  logic [2:0]  state [4];
  logic [7:0]  event_num [4];
  logic [3:0]  accepted;
  logic [3:0]  free_sent;
  logic [27:0] closed_time [4];

  logic [2:0]  state_next [4];
  logic [3:0]  accepted_next;
  logic [3:0]  free_sent_next;
  logic [3:0]  opened;
  logic [3:0]  enter_closed;

  logic [3:0]  is_free;
  logic [3:0]  is_busy;
  logic [3:0]  is_closed;
  logic [3:0]  is_reading;
  logic [3:0]  l2_match;
  logic [3:0]  timed_out;
  logic [3:0]  free_wait;
  logic        l2_cmd;
  logic        open_ok;
  logic [3:0]  open_pick;
  logic [3:0]  l2_pick;
  logic [3:0]  timeout_pick;
  logic [3:0]  free_grant;
  logic        abort;

  logic        push;
  logic [1:0]  push_slot;
  logic        command_push;
  logic [1:0]  queue [4];
  logic [1:0]  queue_wr;
  logic [1:0]  queue_rd;
  logic [2:0]  queue_count;

  function automatic logic [3:0] lowest(input logic [3:0] bits);
    lowest = bits & (~bits + 4'd1);
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] index(input logic [3:0] onehot);
    index = {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // partition status registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        closed_q[p] <= 4'h0;
      end
    end else begin
      closed_q[0] <= slot_closed_0;
      closed_q[1] <= slot_closed_1;
      closed_q[2] <= slot_closed_2;
      closed_q[3] <= slot_closed_3;
    end
  end

  assign all_closed = closed_q[0] & closed_q[1] & closed_q[2] & closed_q[3];
  assign none_closed = ~(closed_q[0] | closed_q[1] | closed_q[2] | closed_q[3]);

  // slot conditions
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      is_free[s] = state[s] == FREE;
      is_busy[s] = state[s] == WRITING || state[s] == CLOSING;
      is_closed[s] = state[s] == CLOSED;
      is_reading[s] = state[s] == READING;
      l2_match[s] = ((state[s] == WRITING && !accepted[s]) || state[s] == CLOSED) && event_num[s] == trig_event;
      timed_out[s] = state[s] == CLOSED && l2_timeout != 16'h0000 && closed_time[s][27:12] >= l2_timeout;
      free_wait[s] = state[s] == FREEING && !free_sent[s];
    end
  end

  assign l2_cmd = trig_l2_accept || trig_l2_reject;
  assign open_ok = trig_l1 && is_busy == 4'h0 && is_free != 4'h0;
  assign open_pick = open_ok ? lowest(is_free) : 4'h0;
  assign l2_pick = l2_cmd ? lowest(l2_match) : 4'h0;
  assign timeout_pick = lowest(timed_out & ~l2_pick);
  assign free_grant = lowest(free_wait);
  assign command_push = trig_l2_accept && (l2_pick & is_closed) != 4'h0;

  // slot transitions
  always_comb begin
    push = 1'b0;
    push_slot = 2'd0;
    abort = 1'b0;
    if (command_push) begin
      push = 1'b1;
      push_slot = index(l2_pick);
    end
    for (int s = 0; s < 4; s++) begin
      state_next[s] = state[s];
      accepted_next[s] = accepted[s];
      free_sent_next[s] = free_sent[s];
      opened[s] = 1'b0;
      enter_closed[s] = 1'b0;
      case (state[s])
        FREE: begin
          if (open_pick[s]) begin
            state_next[s] = WRITING;
            accepted_next[s] = 1'b0;
            opened[s] = 1'b1;
          end
        end
        WRITING: begin
          if (l2_pick[s] && trig_l2_reject) begin
            state_next[s] = CLOSING;
            abort = 1'b1;
          end else begin
            accepted_next[s] = accepted[s] || (l2_pick[s] && trig_l2_accept);
            if (all_closed[s]) begin
              if (!accepted_next[s]) begin
                state_next[s] = CLOSED;
                enter_closed[s] = 1'b1;
              end else if (!command_push) begin
                // a queued closed slot goes first, this one follows a cycle later
                state_next[s] = QUEUED;
                push = 1'b1;
                push_slot = 2'(s);
              end
            end
          end
        end
        CLOSING: begin
          if (all_closed[s]) begin
            state_next[s] = FREEING;
            free_sent_next[s] = 1'b0;
          end
        end
        CLOSED: begin
          if (l2_pick[s] && trig_l2_accept) begin
            state_next[s] = QUEUED;
          end else if (l2_pick[s] || timeout_pick[s]) begin
            state_next[s] = FREEING;
            free_sent_next[s] = 1'b0;
          end
        end
        QUEUED: begin
          if (read_take && read_slot == 2'(s)) begin
            state_next[s] = READING;
          end
        end
        READING: begin
          if (read_done) begin
            state_next[s] = FREEING;
            free_sent_next[s] = 1'b0;
          end
        end
        FREEING: begin
          if (free_grant[s]) begin
            free_sent_next[s] = 1'b1;
          end
          // the partitions drop slot_closed only after trg_free, so a low bit here is never the old one
          if (free_sent[s] && none_closed[s]) begin
            state_next[s] = FREE;
          end
        end
        default: begin
          state_next[s] = FREE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        state[s] <= FREE;
        closed_time[s] <= 28'd0;
      end
      accepted <= 4'h0;
      free_sent <= 4'h0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        state[s] <= state_next[s];
        if (enter_closed[s]) begin
          closed_time[s] <= 28'd0;
        end else if (state[s] == CLOSED && closed_time[s] != {28{1'b1}}) begin
          closed_time[s] <= closed_time[s] + 28'd1;
        end
      end
      accepted <= accepted_next;
      free_sent <= free_sent_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (opened[s]) begin
        event_num[s] <= trig_event;
      end
    end
  end

  // partition commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trg_open <= 1'b0;
      trg_slot <= 2'd0;
      trg_abort <= 1'b0;
      trg_free <= 1'b0;
      trg_free_slot <= 2'd0;
      trg_time_reset <= 1'b0;
    end else begin
      trg_open <= open_ok;
      if (open_ok) begin
        trg_slot <= index(open_pick);
      end
      trg_abort <= abort;
      trg_free <= free_wait != 4'h0;
      if (free_wait != 4'h0) begin
        trg_free_slot <= index(free_grant);
      end
      trg_time_reset <= trig_time_reset;
    end
  end

  // counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_busy_reject <= 1'b0;
      count_l2_ignored <= 1'b0;
      count_timeout <= 1'b0;
      count_event_sent <= 1'b0;
    end else begin
      count_busy_reject <= trig_l1 && !open_ok;
      count_l2_ignored <= l2_cmd && l2_match == 4'h0;
      count_timeout <= timeout_pick != 4'h0;
      count_event_sent <= read_done;
    end
  end

  // readout queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr <= 2'd0;
      queue_rd <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_wr <= queue_wr + 2'd1;
      end
      if (read_take) begin
        queue_rd <= queue_rd + 2'd1;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, read_take};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_wr] <= push_slot;
    end
  end

  assign read_valid = queue_count != 3'd0;
  assign read_slot = queue[queue_rd];
  assign read_event = event_num[read_slot];

  // a slot in use or a closed bit still registered keeps the clock running
  assign busy = is_free != 4'hF || none_closed != 4'hF;

  /* verilator lint_off SYNCASYNCNET */
  a_one_window: assert property (@(posedge clk) disable iff (!rst_n) (is_busy & (is_busy - 4'd1)) == 4'h0);
  a_take_valid: assert property (@(posedge clk) disable iff (!rst_n) !read_take || read_valid);
  a_done_reading: assert property (@(posedge clk) disable iff (!rst_n) !read_done || is_reading != 4'h0);
  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n) !push || queue_count != 3'd4);
  /* verilator lint_on SYNCASYNCNET */

endmodule
