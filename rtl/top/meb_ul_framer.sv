module meb_ul_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_rst_n,
  input  logic        core_ok,
  // merge FIFO read port
  output logic        rd_room,
  input  logic        rd_issue,
  input  logic        capture_valid,
  input  logic [40:0] capture_data,
  // uplink
  input  logic        ul_ready,
  output logic [39:0] ul_data,
  output logic        ul_valid,
  output logic        busy
);

  localparam logic [8:0] LINK_IDLE_WORDS = 9'd264;
  localparam logic [39:0] RESET_FILLER = {4'hF, 4'h3, 32'h00000000};
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_BODY = 2'd2;

  typedef struct packed {
    logic        valid;
    logic [39:0] data;
    logic [1:0]  kind;
    logic        pop;
    logic [8:0]  idle_left;
    logic [8:0]  remaining;
    logic        pad;
  } step_t;

  logic [40:0] skid [4];
  logic [1:0]  skid_wr;
  logic [1:0]  skid_rd;
  logic [2:0]  skid_count;
  logic [2:0]  held;
  logic [40:0] head;
  logic        head_valid;
  logic [1:0]  out_kind;

  logic [8:0]  idle_left;
  logic [8:0]  remaining;
  logic        pad;

  step_t       step_taken;
  step_t       step_held;
  step_t       step_next;

  // one output step, worked out for a given ul_ready
  function automatic step_t step(input logic ready);
    step_t next;
    logic  move;
    logic  out_free;
    next.valid = ul_valid && !ready;
    next.data = ul_data;
    next.kind = out_kind;
    next.pop = 1'b0;
    move = ul_valid && ready;
    out_free = !ul_valid || ready;

    // counts after this edge's transfer
    next.idle_left = idle_left;
    next.remaining = remaining;
    if (move && out_kind == KIND_IDLE) begin
      next.idle_left = idle_left - 9'd1;
    end
    if (move && out_kind == KIND_HEADER) begin
      next.remaining = ul_data[8:0];
    end
    if (move && out_kind == KIND_BODY) begin
      next.remaining = remaining - 9'd1;
    end
    if (!core_ok) begin
      next.pad = next.remaining != 9'd0;
    end else begin
      next.pad = pad && next.remaining != 9'd0;
    end

    // next word
    if (out_free) begin
      if (next.idle_left != 9'd0) begin
        next.valid = 1'b1;
        next.data = 40'h0;
        next.kind = KIND_IDLE;
      end else if (next.pad) begin
        next.valid = 1'b1;
        next.data = RESET_FILLER;
        next.kind = KIND_BODY;
      end else if (head_valid) begin
        next.pop = 1'b1;
        if (next.remaining != 9'd0) begin
          next.valid = 1'b1;
          next.data = head[39:0];
          next.kind = KIND_BODY;
        end else if (head[40]) begin
          next.valid = 1'b1;
          next.data = head[39:0];
          next.kind = KIND_HEADER;
        end
      end
    end
    return next;
  endfunction

  assign head = skid[skid_rd];
  assign head_valid = skid_count != 3'd0;

  // ul_ready only selects between the two precomputed steps
  always_comb begin
    step_taken = step(1'b1);
    step_held = step(1'b0);
    step_next = ul_ready ? step_taken : step_held;
  end

  // skid buffer behind the macro capture
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      skid[skid_wr] <= capture_data;
    end
  end

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      skid_wr <= 2'd0;
      skid_rd <= 2'd0;
      skid_count <= 3'd0;
      held <= 3'd0;
      ul_valid <= 1'b0;
      ul_data <= 40'h0;
      out_kind <= KIND_IDLE;
    end else begin
      if (capture_valid) begin
        skid_wr <= skid_wr + 2'd1;
      end
      if (step_next.pop) begin
        skid_rd <= skid_rd + 2'd1;
      end
      skid_count <= skid_count + {2'd0, capture_valid} - {2'd0, step_next.pop};
      held <= held + {2'd0, rd_issue} - {2'd0, step_next.pop};
      ul_valid <= step_next.valid;
      ul_data <= step_next.data;
      out_kind <= step_next.kind;
    end
  end

  // frame tracking survives a core-side reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_left <= LINK_IDLE_WORDS;
      remaining <= 9'd0;
      pad <= 1'b0;
    end else begin
      idle_left <= step_next.idle_left;
      remaining <= step_next.remaining;
      pad <= step_next.pad;
    end
  end

  assign rd_room = held < 3'd4;
  assign busy = ul_valid || held != 3'd0 || idle_left != 9'd0 || pad || !core_ok;

  /* verilator lint_off SYNCASYNCNET */
  a_marker_in_frame: assert property (@(posedge clk) disable iff (!rd_rst_n)
    !(step_next.pop && step_next.kind == KIND_BODY && step_next.valid) || !head[40]);
  a_skid_room: assert property (@(posedge clk) disable iff (!rd_rst_n) !capture_valid || skid_count != 3'd4 || step_next.pop);
  /* verilator lint_on SYNCASYNCNET */

endmodule
