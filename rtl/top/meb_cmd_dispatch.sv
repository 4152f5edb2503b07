module meb_cmd_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  logic [26:0] cmd_word,
  // triggers to the slot manager
  output logic        trig_l1,
  output logic        trig_l2_accept,
  output logic        trig_l2_reject,
  output logic        trig_time_reset,
  output logic [7:0]  trig_event,
  // configuration queue
  output logic        cfg_pending,
  output logic        cfg_head_write,
  output logic [7:0]  cfg_head_addr,
  output logic [15:0] cfg_head_data,
  input  logic        cfg_pop,
  // counter events
  output logic        count_cfg_drop,
  output logic        count_dl_error
);

  logic [2:0]  op;
  logic        cfg_cmd;
  logic [24:0] queue [4];
  logic [1:0]  queue_wr;
  logic [1:0]  queue_rd;
  logic [2:0]  queue_count;
  logic        queue_full;
  logic        queue_push;

  assign op = cmd_word[26:24];
  assign cfg_cmd = cmd_valid && (op == 3'd5 || op == 3'd6);
  assign queue_full = queue_count == 3'd4;
  assign queue_push = cfg_cmd && !queue_full;

  // trigger commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_l1 <= 1'b0;
      trig_l2_accept <= 1'b0;
      trig_l2_reject <= 1'b0;
      trig_time_reset <= 1'b0;
      trig_event <= 8'h00;
      count_cfg_drop <= 1'b0;
      count_dl_error <= 1'b0;
    end else begin
      trig_l1 <= cmd_valid && op == 3'd1;
      trig_l2_accept <= cmd_valid && op == 3'd2;
      trig_l2_reject <= cmd_valid && op == 3'd3;
      trig_time_reset <= cmd_valid && op == 3'd4;
      if (cmd_valid) begin
        trig_event <= cmd_word[23:16];
      end
      count_cfg_drop <= cfg_cmd && queue_full;
      count_dl_error <= cmd_valid && op == 3'd7;
    end
  end

  // configuration queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr <= 2'd0;
      queue_rd <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_wr <= queue_wr + 2'd1;
      end
      if (cfg_pop) begin
        queue_rd <= queue_rd + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, cfg_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_wr] <= {op == 3'd5, cmd_word[23:0]};
    end
  end

  assign cfg_pending = queue_count != 3'd0;
  assign cfg_head_write = queue[queue_rd][24];
  assign cfg_head_addr = queue[queue_rd][23:16];
  assign cfg_head_data = queue[queue_rd][15:0];

  /* verilator lint_off SYNCASYNCNET */
  a_pop_when_pending: assert property (@(posedge clk) disable iff (!rst_n) !cfg_pop || cfg_pending);
  /* verilator lint_on SYNCASYNCNET */

endmodule
