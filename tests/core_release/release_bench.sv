`timescale 1ns/1ps

module release_bench;

  import meb_tb_pkg::*;

  localparam real CORE_PERIOD = 8.680;
  localparam real UP_PERIOD = 12.5;
  localparam real DN_PERIOD = 25.0;
  localparam real RESET_NS = 150.0;
  localparam int FRAMES = 6;
  localparam int RELEASE_EDGES_MAX = 8;
  localparam real READBACK_LIMIT_NS = 20000.0;
  localparam int SHOWN_MAX = 8;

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
  int trials = 16;
  bit hold = 1'b1;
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

  // downlink and readbacks
  byte unsigned dl_queue [$];
  logic [15:0] readback [logic [7:0]];
  int remaining = 0;
  bit parser_lost = 1'b0;

  always @(negedge clk_dn) dl_data = dl_queue.size() > 0 ? dl_queue.pop_front() : CMD_IDLE;

  always @(posedge clk_up) begin
    if (rst_up_n && ul_valid === 1'b1 && ul_ready && !parser_lost) begin
      if ($isunknown(ul_data)) begin
        mismatch($sformatf("uplink word %h has unknown bits", ul_data));
        parser_lost = 1'b1;
      end else if (ul_data[39:36] == TYPE_READBACK) begin
        readback[ul_data[33:26]] = ul_data[25:10];
      end else if (ul_data[39:36] != TYPE_IDLE) begin
        mismatch($sformatf("uplink word %h where only readbacks are due", ul_data));
        parser_lost = 1'b1;
      end
    end
  end

  task automatic read_register(logic [7:0] address, output int value);
    realtime start = $realtime;
    readback.delete(address);
    dl_queue.push_back(CMD_READ);
    dl_queue.push_back(address);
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
    #(16 * DN_PERIOD + 50.0);
  endtask

  function automatic logic [3:0] partition_resets();
    return {dut.u_part3.rst_n, dut.u_part2.rst_n, dut.u_part1.rst_n, dut.u_part0.rst_n};
  endfunction

  // one core reset with the named first stage held back
  task automatic trial(int number, real offset);
    int released [PARTITIONS];
    int counts [PARTITIONS];
    int late_edge = -1;
    int first_release = -1;
    int driven = 0;
    logic [3:0] resets;
    bit alike = 1'b1;

    @(posedge clk_core);
    #(random_range(200, 8480) / 1000.0);
    rst_core_n = 1'b0;
    #(RESET_NS + random_range(0, 50));
    @(posedge clk_core);
    #(offset);

    // held through the first clk_core edge after the rise, then left to load the release at the next one
    if (hold) force `LATE_SYNC.stage1 = 1'b0;
    rst_core_n = 1'b1;
    foreach (released[p]) released[p] = -1;

    for (int edge_number = 1; edge_number <= RELEASE_EDGES_MAX + FRAMES * FRAME_CYCLES; edge_number++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      if (hold && edge_number == 1) release `LATE_SYNC.stage1;

      resets = partition_resets();
      for (int p = 0; p < PARTITIONS; p++) begin
        if (released[p] < 0 && resets[p] === 1'b1) released[p] = edge_number;
      end
      if (late_edge < 0 && `LATE_SYNC.stage2 === 1'b1) late_edge = edge_number;
      if (first_release < 0 && resets !== 4'h0) first_release = edge_number;

      // frames in phase from the edge right after the earliest release
      adc_valid = 4'h0;
      if (first_release >= 0 && (edge_number - first_release) % FRAME_CYCLES == 0 && driven < FRAMES) begin
        adc_valid = 4'hF;
        driven++;
      end
    end
    adc_valid = 4'h0;

    for (int p = 0; p < PARTITIONS; p++) begin
      read_register(partition_address(p, REG_FRAME_COUNT), counts[p]);
    end
    $display("TRIAL %0d %0.3f %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", number, offset, late_edge,
             released[0], released[1], released[2], released[3], driven, counts[0], counts[1], counts[2], counts[3]);

    // the held stage must have delayed its synchronizer by one edge
    if (late_edge != 3) begin
      stimulus($sformatf("trial %0d: the held synchronizer released after edge %0d, not 3", number, late_edge));
    end
    if (driven != FRAMES) stimulus($sformatf("trial %0d: %0d frames driven", number, driven));

    for (int p = 1; p < PARTITIONS; p++) begin
      if (released[p] != released[0]) alike = 1'b0;
    end
    if (!alike) begin
      mismatch($sformatf("trial %0d: partitions left reset after edges %0d %0d %0d %0d", number,
                         released[0], released[1], released[2], released[3]));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      if (counts[p] != driven) mismatch($sformatf("trial %0d: FRAME_COUNT of partition %0d reads %0d, %0d frames sent",
                                                  number, p, counts[p], driven));
    end
  endtask

  initial begin
    real core_start;
    real up_start;
    real dn_start;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("hold=%d", hold));
    seed_random(seed);

    core_start = random_range(1, 8679) / 1000.0;
    up_start = random_range(1, 12499) / 1000.0;
    dn_start = random_range(1, 24999) / 1000.0;
    $display("CLOCKS %0.3f %0.3f %0.3f", core_start, up_start, dn_start);
    fork
      begin #(core_start); forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core; end
      begin #(up_start); forever #(UP_PERIOD / 2.0) clk_up = ~clk_up; end
      begin #(dn_start); forever #(DN_PERIOD / 2.0) clk_dn = ~clk_dn; end
    join_none

    // the rise of rst_core_n steps through the clk_core period, 0.2 ns clear of each edge
    power_up();
    for (int i = 0; i < trials; i++) begin
      trial(i, 0.2 + (CORE_PERIOD - 0.4) * (i + random_range(0, 999) / 1000.0) / trials);
    end

    $display("STIMULUS_ERRORS %0d", stimulus_errors);
    $display("ERRORS %0d", errors);
    $display("DONE");
    $finish;
  end

endmodule
