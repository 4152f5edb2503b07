module meb_cfg (
  input  logic        clk,
  input  logic        rst_n,
  // configuration queue
  input  logic        cfg_pending,
  input  logic        cfg_head_write,
  input  logic [7:0]  cfg_head_addr,
  input  logic [15:0] cfg_head_data,
  output logic        cfg_pop,
  // partition bus
  output logic [3:0]  part_valid,
  output logic        part_write,
  output logic [4:0]  part_addr,
  output logic [15:0] part_wdata,
  input  logic [3:0]  part_ack,
  input  logic [15:0] part_rdata_0,
  input  logic [15:0] part_rdata_1,
  input  logic [15:0] part_rdata_2,
  input  logic [15:0] part_rdata_3,
  // readback queue
  output logic        readback_valid,
  output logic [7:0]  readback_addr,
  output logic [15:0] readback_value,
  input  logic        readback_pop,
  // counter events
  input  logic        count_busy_reject,
  input  logic        count_l2_ignored,
  input  logic        count_timeout,
  input  logic        count_event_sent,
  input  logic        count_cfg_drop,
  input  logic        count_dl_error,
  output logic [15:0] l2_timeout,
  output logic        busy
);

  localparam logic [15:0] DESIGN_ID = 16'hCB01;
  localparam logic [15:0] L2_TIMEOUT_RESET = 16'h0100;

  logic [3:0]  ack_q;
  logic [15:0] rdata_q [4];

  logic        waiting;
  logic [1:0]  wait_part;
  logic        wait_read;
  logic [7:0]  wait_addr;
  logic        ack_now;
  logic        complete_read;

  logic [2:0]  target;
  logic        target_part;
  logic        target_top;
  logic [1:0]  reserved;
  logic        read_room;
  logic        issue;
  logic [3:0]  valid_mask;
  logic [15:0] top_value;

  logic [23:0] readback_entry [2];
  logic        readback_wr;
  logic        readback_rd;
  logic [1:0]  readback_count;
  logic        readback_push;
  logic [23:0] readback_push_entry;

  logic [15:0] busy_rejects;
  logic [15:0] l2_ignored;
  logic [15:0] timeouts;
  logic [15:0] cfg_drops;
  logic [15:0] dl_errors;
  logic [15:0] events_sent;

  // partition responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 4'h0;
    end else begin
      ack_q <= part_ack;
    end
  end

  always_ff @(posedge clk) begin
    rdata_q[0] <= part_rdata_0;
    rdata_q[1] <= part_rdata_1;
    rdata_q[2] <= part_rdata_2;
    rdata_q[3] <= part_rdata_3;
  end

  // packet issue
  assign target = cfg_head_addr[7:5];
  assign target_part = target <= 3'd4;
  assign target_top = target == 3'd7;
  assign ack_now = waiting && ack_q[wait_part];
  assign complete_read = ack_now && wait_read;
  assign reserved = readback_count + {1'b0, waiting && wait_read};
  assign read_room = reserved < 2'd2;

  // a local read pushes at once, so it never issues beside a completing partition read
  assign issue = cfg_pending && (!waiting || ack_now)
                 && (cfg_head_write || (read_room && (target_part || !complete_read)));
  assign cfg_pop = issue;

  always_comb begin
    if (target == 3'd4) begin
      valid_mask = cfg_head_write ? 4'b1111 : 4'b0001;
    end else if (target_part) begin
      valid_mask = 4'b0001 << target[1:0];
    end else begin
      valid_mask = 4'b0000;
    end
  end

  always_comb begin
    case (cfg_head_addr[4:0])
      5'h00: top_value = DESIGN_ID;
      5'h01: top_value = l2_timeout;
      5'h02: top_value = busy_rejects;
      5'h03: top_value = l2_ignored;
      5'h04: top_value = timeouts;
      5'h05: top_value = cfg_drops;
      5'h06: top_value = dl_errors;
      5'h07: top_value = events_sent;
      default: top_value = 16'h0000;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 4'h0;
      part_write <= 1'b0;
      part_addr <= 5'd0;
      part_wdata <= 16'h0000;
      waiting <= 1'b0;
      wait_part <= 2'd0;
      wait_read <= 1'b0;
      wait_addr <= 8'h00;
      l2_timeout <= L2_TIMEOUT_RESET;
    end else begin
      part_valid <= 4'h0;
      if (ack_now) begin
        waiting <= 1'b0;
      end
      if (issue && target_part) begin
        part_valid <= valid_mask;
        part_write <= cfg_head_write;
        part_addr <= cfg_head_addr[4:0];
        part_wdata <= cfg_head_data;
        waiting <= 1'b1;
        wait_part <= target == 3'd4 ? 2'd0 : target[1:0];
        wait_read <= !cfg_head_write;
        wait_addr <= cfg_head_addr;
      end
      if (issue && target_top && cfg_head_write && cfg_head_addr[4:0] == 5'h01) begin
        l2_timeout <= cfg_head_data;
      end
    end
  end

  // readback queue
  always_comb begin
    readback_push = 1'b0;
    readback_push_entry = {wait_addr, rdata_q[wait_part]};
    if (complete_read) begin
      readback_push = 1'b1;
    end else if (issue && !target_part && !cfg_head_write) begin
      readback_push = 1'b1;
      readback_push_entry = {cfg_head_addr, target_top ? top_value : 16'h0000};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_wr <= 1'b0;
      readback_rd <= 1'b0;
      readback_count <= 2'd0;
    end else begin
      if (readback_push) begin
        readback_wr <= !readback_wr;
      end
      if (readback_pop) begin
        readback_rd <= !readback_rd;
      end
      readback_count <= readback_count + {1'b0, readback_push} - {1'b0, readback_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (readback_push) begin
      readback_entry[readback_wr] <= readback_push_entry;
    end
  end

  assign readback_valid = readback_count != 2'd0;
  assign readback_addr = readback_entry[readback_rd][23:16];
  assign readback_value = readback_entry[readback_rd][15:0];

  // counters saturate at all ones
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_rejects <= 16'h0000;
      l2_ignored <= 16'h0000;
      timeouts <= 16'h0000;
      cfg_drops <= 16'h0000;
      dl_errors <= 16'h0000;
      events_sent <= 16'h0000;
    end else begin
      if (count_busy_reject && busy_rejects != 16'hFFFF) begin
        busy_rejects <= busy_rejects + 16'd1;
      end
      if (count_l2_ignored && l2_ignored != 16'hFFFF) begin
        l2_ignored <= l2_ignored + 16'd1;
      end
      if (count_timeout && timeouts != 16'hFFFF) begin
        timeouts <= timeouts + 16'd1;
      end
      if (count_cfg_drop && cfg_drops != 16'hFFFF) begin
        cfg_drops <= cfg_drops + 16'd1;
      end
      if (count_dl_error && dl_errors != 16'hFFFF) begin
        dl_errors <= dl_errors + 16'd1;
      end
      if (count_event_sent && events_sent != 16'hFFFF) begin
        events_sent <= events_sent + 16'd1;
      end
    end
  end

  // keeps the clock running while a response or a readback is outstanding
  assign busy = waiting || ack_q != 4'h0 || readback_count != 2'd0;

  /* verilator lint_off SYNCASYNCNET */
  a_readback_room: assert property (@(posedge clk) disable iff (!rst_n) !readback_push || readback_count != 2'd2 || readback_pop);
  a_readback_pop: assert property (@(posedge clk) disable iff (!rst_n) !readback_pop || readback_valid);
  /* verilator lint_on SYNCASYNCNET */

endmodule
