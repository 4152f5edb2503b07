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

  meb_reset_sync u_rst_core (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_core_n)
  );

  meb_reset_sync u_rst_up_core (
    .clk      (clk_core),
    .rst_in_n (rst_up_n),
    .test_mode(test_mode),
    .rst_out_n(rst_up_core_n)
  );

  meb_reset_sync u_rst_dn_core (
    .clk      (clk_core),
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

  meb_reset_sync u_rst_core_up (
    .clk      (clk_up),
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

  meb_reset_sync u_rst_core_dn (
    .clk      (clk_dn),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_dn_n)
  );

  assign cmd_wr_rst_n = rst_dn_dn_n & rst_core_dn_n;
  assign cmd_rd_rst_n = rst_core_core_n & rst_dn_core_n;
  assign merge_wr_rst_n = rst_core_core_n & rst_up_core_n;
  assign merge_rd_rst_n = rst_up_up_n & rst_core_up_n;

  // the framer sees a core-side reset as a clk_up level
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
    .dl_data (dl_data),
    .cmd_push(dl_push),
    .cmd_word(dl_word)
  );

  meb_cmd_fifo u_cmd_fifo (
    .wr_clk   (clk_dn),
    .wr_rst_n (cmd_wr_rst_n),
    .push     (dl_push),
    .push_word(dl_word),
    .rd_clk   (clk_core),
    .rd_rst_n (cmd_rd_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_word (cmd_word)
  );

  // command dispatch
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

  meb_cmd_dispatch u_dispatch (
    .clk            (clk_core),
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

  meb_slot_mgr u_slot_mgr (
    .clk              (clk_core),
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
    .count_event_sent (count_event_sent)
  );

  // configuration
  // each gate stays open while its domain is held in reset, because a reset that is low
  // from power-up has no falling edge in simulation and only the clocked path clears
  logic        clk_cfg;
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

  meb_clock_gate u_cg_cfg (
    .clk    (clk_core),
    .en     (cfg_pending | cfg_busy | count_busy_reject | count_l2_ignored | count_timeout
             | count_event_sent | count_cfg_drop | count_dl_error | !rst_core_core_n),
    .test_en(test_mode),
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

  meb_clock_gate u_cg_merge (
    .clk    (clk_core),
    .en     (read_valid | merger_busy | readback_valid | merge_wr_busy | !merge_wr_rst_n),
    .test_en(test_mode),
    .gclk   (clk_merge)
  );

  meb_merger u_merger (
    .clk       (clk_merge),
    .rst_n     (rst_core_core_n),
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
  logic        framer_busy;
  logic        merge_has_data;
  logic        merge_rd_room;
  logic        merge_rd_issue;
  logic        merge_capture_valid;
  logic [40:0] merge_capture_data;

  meb_clock_gate u_cg_up (
    .clk    (clk_up),
    .en     (merge_has_data | framer_busy | !merge_rd_rst_n),
    .test_en(test_mode),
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

  // partition resets, a synchronizer beside each partition
  logic [3:0] part_rst_n;

  for (genvar p = 0; p < 4; p++) begin : g_part_rst
    meb_reset_sync u_sync (
      .clk      (clk_core),
      .rst_in_n (rst_core_n),
      .test_mode(test_mode),
      .rst_out_n(part_rst_n[p])
    );
  end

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

endmodule
