`timescale 1ns/1ps

module flip_bench;
  import meb_tb_pkg::*;

  localparam int PART = 2;
  localparam real CORE_PERIOD = 8.680;
  localparam real UP_PERIOD = 12.5;
  localparam real DN_PERIOD = 25.0;

  // At full occupancy every lane closes a capped cluster in the same frame, so the writer's data words come in
  // bursts of eight clusters, one burst in 16 frames and six in a window of 96 frames. The single phase keeps the
  // 16-frame period with one short cluster, so that each burst is one data word and its trailer.
  localparam int BURST_CYCLES = CLUSTER_MAX * FRAME_CYCLES;
  localparam int BURSTS = WINDOW_MAX / CLUSTER_MAX;
  localparam int GAP_CYCLES = 24;
  localparam int BURST_LENGTH = 48;

  localparam logic [15:0] FIRST = {2'(ECC_DATA_WORD), 2'b01, 6'd0, 6'd3};
  localparam logic [15:0] SECOND = {2'(ECC_DATA_WORD), 2'b10, 6'd9, 6'd0};
  localparam logic [15:0] CLEAR = {2'(ECC_NONE), 14'd0};
  localparam logic [15:0] SECOND_READ = SECOND & 16'hCFFF;
  localparam logic [7:0] ECC_ADDRESS = {3'(PART), REG_ECC_TEST};
  localparam logic [7:0] WINDOW_ADDRESS = {3'(PART), REG_WINDOW};

  // the second write's position against the flip it follows
  localparam int SAME = 0;
  localparam int NEXT = 1;
  localparam int LATER = 2;
  localparam int REPLACED = 3;
  localparam string CLASSES [4] = '{"same_cycle", "next_cycle", "later", "replaced"};

  // stimulus phases
  localparam int BURST = 0;
  localparam int SINGLE = 1;
  localparam string PHASES [2] = '{"burst", "single"};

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

  // watched inside the partition under test
  wire        config_write = dut.u_part2.u_config.write;
  wire [4:0]  config_addr = dut.u_part2.u_config.access_addr;
  wire [15:0] config_data = dut.u_part2.u_config.access_data;
  wire        store_write = dut.u_part2.u_store.u_writer.write;
  wire [1:0]  store_kind = dut.u_part2.u_store.u_writer.word_kind;
  wire [39:0] store_word = dut.u_part2.u_store.u_writer.word;
  wire        store_inject = dut.u_part2.u_store.u_writer.inject;
  wire        store_used = dut.u_part2.u_store.u_writer.ecc_test_used;
  wire [1:0]  bank_enable = dut.u_part2.u_store.u_writer.bank_wr_en;
  wire [46:0] bank_data = dut.u_part2.u_store.u_writer.bank_wr_data;
  wire [3:0]  part_closed = dut.u_part2.slot_closed;

  // run control
  int unsigned seed;
  int windows [2];
  int phase = BURST;
  int errors = 0;
  int shown = 0;

  function automatic void fail(string message);
    errors++;
    if (shown < 8) $display("MISMATCH %0.3f ns: %s", $realtime, message);
    shown++;
  endfunction

  function automatic real uniform(real span);
    return span * real'(next_random() % 10000) / 10000.0;
  endfunction

  // Clocks. Each pair stretches one low phase of clk_dn and of clk_up by a drawn amount, which moves both
  // against clk_core; clk_core itself is never moved, so that a core cycle's time is known ahead.
  real dn_stretch = 0.0;
  real up_stretch = 0.0;

  task automatic run_clocks(real core_start, real up_start, real dn_start);
    fork
      begin
        #(core_start);
        forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
      end
      begin
        #(up_start);
        forever begin
          #(UP_PERIOD / 2.0) clk_up = 1'b1;
          #(UP_PERIOD / 2.0) clk_up = 1'b0;
          if (up_stretch > 0.0) #(up_stretch);
          up_stretch = 0.0;
        end
      end
      begin
        #(dn_start);
        forever begin
          #(DN_PERIOD / 2.0) clk_dn = 1'b1;
          #(DN_PERIOD / 2.0) clk_dn = 1'b0;
          if (dn_stretch > 0.0) #(dn_stretch);
          dn_stretch = 0.0;
        end
      end
    join_none
  endtask

  // Samples of the partition under test; the others stay below threshold. The burst phase has every channel above
  // threshold. The single phase raises one channel for one to four frames in every 16, so that each cluster is a
  // single data word. Its runs end at the same frame of the 16, and the channel, drawn for each window, changes
  // only at the start of a period, since the writer's cycle of a cluster depends on its channel.
  int frame_phase = 0;
  int frame_number = 0;
  int single_channel = 0;
  int next_channel = 0;
  int single_run = 0;
  int unsigned sample_random = 1;

  always @(negedge clk_core) begin
    frame_phase = (frame_phase + 1) % FRAME_CYCLES;
    adc_valid = frame_phase == 0 ? 4'hF : 4'h0;
    if (adc_valid[PART]) begin
      if (frame_number % CLUSTER_MAX == 0) begin
        single_channel = next_channel;
        single_run = 1 + xorshift(sample_random) % 4;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (phase == BURST || (c == single_channel && frame_number % CLUSTER_MAX >= 4 - single_run
                               && frame_number % CLUSTER_MAX < 4))
          adc_data[80*PART + 10*c +: 10] = 10'(256 + xorshift(sample_random) % 768);
        else
          adc_data[80*PART + 10*c +: 10] = '0;
      end
      frame_number++;
    end
  end

  // downlink, with the time at which the last byte of each write went out
  logic [7:0] dl_queue [$];
  bit dl_last [$];
  realtime write_sent [$];

  always @(negedge clk_dn) begin
    if (dl_queue.size() > 0) begin
      dl_data = dl_queue.pop_front();
      if (dl_last.pop_front()) write_sent.push_back($realtime);
    end else begin
      dl_data = CMD_IDLE;
    end
  end

  function automatic void send(logic [7:0] bytes [$], bit write = 1'b0);
    foreach (bytes[i]) begin
      dl_queue.push_back(bytes[i]);
      dl_last.push_back(write && i == bytes.size() - 1);
    end
  endfunction

  function automatic void send_write(logic [7:0] address, logic [15:0] value);
    send('{CMD_WRITE, address, value[15:8], value[7:0]}, 1'b1);
  endfunction

  // readbacks of ECC_TEST, each expected to show the second write's fields with the flips cleared
  int readbacks_expected = 0;
  int readbacks_seen = 0;

  always @(posedge clk_up) begin
    if (rst_up_n && ul_valid === 1'b1 && ul_ready) begin
      if (ul_data[39:36] == TYPE_READBACK) begin
        if (readbacks_seen == 0) $asserton(0, dut.a_frame_gate_read);
        readbacks_seen++;
        if (ul_data !== readback_header(ECC_ADDRESS, SECOND_READ))
          fail($sformatf("readback header %h, expected ECC_TEST = %h", ul_data, SECOND_READ));
      end else if (ul_data !== 40'h0) begin
        fail($sformatf("uplink word %h where only readbacks and idle words are sent", ul_data));
      end
    end
  end

  // SEC-DED code of the interface: data bits fill the positions that are not powers of two
  function automatic logic [46:0] encode(logic [39:0] data);
    logic [46:1] position = '0;
    logic [5:0] check = '0;
    int next = 0;
    for (int p = 1; p <= 46; p++) begin
      if ((p & (p - 1)) != 0) begin
        position[p] = data[next];
        next++;
      end
    end
    for (int p = 1; p <= 46; p++) begin
      for (int j = 0; j < 6; j++) if (p[j]) check[j] ^= position[p];
    end
    for (int j = 0; j < 6; j++) position[1 << j] = check[j];
    return {^position, check, data};
  endfunction

  // Reference of ECC_TEST's flips. A data word written in a cycle takes the flips pending at its start; a write
  // of the register in the same cycle applies from the next cycle on.
  logic [1:0] pending = 2'b00;
  logic [11:0] bits = '0;
  logic [1:0] target = 2'(ECC_NONE);

  // bursts, which the stimulus aims at
  int core_cycle = 0;
  int idle_run = 0;
  realtime burst_time = 0.0;
  event burst_started;

  // the word written in the last cycle, whose bank data is seen in this one
  bit written = 1'b0;
  logic [46:0] written_code;
  logic [46:0] written_mask;
  bit written_data = 1'b0;
  int written_cycle;

  // pairs
  int pair = -1;
  int pair_first [$];
  int pair_second [$];
  int expect_first [$];
  int expect_second [$];
  int seen_first [$];
  int seen_second [$];
  int count_first [$];
  int count_second [$];
  int pair_class [$];
  int pair_idle [$];
  int pair_phase [$];
  int idle_sent [$];
  int timing [2][2][2] = '{default: 0};
  int data_words = 0;
  int other_words = 0;

  // write latency from the downlink, for the aim
  realtime latency_sum = 0.0;
  int latency_count = 0;
  int writes_seen = 0;

  function automatic void bank_check();
    logic [46:0] flipped;
    if (!written) return;
    if (bank_enable !== 2'b01 && bank_enable !== 2'b10) begin
      fail($sformatf("no bank write enable (%b) after a write of the writer", bank_enable));
      return;
    end
    flipped = bank_data ^ written_code;
    if (flipped !== written_mask) begin
      fail($sformatf("pair %0d: %s word written in cycle %0d with flips %h, expected %h", pair,
                     written_data ? "data" : "other", written_cycle, flipped, written_mask));
    end
    if (pair < 0) return;
    if (flipped[3] === 1'b1) begin
      count_first[pair]++;
      seen_first[pair] = written_cycle;
    end
    if (flipped[9] === 1'b1) begin
      count_second[pair]++;
      seen_second[pair] = written_cycle;
    end
  endfunction

  function automatic void config_seen(logic [15:0] value);
    if (write_sent.size() == 0) begin
      fail($sformatf("write of %h to register %h that the bench did not send", value, config_addr));
    end else begin
      latency_sum += $realtime - write_sent.pop_front();
      latency_count++;
    end
    writes_seen++;
    if (config_addr != REG_ECC_TEST) return;

    if (value == FIRST) begin
      pair++;
      pair_first.push_back(core_cycle);
      pair_second.push_back(-1);
      expect_first.push_back(-1);
      expect_second.push_back(-1);
      seen_first.push_back(-1);
      seen_second.push_back(-1);
      count_first.push_back(0);
      count_second.push_back(0);
      pair_class.push_back(-1);
      pair_idle.push_back(idle_sent.size() > 0 ? idle_sent.pop_front() : 0);
      pair_phase.push_back(phase);
    end else if (value == SECOND && pair >= 0) begin
      pair_second[pair] = core_cycle;
      if (store_inject === 1'b1) begin
        pair_class[pair] = SAME;
        timing[pair_phase[pair]][SAME][pair_idle[pair]]++;
      end else if (store_used === 1'b1) begin
        pair_class[pair] = NEXT;
        timing[pair_phase[pair]][NEXT][pair_idle[pair]]++;
      end else if (pending[0]) begin
        pair_class[pair] = REPLACED;
      end else begin
        pair_class[pair] = LATER;
      end
    end
    pending = value[13:12];
    bits = value[11:0];
    target = value[15:14];
  endfunction

  always @(negedge clk_core) begin
    core_cycle++;
    if (rst_core_n) begin
      bank_check();
      written = 1'b0;

      // the word written at the coming edge, with the flips that the reference gives it
      if (store_write === 1'b1) begin
        logic [46:0] mask;
        mask = '0;
        written_data = store_kind == 2'(ECC_DATA_WORD);
        if (store_kind == target && pending != 2'b00) begin
          if (pending[0]) begin
            mask[bits[5:0]] ^= 1'b1;
            if (pair >= 0) expect_first[pair] = core_cycle;
          end
          if (pending[1]) begin
            mask[bits[11:6]] ^= 1'b1;
            if (pair >= 0) expect_second[pair] = core_cycle;
          end
          pending = 2'b00;
        end
        written = 1'b1;
        written_code = encode(store_word);
        written_mask = mask;
        written_cycle = core_cycle;
        if (written_data) data_words++;
        else other_words++;
        if (idle_run >= GAP_CYCLES && written_data) begin
          burst_time = $realtime;
          -> burst_started;
        end
        idle_run = 0;
      end else begin
        idle_run++;
      end

      if (config_write === 1'b1) config_seen(config_data);
    end
  end

  // a burst's start, or a miss after the limit
  task automatic next_burst(output bit found, input int limit);
    found = 1'b0;
    // the outer fork keeps the clocks out of the disable
    fork
      begin
        fork
          begin
            @(burst_started);
            found = 1'b1;
          end
          #(limit * CORE_PERIOD);
        join_any
        disable fork;
      end
    join
  endtask

  // One pair aimed at the burst after the one that has just started: the second write is to reach the partition
  // in the burst's first or second cycle, from the mean latency of the writes so far. The drawn stretch of
  // clk_dn and the byte's 25 ns step spread it over the cycles around.
  task automatic send_pair(real aim);
    realtime target_time;
    realtime first_time;
    int idle = int'(next_random() % 2);

    dn_stretch = uniform(DN_PERIOD);
    up_stretch = uniform(UP_PERIOD);
    repeat (2) @(posedge clk_dn);
    target_time = burst_time + (BURST_CYCLES + aim) * CORE_PERIOD - latency_sum / latency_count;
    first_time = target_time - (7 + idle) * DN_PERIOD;
    while ($realtime + DN_PERIOD / 2.0 < first_time - DN_PERIOD / 2.0) @(posedge clk_dn);

    idle_sent.push_back(idle);
    send_write(ECC_ADDRESS, FIRST);
    if (idle) send('{CMD_IDLE});
    send_write(ECC_ADDRESS, SECOND);
  endtask

  // The pair's readback and the clear, once the burst has passed. In the single phase a second flip that came
  // after the burst's data word is still pending, so the next burst is let through first to take it.
  task automatic finish_pair(inout int burst, input logic [7:0] number);
    bit found;
    #(BURST_LENGTH * CORE_PERIOD);

    // writes still on their way
    for (int i = 0; i < 100 && write_sent.size() > 0; i++) @(negedge clk_core);
    if (phase == SINGLE && pending != 2'b00) begin
      next_burst(found, BURST_CYCLES + 40);
      if (!found) fail($sformatf("window %0d: no burst for the pending flip after burst %0d", number, burst));
      burst++;
      #(BURST_LENGTH * CORE_PERIOD);
    end

    send('{CMD_READ, ECC_ADDRESS});
    readbacks_expected++;
    send_write(ECC_ADDRESS, CLEAR);
  endtask

  task automatic one_window(logic [7:0] number, real aim);
    bit found;
    send('{CMD_L1, number});
    next_burst(found, 200 + BURST_CYCLES);
    if (!found) begin
      fail($sformatf("window %0d: no burst of data words", number));
      return;
    end
    // the single phase keeps the window's last burst for a pending flip
    for (int burst = 1; burst < BURSTS - phase; burst++) begin
      send_pair(aim);
      next_burst(found, BURST_CYCLES + 40);
      if (!found) begin
        fail($sformatf("window %0d: burst %0d did not come", number, burst));
        return;
      end
      finish_pair(burst, number);
    end
    wait (part_closed != 4'h0);
    #200.0;
    send('{CMD_L2_REJECT, number});
    wait (part_closed == 4'h0);
    if (phase == SINGLE) next_channel = next_random() % CHANNELS;
  endtask

  function automatic void summary();
    int count [2][4] = '{default: 0};
    int failed [2][4] = '{default: 0};
    int unclassed = 0;
    for (int i = 0; i <= pair; i++) begin
      bit good;
      if (pair_class[i] < 0) begin
        unclassed++;
        continue;
      end
      // the first flip on the first data word after its write unless the second write came before one, and the
      // second on the first data word after the second write
      if (pair_class[i] == REPLACED) good = count_first[i] == 0 && expect_first[i] < 0;
      else good = count_first[i] == 1 && seen_first[i] == expect_first[i] && expect_first[i] > pair_first[i];
      good = good && count_second[i] == 1 && seen_second[i] == expect_second[i]
             && expect_second[i] > pair_second[i];
      // the writer's inject and ecc_test_used must agree with the reference's flip
      if (pair_class[i] == SAME) good = good && expect_first[i] == pair_second[i];
      if (pair_class[i] == NEXT) good = good && expect_first[i] == pair_second[i] - 1;
      count[pair_phase[i]][pair_class[i]]++;
      if (!good) begin
        failed[pair_phase[i]][pair_class[i]]++;
        if (failed[pair_phase[i]][pair_class[i]] <= 2)
          $display("PAIR %0d %s %s: writes in cycles %0d and %0d, %s, %s", i, PHASES[pair_phase[i]],
                   CLASSES[pair_class[i]], pair_first[i], pair_second[i],
                   $sformatf("bit A in %0d words (cycle %0d, expected %0d)", count_first[i], seen_first[i],
                             expect_first[i]),
                   $sformatf("bit B in %0d words (cycle %0d, expected %0d)", count_second[i], seen_second[i],
                             expect_second[i]));
        errors++;
      end
    end
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 4; c++) $display("PAIRS %s %s %0d %0d", PHASES[s], CLASSES[c], count[s][c], failed[s][c]);
      $display("TIMING %s same_cycle %0d %0d", PHASES[s], timing[s][SAME][0], timing[s][SAME][1]);
      $display("TIMING %s next_cycle %0d %0d", PHASES[s], timing[s][NEXT][0], timing[s][NEXT][1]);
    end
    if (unclassed > 0) fail($sformatf("%0d pairs without a second write", unclassed));
    $display("WORDS %0d %0d", data_words, other_words);
    $display("WRITES %0d %0.2f", writes_seen, latency_sum / latency_count);
    $display("READBACKS %0d %0d", readbacks_expected, readbacks_seen);
  endfunction

  initial begin
    real aim;
    if (!$value$plusargs("seed=%d", seed) || !$value$plusargs("aim=%f", aim)) $fatal(1, "missing plusargs");
    if (!$value$plusargs("windows=%d", windows[BURST]) || !$value$plusargs("single=%d", windows[SINGLE]))
      $fatal(1, "missing plusargs");

    // The merge FIFO's macros hold unknown words until they are written, and a_frame_gate_read compares their
    // output with the capture register's copy, so it fails in four states until the first readback
    $assertoff(0, dut.a_frame_gate_read);
    seed_random(seed);
    sample_random = seed ^ 32'h9e37_79b9;
    run_clocks(0.5 + uniform(CORE_PERIOD), 0.5 + uniform(UP_PERIOD), 0.5 + uniform(DN_PERIOD));

    // two reset pulses, the second over several edges of every clock
    #0.2;
    {rst_core_n, rst_up_n, rst_dn_n} = 3'b000;
    #100.0;
    {rst_core_n, rst_up_n, rst_dn_n} = 3'b111;
    #60.0;
    {rst_core_n, rst_up_n, rst_dn_n} = 3'b000;
    #200.0;
    {rst_core_n, rst_up_n, rst_dn_n} = 3'b111;

    // idle bytes for the receiver, frames for the ring, then the window length and a first clear
    #(20 * DN_PERIOD);
    send_write(WINDOW_ADDRESS, 16'(WINDOW_MAX));
    send_write(ECC_ADDRESS, CLEAR);
    send_write(ECC_ADDRESS, CLEAR);
    #((PRETRIG_DEPTH + 4) * FRAME_CYCLES * CORE_PERIOD);

    for (int w = 0; w < windows[BURST]; w++) one_window(8'(16 + w), aim);

    // the ring is refilled with the single phase's samples before its first window
    phase = SINGLE;
    #((PRETRIG_DEPTH + 4) * FRAME_CYCLES * CORE_PERIOD);
    for (int w = 0; w < windows[SINGLE]; w++) one_window(8'(16 + windows[BURST] + w), aim);

    #2000.0;
    if (write_sent.size() > 0) fail($sformatf("%0d writes were not carried out", write_sent.size()));
    if (readbacks_seen != readbacks_expected)
      fail($sformatf("%0d of %0d readbacks arrived", readbacks_seen, readbacks_expected));
    summary();
    $display("ERRORS %0d", errors);
    $display("DONE");
    $finish;
  end

endmodule
