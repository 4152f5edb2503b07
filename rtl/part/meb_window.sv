module meb_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open_request,
  input  logic [1:0]  open_slot,
  input  logic        abort_request,
  input  logic        accepted,
  input  logic [3:0]  phase,
  input  logic [15:0] frame_count,
  input  logic [6:0]  window_length,
  input  logic [3:0]  slot_closed,
  input  logic        lanes_empty,
  input  logic        former_idle,
  output logic        busy,
  output logic        frame_active,
  output logic        frame_last,
  output logic [6:0]  frame_index,
  output logic        discard,
  output logic        win_open,
  output logic [1:0]  win_slot,
  output logic [15:0] win_time,
  output logic        win_done,
  output logic        win_abort,
  output logic        win_discarded
);

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    OPEN,
    DRAIN,
    ANNOUNCE,
    ABORT,
    DISCARD,
    CLOSING
  } state_t;

  state_t     state;
  logic [6:0] length;
  logic       closed;
  logic       opening;

  assign closed = slot_closed[win_slot];
  assign busy = state != IDLE;
  assign discard = state == ABORT || state == DISCARD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      win_slot <= 2'd0;
      frame_active <= 1'b0;
      frame_last <= 1'b0;
      frame_index <= 7'd0;
      length <= 7'd0;
      opening <= 1'b0;
      win_time <= 16'd0;
      win_open <= 1'b0;
      win_done <= 1'b0;
      win_abort <= 1'b0;
      win_discarded <= 1'b0;
    end else begin
      win_open <= 1'b0;
      win_done <= 1'b0;
      win_abort <= 1'b0;
      win_discarded <= 1'b0;

      case (state)
        IDLE: begin
          if (open_request) begin
            state <= PENDING;
            win_slot <= open_slot;
          end
        end

        // the store needs win_open ahead of win_abort, so an abort before the window is announced goes through ANNOUNCE
        PENDING: begin
          if (abort_request) begin
            state <= ANNOUNCE;
            win_open <= 1'b1;
            win_time <= frame_count;
          end else if (accepted) begin
            state <= OPEN;
            opening <= 1'b1;
            length <= window_length;
            frame_active <= 1'b1;
            frame_index <= 7'd0;
            frame_last <= window_length == 7'd1;
          end
        end

        // the frame counter has taken the opening frame one cycle after the accept
        OPEN: begin
          opening <= 1'b0;
          if (opening) begin
            win_open <= 1'b1;
            win_time <= frame_count;
          end
          if (abort_request && opening) begin
            state <= ANNOUNCE;
            frame_active <= 1'b0;
          end else if (abort_request) begin
            state <= ABORT;
            win_abort <= 1'b1;
            frame_active <= 1'b0;
          end else if (accepted) begin
            frame_index <= frame_index + 7'd1;
            frame_last <= frame_index + 7'd2 == length;
          end else if (phase == 4'd10 && frame_last) begin
            state <= DRAIN;
            win_done <= 1'b1;
            frame_active <= 1'b0;
          end
        end

        DRAIN: begin
          if (closed && lanes_empty) begin
            state <= IDLE;
          end else if (abort_request && !closed) begin
            state <= ABORT;
            win_abort <= 1'b1;
          end
        end

        ANNOUNCE: begin
          state <= ABORT;
          win_abort <= 1'b1;
        end

        ABORT: begin
          state <= DISCARD;
        end

        DISCARD: begin
          state <= CLOSING;
          win_discarded <= 1'b1;
        end

        CLOSING: begin
          if (closed) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  a_clean_open: assert property (@(posedge clk) disable iff (!rst_n) state != PENDING || !accepted || abort_request || (lanes_empty && former_idle));
  a_clean_discard: assert property (@(posedge clk) disable iff (!rst_n) !win_discarded || (lanes_empty && former_idle));

endmodule
