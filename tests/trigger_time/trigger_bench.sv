`timescale 1ns/1ps

module trigger_bench;

  import meb_tb_pkg::*;

  localparam real CORE_PERIOD = 8.680;
  localparam real UP_PERIOD = 12.5;
  localparam real DN_PERIOD = 25.0;
  localparam int WINDOW_FRAMES = 4;
  localparam int L2_GAP_BYTES = 4;
  localparam real EVENT_LIMIT_NS = 20000.0;
  localparam real READBACK_LIMIT_NS = 20000.0;
  localparam int SHOWN_MAX = 8;
  localparam int FINAL_RESETS_MAX = 100;

  logic         clk_core = 1'b0;
  logic         clk_up = 1'b0;
  logic         clk_dn = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_up_n = 1'b1;
  logic         rst_dn_n = 1'b1;
  logic [7:0]   dl_data = 8'h00;
  logic         ul_ready = 1'b1;
  logic [319:0] adc_data = '0;
  logic [3:0]   adc_valid = 4'h0;
  wire  [39:0]  ul_data;
  wire          ul_valid;
  wire  [19:0]  scan_out;

  meb_top dut (
    .clk_core(clk_core),
    .clk_up(clk_up),
    .clk_dn(clk_dn),
    .rst_core_n(rst_core_n),
    .rst_up_n(rst_up_n),
    .rst_dn_n(rst_dn_n),
    .dl_data(dl_data),
    .ul_data(ul_data),
    .ul_valid(ul_valid),
    .ul_ready(ul_ready),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'h00000),
    .scan_out(scan_out)
  );

  int seed = 1;
  int events = 200;
  int errors = 0;
  int stimulus_errors = 0;
  int shown = 0;

  function automatic void mismatch(string message);
    errors++;
    if (shown++ < SHOWN_MAX) $display("MISMATCH %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void stimulus(string message);
    stimulus_errors++;
    $display("STIMULUS %0.3f ns: %s", $realtime, message);
  endfunction

  // adc frames in phase on all four partitions, data held at zero so that no cluster forms
  int core_cycle = 0;
  bit adc_running = 1'b0;

  always @(negedge clk_core) begin
    adc_valid = adc_running && (core_cycle + 1) % FRAME_CYCLES == 0 ? 4'hF : 4'h0;
  end

  // downlink
  byte unsigned dl_queue [$];

  always @(negedge clk_dn) dl_data = dl_queue.size() > 0 ? dl_queue.pop_front() : CMD_IDLE;

  // partition model from its own pins
  int frame_count [PARTITIONS];
  bit have_accept [PARTITIONS];
  int last_accept [PARTITIONS];
  bit pending [PARTITIONS];
  int frames_left [PARTITIONS];
  int opening_cycle [PARTITIONS];
  bit reset_seen [PARTITIONS];
  int reset_cycle [PARTITIONS];
  bit awaiting_reset [PARTITIONS];
  int windows [PARTITIONS];
  logic [7:0] sent_numbers [$];
  int expected_time [PARTITIONS][int];
  int expected_offset [PARTITIONS][int];
  int offset_windows [int];
  int offset_errors [int];
  int time_resets [PARTITIONS];
  bit reset_with_frame [PARTITIONS];

  function automatic void classify(int p, int offset);
    expected_offset[p][sent_numbers[windows[p] - 1]] = offset;
    offset_windows[offset] = offset_windows.exists(offset) ? offset_windows[offset] + 1 : 1;
  endfunction

  function automatic void observe(int p, logic rst_n, logic open, logic time_reset, logic valid);
    if (rst_n !== 1'b1) begin
      frame_count[p] = 0;
      have_accept[p] = 1'b0;
      pending[p] = 1'b0;
      frames_left[p] = 0;
      awaiting_reset[p] = 1'b0;
      return;
    end
    if ($isunknown({open, time_reset, valid})) begin
      mismatch($sformatf("partition %0d: unknown trigger or adc_valid pin", p));
      return;
    end

    // a time reset in the cycle of a frame's adc_valid comes before that frame
    if (time_reset) begin
      frame_count[p] = 0;
      time_resets[p]++;
      reset_with_frame[p] = valid && (!have_accept[p] || core_cycle - last_accept[p] >= FRAME_CYCLES);
      if (pending[p]) begin
        reset_seen[p] = 1'b1;
        reset_cycle[p] = core_cycle;
      end else if (awaiting_reset[p]) begin
        awaiting_reset[p] = 1'b0;
        classify(p, core_cycle - opening_cycle[p]);
      end
    end

    if (valid && (!have_accept[p] || core_cycle - last_accept[p] >= FRAME_CYCLES)) begin
      have_accept[p] = 1'b1;
      last_accept[p] = core_cycle;
      frame_count[p] = (frame_count[p] + 1) % 65536;
      if (frames_left[p] > 0) frames_left[p]--;
      if (pending[p]) begin
        pending[p] = 1'b0;
        frames_left[p] = WINDOW_FRAMES - 1;
        opening_cycle[p] = core_cycle;
        if (windows[p] > sent_numbers.size()) begin
          stimulus($sformatf("partition %0d opened window %0d after %0d L1s", p, windows[p], sent_numbers.size()));
        end else begin
          expected_time[p][sent_numbers[windows[p] - 1]] = frame_count[p];
          if (reset_seen[p]) classify(p, reset_cycle[p] - core_cycle);
          else awaiting_reset[p] = 1'b1;
        end
      end
    end

    // the opening frame's adc_valid comes after the cycle of trg_open
    if (open) begin
      if (pending[p] || frames_left[p] > 0 || awaiting_reset[p]) begin
        stimulus($sformatf("partition %0d: trg_open while a window is pending or open", p));
      end
      pending[p] = 1'b1;
      reset_seen[p] = 1'b0;
      windows[p]++;
    end
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    observe(0, dut.u_part0.rst_n, dut.u_part0.trg_open, dut.u_part0.trg_time_reset, dut.u_part0.adc_valid);
    observe(1, dut.u_part1.rst_n, dut.u_part1.trg_open, dut.u_part1.trg_time_reset, dut.u_part1.adc_valid);
    observe(2, dut.u_part2.rst_n, dut.u_part2.trg_open, dut.u_part2.trg_time_reset, dut.u_part2.adc_valid);
    observe(3, dut.u_part3.rst_n, dut.u_part3.trg_open, dut.u_part3.trg_time_reset, dut.u_part3.adc_valid);
  end

  // uplink frames
  int remaining = 0;
  bit first_word = 1'b0;
  int segment_part;
  logic [7:0] segment_number;
  int trailers [int];
  int trailers_total = 0;
  int zero_times = 0;
  logic [15:0] readback [logic [7:0]];
  bit parser_lost = 1'b0;

  function automatic void check_trailer(int p, logic [7:0] number, logic [39:0] word);
    int time_value = word[31:16];
    trailers_total++;
    trailers[number] = trailers.exists(number) ? trailers[number] + 1 : 1;
    if (time_value == 0) zero_times++;
    if (word[39:36] != TYPE_EVENT || word[35:34] != 2'b00) begin
      mismatch($sformatf("event %0d partition %0d: first segment word %h is not a clean event trailer",
                         number, p, word));
    end else if (!expected_time[p].exists(number)) begin
      mismatch($sformatf("event %0d partition %0d: trailer with no window opened for it", number, p));
    end else if (time_value != expected_time[p][number]) begin
      int offset = expected_offset[p].exists(number) ? expected_offset[p][number] : 99;
      offset_errors[offset] = offset_errors.exists(offset) ? offset_errors[offset] + 1 : 1;
      mismatch($sformatf("event %0d partition %0d: trigger time %0d, expected %0d (time reset %0d cycles after %s)",
                         number, p, time_value, expected_time[p][number], offset, "the opening frame"));
    end
  endfunction

  always @(posedge clk_up) begin
    if (rst_up_n && ul_valid === 1'b1 && ul_ready && !parser_lost) begin
      if ($isunknown(ul_data)) begin
        mismatch($sformatf("uplink word %h has unknown bits", ul_data));
        parser_lost = 1'b1;
      end else if (remaining > 0) begin
        if (first_word) check_trailer(segment_part, segment_number, ul_data);
        first_word = 1'b0;
        remaining--;
      end else begin
        case (ul_data[39:36])
          TYPE_IDLE: ;
          TYPE_SEGMENT: begin
            segment_part = ul_data[35:34];
            segment_number = ul_data[33:26];
            remaining = ul_data[8:0];
            first_word = 1'b1;
          end
          TYPE_READBACK: readback[ul_data[33:26]] = ul_data[25:10];
          default: begin
            mismatch($sformatf("uplink word %h at a header position", ul_data));
            parser_lost = 1'b1;
          end
        endcase
      end
    end
  end

  // stimulus
  task automatic send(byte unsigned bytes []);
    foreach (bytes[i]) dl_queue.push_back(bytes[i]);
  endtask

  task automatic read_register(logic [7:0] address, output int value);
    realtime start = $realtime;
    readback.delete(address);
    send('{CMD_READ, address});
    while (!readback.exists(address) && $realtime - start < READBACK_LIMIT_NS) @(posedge clk_up);
    if (readback.exists(address)) begin
      value = readback[address];
    end else begin
      mismatch($sformatf("no readback of register %h", address));
      value = -1;
    end
  endtask

  // two reset pulses, since a register behind a gate closed from X sees its reset only at a falling edge
  task automatic power_up();
    #1.0;
    {rst_core_n, rst_up_n, rst_dn_n} = 3'b000;
    #100.0;
    {rst_core_n, rst_up_n, rst_dn_n} = 3'b111;
    #60.0;
    {rst_core_n, rst_up_n, rst_dn_n} = 3'b000;
    #200.0;
    rst_dn_n = 1'b1;
    #7.3;
    rst_core_n = 1'b1;
    #5.1;
    rst_up_n = 1'b1;
    adc_running = 1'b1;

    // sixteen idle bytes align the receiver, and the ring is filled before the first window
    #(16 * DN_PERIOD + 50.0);
    repeat ((PRETRIG_DEPTH + 4) * FRAME_CYCLES) @(posedge clk_core);
  endtask

  task automatic run_event(logic [7:0] number, int gap);
    realtime start;
    sent_numbers.push_back(number);
    send('{CMD_L1, number});
    repeat (gap) dl_queue.push_back(CMD_IDLE);
    dl_queue.push_back(CMD_TIME_RESET);
    repeat (L2_GAP_BYTES) dl_queue.push_back(CMD_IDLE);
    send('{CMD_L2_ACCEPT, number});
    start = $realtime;
    while ((!trailers.exists(number) || trailers[number] < PARTITIONS) && $realtime - start < EVENT_LIMIT_NS) begin
      @(posedge clk_up);
    end
    if (!trailers.exists(number) || trailers[number] < PARTITIONS) begin
      mismatch($sformatf("event %0d: %0d of 4 segments arrived", number,
                         trailers.exists(number) ? trailers[number] : 0));
    end
  endtask

  initial begin
    real core_start;
    real up_start;
    real dn_start;
    int value;
    int final_resets;
    bit final_met;
    int resets_seen;
    realtime start;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("events=%d", events));
    if (events > 255) events = 255;
    seed_random(seed);

    // seeded clock offsets
    core_start = random_range(1, 8679) / 1000.0;
    up_start = random_range(1, 12499) / 1000.0;
    dn_start = random_range(1, 24999) / 1000.0;
    $display("CLOCKS %0.3f %0.3f %0.3f", core_start, up_start, dn_start);
    fork
      begin #(core_start); forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core; end
      begin #(up_start); forever #(UP_PERIOD / 2.0) clk_up = ~clk_up; end
      begin #(dn_start); forever #(DN_PERIOD / 2.0) clk_dn = ~clk_dn; end
    join_none

    power_up();
    send('{CMD_WRITE, partition_address(TARGET_ALL, REG_WINDOW), 8'h00, 8'(WINDOW_FRAMES)});
    send('{CMD_WRITE, ADDR_L2_TIMEOUT, 8'h00, 8'h00});
    read_register(partition_address(TARGET_ALL, REG_WINDOW), value);
    if (value != WINDOW_FRAMES) mismatch($sformatf("WINDOW reads %0d", value));
    read_register(ADDR_L2_TIMEOUT, value);
    if (value != 0) mismatch($sformatf("L2_TIMEOUT reads %0d", value));

    // time reset 0, 1 or 2 idle bytes after the L1, then a random wait
    for (int i = 0; i < events; i++) begin
      run_event(8'(i + 1), i % 3);
      repeat (random_range(0, 3 * FRAME_CYCLES)) @(posedge clk_core);
    end

    // lone time resets until one meets a frame's adc_valid, so that the frame counters read below start there
    final_resets = 0;
    final_met = 1'b0;
    while (final_resets < FINAL_RESETS_MAX && !final_met) begin
      resets_seen = time_resets[0];
      start = $realtime;
      dl_queue.push_back(CMD_TIME_RESET);
      while (time_resets[0] == resets_seen && $realtime - start < READBACK_LIMIT_NS) @(posedge clk_core);
      final_met = time_resets[0] != resets_seen && reset_with_frame[0];
      final_resets++;
      repeat (random_range(1, 2 * FRAME_CYCLES)) @(posedge clk_core);
    end
    $display("FINAL_RESETS %0d %0d", final_resets, final_met);
    if (!final_met) stimulus("no lone time reset met a frame");

    // frame counters with adc_valid stopped
    repeat (2 * FRAME_CYCLES) @(posedge clk_core);
    adc_running = 1'b0;
    repeat (4 * FRAME_CYCLES) @(posedge clk_core);
    for (int p = 0; p < PARTITIONS; p++) begin
      read_register(partition_address(p, REG_FRAME_COUNT), value);
      $display("FRAME_COUNT %0d %0d %0d", p, frame_count[p], value);
      if (value != frame_count[p]) begin
        mismatch($sformatf("FRAME_COUNT of partition %0d reads %0d, expected %0d", p, value, frame_count[p]));
      end
    end
    read_register(ADDR_BUSY_REJECTS, value);
    $display("BUSY_REJECTS %0d", value);
    if (value != 0) stimulus($sformatf("%0d L1s were rejected", value));

    for (int p = 0; p < PARTITIONS; p++) begin
      if (windows[p] != events) begin
        mismatch($sformatf("partition %0d opened %0d windows for %0d L1s", p, windows[p], events));
      end
    end
    foreach (offset_windows[offset]) begin
      $display("OFFSET %0d %0d %0d", offset, offset_windows[offset],
               offset_errors.exists(offset) ? offset_errors[offset] : 0);
    end
    $display("EVENTS %0d %0d", events, trailers_total);
    $display("ZERO_TIMES %0d", zero_times);
    $display("STIMULUS_ERRORS %0d", stimulus_errors);
    $display("ERRORS %0d", errors);
    $display("DONE");
    $finish;
  end

endmodule
