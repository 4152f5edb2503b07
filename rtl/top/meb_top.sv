module meb_top (
  input  logic         clk_core,
  input  logic         clk_up,
  input  logic         clk_dn,
  input  logic         rst_core_n,
  input  logic         rst_up_n,
  input  logic         rst_dn_n,
  input  logic [7:0]   dl_data,
  output logic [39:0]  ul_data,
  output logic         ul_valid,
  input  logic         ul_ready,
  input  logic [319:0] adc_data,
  input  logic [3:0]   adc_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // resets of each domain and their far-side copies
  logic rst_core_core_n;
  logic rst_up_core_n;
  logic rst_dn_core_n;
  logic rst_up_up_n;
  logic rst_core_up_n;
  logic rst_dn_dn_n;
  logic rst_core_dn_n;
  logic cmd_wr_rst_n;
  logic cmd_rd_rst_n;
  logic merge_wr_rst_n;
  logic merge_rd_rst_n;
  logic core_ok;
  logic core_released;
  logic [4:0] core_release_stage;
  logic [3:0] part_rst_n;

  // one synchronizer releases the whole clk_core domain. The top's logic and each partition take the release
  // through a register of their own, which the pin clears at once, so that the partitions' reset nets stay short
  // and every register of the domain leaves reset at the same edge
  meb_reset_sync u_rst_core (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_released)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_release_stage <= 5'd0;
    end else begin
      core_release_stage <= {5{core_released}};
    end
  end

  // the tester drives the raw reset in test mode, written as gates as in meb_reset_sync
  assign rst_core_core_n = (test_mode & rst_core_n) | (!test_mode & core_release_stage[4]);
  assign part_rst_n = {4{test_mode & rst_core_n}} | ({4{!test_mode}} & core_release_stage[3:0]);

  meb_reset_copy u_rst_up_core (
    .clk      (clk_core),
    .rst_n    (rst_core_core_n),
    .rst_in_n (rst_up_n),
    .test_mode(test_mode),
    .rst_out_n(rst_up_core_n)
  );

  meb_reset_copy u_rst_dn_core (
    .clk      (clk_core),
    .rst_n    (rst_core_core_n),
    .rst_in_n (rst_dn_n),
    .test_mode(test_mode),
    .rst_out_n(rst_dn_core_n)
  );

  meb_reset_sync u_rst_up (
    .clk      (clk_up),
    .rst_in_n (rst_up_n),
    .test_mode(test_mode),
    .rst_out_n(rst_up_up_n)
  );

  meb_reset_copy u_rst_core_up (
    .clk      (clk_up),
    .rst_n    (rst_up_up_n),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_up_n)
  );

  meb_reset_sync u_rst_dn (
    .clk      (clk_dn),
    .rst_in_n (rst_dn_n),
    .test_mode(test_mode),
    .rst_out_n(rst_dn_dn_n)
  );

  meb_reset_copy u_rst_core_dn (
    .clk      (clk_dn),
    .rst_n    (rst_dn_dn_n),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_dn_n)
  );

  assign cmd_wr_rst_n = rst_dn_dn_n & rst_core_dn_n;
  assign cmd_rd_rst_n = rst_core_core_n & rst_dn_core_n;
  assign merge_wr_rst_n = rst_core_core_n & rst_up_core_n;
  assign merge_rd_rst_n = rst_up_up_n & rst_core_up_n;

  // core_ok follows the clk_up copy of the core reset two edges late
  meb_sync u_core_ok (
    .clk  (clk_up),
    .rst_n(rst_up_up_n),
    .d    (rst_core_up_n),
    .q    (core_ok)
  );

  // downlink
  logic        dl_push;
  logic [26:0] dl_word;
  logic        cmd_valid;
  logic [26:0] cmd_word;

  meb_dl_rx u_dl_rx (
    .clk     (clk_dn),
    .rst_n   (rst_dn_dn_n),
    .scan_en (scan_en),
    .dl_data (dl_data),
    .cmd_push(dl_push),
    .cmd_word(dl_word)
  );

  // command FIFO read side and command dispatch
  logic        clk_cmd;
  logic        cmd_enable;
  logic        cmd_has_data;
  logic        trig_l1;
  logic        trig_l2_accept;
  logic        trig_l2_reject;
  logic        trig_time_reset;
  logic [7:0]  trig_event;
  logic        cfg_pending;
  logic        cfg_head_write;
  logic [7:0]  cfg_head_addr;
  logic [15:0] cfg_head_data;
  logic        cfg_pop;
  logic        count_cfg_drop;
  logic        count_dl_error;

  // each gate stays open while its domain is held in reset, because a reset that is low
  // from power-up has no falling edge in simulation and only the clocked path clears
  assign cmd_enable = cmd_has_data | cmd_valid | trig_l1 | trig_l2_accept | trig_l2_reject | trig_time_reset
                      | count_cfg_drop | count_dl_error | cfg_pending | !cmd_rd_rst_n;

  meb_clock_gate u_cg_cmd (
    .clk    (clk_core),
    .en     (cmd_enable),
    .test_en(scan_en),
    .gclk   (clk_cmd)
  );

  meb_cmd_fifo u_cmd_fifo (
    .wr_clk     (clk_dn),
    .wr_rst_n   (cmd_wr_rst_n),
    .push       (dl_push),
    .push_word  (dl_word),
    .rd_clk     (clk_cmd),
    .rd_flag_clk(clk_core),
    .rd_rst_n   (cmd_rd_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_word   (cmd_word),
    .has_data   (cmd_has_data),
    .scan_en    (scan_en)
  );

  meb_cmd_dispatch u_dispatch (
    .clk            (clk_cmd),
    .rst_n          (rst_core_core_n),
    .cmd_valid      (cmd_valid),
    .cmd_word       (cmd_word),
    .trig_l1        (trig_l1),
    .trig_l2_accept (trig_l2_accept),
    .trig_l2_reject (trig_l2_reject),
    .trig_time_reset(trig_time_reset),
    .trig_event     (trig_event),
    .cfg_pending    (cfg_pending),
    .cfg_head_write (cfg_head_write),
    .cfg_head_addr  (cfg_head_addr),
    .cfg_head_data  (cfg_head_data),
    .cfg_pop        (cfg_pop),
    .count_cfg_drop (count_cfg_drop),
    .count_dl_error (count_dl_error)
  );

  // slot manager
  logic        clk_slot;
  logic        slot_enable;
  logic        slot_busy;
  logic [15:0] l2_timeout;
  logic [3:0]  slot_closed [4];
  logic        trg_open;
  logic [1:0]  trg_slot;
  logic        trg_abort;
  logic        trg_free;
  logic [1:0]  trg_free_slot;
  logic        trg_time_reset;
  logic        read_valid;
  logic [1:0]  read_slot;
  logic [7:0]  read_event;
  logic        read_take;
  logic        read_done;
  logic        count_busy_reject;
  logic        count_l2_ignored;
  logic        count_timeout;
  logic        count_event_sent;

  assign slot_enable = trig_l1 | trig_l2_accept | trig_l2_reject | trig_time_reset | slot_busy | read_valid
                       | trg_open | trg_abort | trg_free | trg_time_reset
                       | count_busy_reject | count_l2_ignored | count_timeout | count_event_sent
                       | ((slot_closed[0] | slot_closed[1] | slot_closed[2] | slot_closed[3]) != 4'h0)
                       | !rst_core_core_n;

  meb_clock_gate u_cg_slot (
    .clk    (clk_core),
    .en     (slot_enable),
    .test_en(scan_en),
    .gclk   (clk_slot)
  );

  meb_slot_mgr u_slot_mgr (
    .clk              (clk_slot),
    .rst_n            (rst_core_core_n),
    .trig_l1          (trig_l1),
    .trig_l2_accept   (trig_l2_accept),
    .trig_l2_reject   (trig_l2_reject),
    .trig_time_reset  (trig_time_reset),
    .trig_event       (trig_event),
    .l2_timeout       (l2_timeout),
    .slot_closed_0    (slot_closed[0]),
    .slot_closed_1    (slot_closed[1]),
    .slot_closed_2    (slot_closed[2]),
    .slot_closed_3    (slot_closed[3]),
    .trg_open         (trg_open),
    .trg_slot         (trg_slot),
    .trg_abort        (trg_abort),
    .trg_free         (trg_free),
    .trg_free_slot    (trg_free_slot),
    .trg_time_reset   (trg_time_reset),
    .read_valid       (read_valid),
    .read_slot        (read_slot),
    .read_event       (read_event),
    .read_take        (read_take),
    .read_done        (read_done),
    .count_busy_reject(count_busy_reject),
    .count_l2_ignored (count_l2_ignored),
    .count_timeout    (count_timeout),
    .count_event_sent (count_event_sent),
    .busy             (slot_busy)
  );

  // configuration
  logic        clk_cfg;
  logic        cfg_enable;
  logic        cfg_busy;
  logic [3:0]  part_cfg_valid;
  logic        part_cfg_write;
  logic [4:0]  part_cfg_addr;
  logic [15:0] part_cfg_wdata;
  logic [3:0]  part_cfg_ack;
  logic [15:0] part_cfg_rdata [4];
  logic        readback_valid;
  logic [7:0]  readback_addr;
  logic [15:0] readback_value;
  logic        readback_pop;

  assign cfg_enable = cfg_pending | cfg_busy | count_busy_reject | count_l2_ignored | count_timeout
                      | count_event_sent | count_cfg_drop | count_dl_error | !rst_core_core_n;

  meb_clock_gate u_cg_cfg (
    .clk    (clk_core),
    .en     (cfg_enable),
    .test_en(scan_en),
    .gclk   (clk_cfg)
  );

  meb_cfg u_cfg (
    .clk              (clk_cfg),
    .rst_n            (rst_core_core_n),
    .cfg_pending      (cfg_pending),
    .cfg_head_write   (cfg_head_write),
    .cfg_head_addr    (cfg_head_addr),
    .cfg_head_data    (cfg_head_data),
    .cfg_pop          (cfg_pop),
    .part_valid       (part_cfg_valid),
    .part_write       (part_cfg_write),
    .part_addr        (part_cfg_addr),
    .part_wdata       (part_cfg_wdata),
    .part_ack         (part_cfg_ack),
    .part_rdata_0     (part_cfg_rdata[0]),
    .part_rdata_1     (part_cfg_rdata[1]),
    .part_rdata_2     (part_cfg_rdata[2]),
    .part_rdata_3     (part_cfg_rdata[3]),
    .readback_valid         (readback_valid),
    .readback_addr          (readback_addr),
    .readback_value         (readback_value),
    .readback_pop           (readback_pop),
    .count_busy_reject(count_busy_reject),
    .count_l2_ignored (count_l2_ignored),
    .count_timeout    (count_timeout),
    .count_event_sent (count_event_sent),
    .count_cfg_drop   (count_cfg_drop),
    .count_dl_error   (count_dl_error),
    .l2_timeout       (l2_timeout),
    .busy             (cfg_busy)
  );

  // merger and merge FIFO write side
  logic        clk_merge;
  logic        merge_enable;
  logic        merger_busy;
  logic        merge_wr_busy;
  logic [3:0]  part_rd_start;
  logic [1:0]  part_rd_slot;
  logic [3:0]  part_rd_ready;
  logic [39:0] part_rd_data [4];
  logic [3:0]  part_rd_valid;
  logic [3:0]  part_rd_last;
  logic        merge_push;
  logic [40:0] merge_push_data;
  logic        merge_space_ok;

  assign merge_enable = read_valid | merger_busy | readback_valid | merge_wr_busy | !merge_wr_rst_n;

  meb_clock_gate u_cg_merge (
    .clk    (clk_core),
    .en     (merge_enable),
    .test_en(scan_en),
    .gclk   (clk_merge)
  );

  meb_merger u_merger (
    .clk       (clk_merge),
    .rst_n     (rst_core_core_n),
    .scan_en   (scan_en),
    .read_valid(read_valid),
    .read_slot (read_slot),
    .read_event(read_event),
    .read_take (read_take),
    .read_done (read_done),
    .readback_valid  (readback_valid),
    .readback_addr   (readback_addr),
    .readback_value  (readback_value),
    .readback_pop    (readback_pop),
    .rd_start  (part_rd_start),
    .rd_slot   (part_rd_slot),
    .rd_ready  (part_rd_ready),
    .rd_data_0 (part_rd_data[0]),
    .rd_data_1 (part_rd_data[1]),
    .rd_data_2 (part_rd_data[2]),
    .rd_data_3 (part_rd_data[3]),
    .rd_valid  (part_rd_valid),
    .rd_last   (part_rd_last),
    .push      (merge_push),
    .push_data (merge_push_data),
    .space_ok  (merge_space_ok),
    .busy      (merger_busy)
  );

  // merge FIFO read side and uplink framer
  logic        clk_frame;
  logic        frame_enable;
  logic        framer_busy;
  logic        merge_has_data;
  logic        merge_rd_room;
  logic        merge_rd_issue;
  logic        merge_capture_valid;
  logic [40:0] merge_capture_data;

  assign frame_enable = merge_has_data | framer_busy | !merge_rd_rst_n;

  meb_clock_gate u_cg_up (
    .clk    (clk_up),
    .en     (frame_enable),
    .test_en(scan_en),
    .gclk   (clk_frame)
  );

  meb_merge_fifo u_merge_fifo (
    .wr_clk     (clk_merge),
    .wr_flag_clk(clk_core),
    .wr_rst_n   (merge_wr_rst_n),
    .push       (merge_push),
    .push_data  (merge_push_data),
    .space_ok   (merge_space_ok),
    .wr_busy    (merge_wr_busy),
    .rd_clk     (clk_frame),
    .rd_flag_clk(clk_up),
    .rd_rst_n   (merge_rd_rst_n),
    .rd_room    (merge_rd_room),
    .rd_issue   (merge_rd_issue),
    .capture_valid  (merge_capture_valid),
    .capture_data   (merge_capture_data),
    .has_data   (merge_has_data)
  );

  meb_ul_framer u_framer (
    .clk      (clk_frame),
    .rst_n    (rst_up_up_n),
    .rd_rst_n (merge_rd_rst_n),
    .core_ok  (core_ok),
    .rd_room  (merge_rd_room),
    .rd_issue (merge_rd_issue),
    .capture_valid(merge_capture_valid),
    .capture_data (merge_capture_data),
    .ul_ready (ul_ready),
    .ul_data  (ul_data),
    .ul_valid (ul_valid),
    .busy     (framer_busy)
  );

  // partitions
  meb_part u_part0 (
    .clk_core      (clk_core),
    .rst_n         (part_rst_n[0]),
    .adc_data      (adc_data[79:0]),
    .adc_valid     (adc_valid[0]),
    .trg_open      (trg_open),
    .trg_slot      (trg_slot),
    .trg_abort     (trg_abort),
    .trg_free      (trg_free),
    .trg_free_slot (trg_free_slot),
    .trg_time_reset(trg_time_reset),
    .slot_closed   (slot_closed[0]),
    .rd_start      (part_rd_start[0]),
    .rd_slot       (part_rd_slot),
    .rd_ready      (part_rd_ready[0]),
    .rd_data       (part_rd_data[0]),
    .rd_valid      (part_rd_valid[0]),
    .rd_last       (part_rd_last[0]),
    .cfg_valid     (part_cfg_valid[0]),
    .cfg_write     (part_cfg_write),
    .cfg_addr      (part_cfg_addr),
    .cfg_wdata     (part_cfg_wdata),
    .cfg_rdata     (part_cfg_rdata[0]),
    .cfg_ack       (part_cfg_ack[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  meb_part u_part1 (
    .clk_core      (clk_core),
    .rst_n         (part_rst_n[1]),
    .adc_data      (adc_data[159:80]),
    .adc_valid     (adc_valid[1]),
    .trg_open      (trg_open),
    .trg_slot      (trg_slot),
    .trg_abort     (trg_abort),
    .trg_free      (trg_free),
    .trg_free_slot (trg_free_slot),
    .trg_time_reset(trg_time_reset),
    .slot_closed   (slot_closed[1]),
    .rd_start      (part_rd_start[1]),
    .rd_slot       (part_rd_slot),
    .rd_ready      (part_rd_ready[1]),
    .rd_data       (part_rd_data[1]),
    .rd_valid      (part_rd_valid[1]),
    .rd_last       (part_rd_last[1]),
    .cfg_valid     (part_cfg_valid[1]),
    .cfg_write     (part_cfg_write),
    .cfg_addr      (part_cfg_addr),
    .cfg_wdata     (part_cfg_wdata),
    .cfg_rdata     (part_cfg_rdata[1]),
    .cfg_ack       (part_cfg_ack[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  meb_part u_part2 (
    .clk_core      (clk_core),
    .rst_n         (part_rst_n[2]),
    .adc_data      (adc_data[239:160]),
    .adc_valid     (adc_valid[2]),
    .trg_open      (trg_open),
    .trg_slot      (trg_slot),
    .trg_abort     (trg_abort),
    .trg_free      (trg_free),
    .trg_free_slot (trg_free_slot),
    .trg_time_reset(trg_time_reset),
    .slot_closed   (slot_closed[2]),
    .rd_start      (part_rd_start[2]),
    .rd_slot       (part_rd_slot),
    .rd_ready      (part_rd_ready[2]),
    .rd_data       (part_rd_data[2]),
    .rd_valid      (part_rd_valid[2]),
    .rd_last       (part_rd_last[2]),
    .cfg_valid     (part_cfg_valid[2]),
    .cfg_write     (part_cfg_write),
    .cfg_addr      (part_cfg_addr),
    .cfg_wdata     (part_cfg_wdata),
    .cfg_rdata     (part_cfg_rdata[2]),
    .cfg_ack       (part_cfg_ack[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  meb_part u_part3 (
    .clk_core      (clk_core),
    .rst_n         (part_rst_n[3]),
    .adc_data      (adc_data[319:240]),
    .adc_valid     (adc_valid[3]),
    .trg_open      (trg_open),
    .trg_slot      (trg_slot),
    .trg_abort     (trg_abort),
    .trg_free      (trg_free),
    .trg_free_slot (trg_free_slot),
    .trg_time_reset(trg_time_reset),
    .slot_closed   (slot_closed[3]),
    .rd_start      (part_rd_start[3]),
    .rd_slot       (part_rd_slot),
    .rd_ready      (part_rd_ready[3]),
    .rd_data       (part_rd_data[3]),
    .rd_valid      (part_rd_valid[3]),
    .rd_last       (part_rd_last[3]),
    .cfg_valid     (part_cfg_valid[3]),
    .cfg_write     (part_cfg_write),
    .cfg_addr      (part_cfg_addr),
    .cfg_wdata     (part_cfg_wdata),
    .cfg_rdata     (part_cfg_rdata[3]),
    .cfg_ack       (part_cfg_ack[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[19:16] = 4'h0;

  // gate checks
  // A closed gate must find every register behind it already at its next state. Each check takes
  // the next state from inside the block, or the reset value while the block's reset is asserted.
  /* verilator lint_off SYNCASYNCNET */

  // command
  a_cmd_gate_fifo: assert property (@(posedge clk_core) cmd_enable || (u_cmd_fifo.empty
    && !u_cmd_fifo.cmd_valid
    && (cmd_rd_rst_n || (u_cmd_fifo.rd_bin == 4'd0 && u_cmd_fifo.rd_gray == 4'd0))));

  a_cmd_gate_decode: assert property (@(posedge clk_core) cmd_enable || (rst_core_core_n
    ? u_dispatch.trig_l1 == (u_dispatch.cmd_valid && u_dispatch.op == 3'd1)
      && u_dispatch.trig_l2_accept == (u_dispatch.cmd_valid && u_dispatch.op == 3'd2)
      && u_dispatch.trig_l2_reject == (u_dispatch.cmd_valid && u_dispatch.op == 3'd3)
      && u_dispatch.trig_time_reset == (u_dispatch.cmd_valid && u_dispatch.op == 3'd4)
      && (!u_dispatch.cmd_valid || u_dispatch.trig_event == u_dispatch.cmd_word[23:16])
      && u_dispatch.count_cfg_drop == (u_dispatch.cfg_cmd && u_dispatch.queue_full)
      && u_dispatch.count_dl_error == (u_dispatch.cmd_valid && u_dispatch.op == 3'd7)
    : !u_dispatch.trig_l1 && !u_dispatch.trig_l2_accept && !u_dispatch.trig_l2_reject
      && !u_dispatch.trig_time_reset && u_dispatch.trig_event == 8'h00
      && !u_dispatch.count_cfg_drop && !u_dispatch.count_dl_error));

  a_cmd_gate_queue: assert property (@(posedge clk_core) cmd_enable || (!u_dispatch.queue_push
    && (rst_core_core_n
        ? !u_dispatch.cfg_pop
        : u_dispatch.queue_wr == 2'd0 && u_dispatch.queue_rd == 2'd0 && u_dispatch.queue_count == 3'd0)));

  // command FIFO entries
  for (genvar i = 0; i < 8; i++) begin : g_entry_check
    a_entry_gate: assert property (@(posedge clk_dn) u_cmd_fifo.entry_enable[i]
      || !(u_cmd_fifo.push && !u_cmd_fifo.full && u_cmd_fifo.wr_bin[2:0] == 3'(i)));
  end

  // slot
  a_slot_gate_status: assert property (@(posedge clk_core) slot_enable || (rst_core_core_n
    ? u_slot_mgr.closed_q[0] == slot_closed[0] && u_slot_mgr.closed_q[1] == slot_closed[1]
      && u_slot_mgr.closed_q[2] == slot_closed[2] && u_slot_mgr.closed_q[3] == slot_closed[3]
    : (u_slot_mgr.closed_q[0] | u_slot_mgr.closed_q[1] | u_slot_mgr.closed_q[2] | u_slot_mgr.closed_q[3]) == 4'h0));

  for (genvar s = 0; s < 4; s++) begin : g_slot_check
    a_slot_gate_state: assert property (@(posedge clk_core) slot_enable || (!u_slot_mgr.opened[s] && (rst_core_core_n
      ? u_slot_mgr.state_next[s] == u_slot_mgr.state[s]
        && u_slot_mgr.accepted_next[s] == u_slot_mgr.accepted[s]
        && u_slot_mgr.free_sent_next[s] == u_slot_mgr.free_sent[s]
        && !(u_slot_mgr.enter_closed[s] && u_slot_mgr.closed_time[s] != 28'd0)
        && !(u_slot_mgr.state[s] == u_slot_mgr.CLOSED && u_slot_mgr.closed_time[s] != {28{1'b1}})
      : u_slot_mgr.state[s] == u_slot_mgr.FREE && u_slot_mgr.closed_time[s] == 28'd0
        && !u_slot_mgr.accepted[s] && !u_slot_mgr.free_sent[s])));
  end

  a_slot_gate_pulses: assert property (@(posedge clk_core) slot_enable || (rst_core_core_n
    ? !u_slot_mgr.open_ok && !trg_open && trg_abort == u_slot_mgr.abort
      && u_slot_mgr.free_wait == 4'h0 && !trg_free && trg_time_reset == trig_time_reset
      && count_busy_reject == (trig_l1 && !u_slot_mgr.open_ok)
      && count_l2_ignored == (u_slot_mgr.l2_cmd && u_slot_mgr.l2_match == 4'h0)
      && count_timeout == (u_slot_mgr.timeout_pick != 4'h0)
      && count_event_sent == read_done
    : !trg_open && trg_slot == 2'd0 && !trg_abort && !trg_free && trg_free_slot == 2'd0 && !trg_time_reset
      && !count_busy_reject && !count_l2_ignored && !count_timeout && !count_event_sent));

  a_slot_gate_queue: assert property (@(posedge clk_core) slot_enable || (!u_slot_mgr.push
    && (rst_core_core_n
        ? !read_take
        : u_slot_mgr.queue_wr == 2'd0 && u_slot_mgr.queue_rd == 2'd0 && u_slot_mgr.queue_count == 3'd0)));

  // configuration
  a_cfg_gate_bus: assert property (@(posedge clk_core) cfg_enable || (rst_core_core_n
    ? !u_cfg.issue && !u_cfg.ack_now && u_cfg.ack_q == part_cfg_ack && part_cfg_valid == 4'h0
      && !u_cfg.readback_push && !readback_pop
    : u_cfg.ack_q == 4'h0 && part_cfg_valid == 4'h0 && !part_cfg_write && part_cfg_addr == 5'd0
      && part_cfg_wdata == 16'h0000 && !u_cfg.waiting && u_cfg.wait_part == 2'd0 && !u_cfg.wait_read
      && u_cfg.wait_addr == 8'h00 && l2_timeout == u_cfg.L2_TIMEOUT_RESET
      && !u_cfg.readback_wr && !u_cfg.readback_rd && u_cfg.readback_count == 2'd0));

  // the read data registers have no reset and follow the partitions in every enabled cycle
  a_cfg_gate_rdata: assert property (@(posedge clk_core) cfg_enable
    || (u_cfg.rdata_q[0] == part_cfg_rdata[0] && u_cfg.rdata_q[1] == part_cfg_rdata[1]
        && u_cfg.rdata_q[2] == part_cfg_rdata[2] && u_cfg.rdata_q[3] == part_cfg_rdata[3]));

  a_cfg_gate_counters: assert property (@(posedge clk_core) cfg_enable || (!count_busy_reject && !count_l2_ignored
    && !count_timeout && !count_event_sent && !count_cfg_drop && !count_dl_error
    && (rst_core_core_n || (u_cfg.busy_rejects == 16'h0000 && u_cfg.l2_ignored == 16'h0000 && u_cfg.timeouts == 16'h0000
                            && u_cfg.cfg_drops == 16'h0000 && u_cfg.dl_errors == 16'h0000 && u_cfg.events_sent == 16'h0000))));

  // merge
  a_merge_gate_inputs: assert property (@(posedge clk_core) merge_enable || (rst_core_core_n
    ? u_merger.in_valid == part_rd_valid && u_merger.in_last == part_rd_last
      && u_merger.ready_d1 == part_rd_ready && u_merger.ready_d2 == u_merger.ready_d1
    : u_merger.in_valid == 4'h0 && u_merger.in_last == 4'h0 && u_merger.ready_d1 == 4'h0 && u_merger.ready_d2 == 4'h0));

  // the input registers have no reset and take a partition's word at every edge that both gates pass
  for (genvar p = 0; p < 4; p++) begin : g_merge_check
    a_merge_gate_data: assert property (@(posedge clk_core) merge_enable && part_rd_valid[p]
      |=> u_merger.in_data[p] == $past(part_rd_data[p]));
  end

  a_merge_gate_sequence: assert property (@(posedge clk_core) merge_enable || (!merge_push && (rst_core_core_n
    ? u_merger.state == u_merger.IDLE && !read_valid && !u_merger.send_readback
      && !read_take && !read_done && part_rd_start == 4'h0 && part_rd_ready == 4'h0
    : u_merger.state == u_merger.IDLE && u_merger.part == 2'd0 && u_merger.part_select == 4'b0001
      && u_merger.event_num == 8'h00 && !u_merger.first && u_merger.remaining == 9'd0 && !u_merger.held_valid
      && u_merger.drain_count == 2'd0 && !read_take && !read_done && part_rd_start == 4'h0 && part_rd_slot == 2'd0
      && part_rd_ready == 4'h0)));

  a_merge_gate_write: assert property (@(posedge clk_core) merge_enable || (!merge_push && !u_merge_fifo.wr_en_q
    && (merge_wr_rst_n || (u_merge_fifo.wr_ptr == 9'd0 && u_merge_fifo.wr_gray == 9'd0))));

  // frame
  a_frame_gate_read: assert property (@(posedge clk_up) frame_enable || (merge_rd_rst_n
    ? !merge_rd_issue && !u_merge_fifo.issue_q && !merge_capture_valid
      && u_merge_fifo.rd_gray == (u_merge_fifo.rd_ptr ^ (u_merge_fifo.rd_ptr >> 1))
      && merge_capture_data == {u_merge_fifo.macro_hi[8:0], u_merge_fifo.macro_lo}
      && !u_framer.step_next.pop && ul_valid == u_framer.step_next.valid && ul_data == u_framer.step_next.data
      && u_framer.out_kind == u_framer.step_next.kind
    : u_merge_fifo.rd_ptr == 9'd0 && u_merge_fifo.rd_gray == 9'd0 && !u_merge_fifo.issue_q && !merge_capture_valid
      && u_framer.skid_wr == 2'd0 && u_framer.skid_rd == 2'd0 && u_framer.skid_count == 3'd0 && u_framer.held == 3'd0
      && !ul_valid && ul_data == 40'h0 && u_framer.out_kind == u_framer.KIND_IDLE));

  a_frame_gate_link: assert property (@(posedge clk_up) frame_enable || (rst_up_up_n
    ? u_framer.idle_left == u_framer.step_next.idle_left && u_framer.remaining == u_framer.step_next.remaining
      && u_framer.pad == u_framer.step_next.pad
    : u_framer.idle_left == u_framer.LINK_IDLE_WORDS && u_framer.remaining == 9'd0 && !u_framer.pad));

  /* verilator lint_on SYNCASYNCNET */

endmodule
