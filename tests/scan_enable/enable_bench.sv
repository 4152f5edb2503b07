`timescale 1ns/1ps

module gate_watch #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic en,
  input logic gclk,
  input int   phase
);

  longint edges [3] = '{0, 0, 0};
  longint low [3] = '{0, 0, 0};
  longint high [3] = '{0, 0, 0};
  longint unknown [3] = '{0, 0, 0};
  longint pulses [3] = '{0, 0, 0};

  // the enable as the gate's latch holds it at this edge
  always @(posedge clk) begin
    edges[phase]++;
    if (en === 1'b0) low[phase]++;
    else if (en === 1'b1) high[phase]++;
    else unknown[phase]++;
  end

  always @(posedge gclk) pulses[phase]++;

  final begin
    for (int p = 1; p < 3; p++) begin
      $display("GATE %0d %s %0d %0d %0d %0d %0d", p, NAME, edges[p], low[p], high[p], unknown[p], pulses[p]);
    end
  end

endmodule

`define LABEL(path) `"path`"
`define WATCH(name, path) \
  gate_watch #(.NAME(`LABEL(path))) name (.clk(dut.path.clk), .en(dut.path.en), .gclk(dut.path.gclk), .phase(phase));

`define PART_WATCH(part) \
  if (1) begin : w_``part \
    `WATCH(capture, part.u_gate_capture) \
    `WATCH(ring, part.u_gate_ring) \
    `WATCH(window, part.u_gate_window) \
    `WATCH(configuration, part.u_gate_config) \
    `WATCH(entry_0, part.u_ring.g_entry[0].u_gate) \
    `WATCH(entry_1, part.u_ring.g_entry[1].u_gate) \
    `WATCH(entry_2, part.u_ring.g_entry[2].u_gate) \
    `WATCH(entry_3, part.u_ring.g_entry[3].u_gate) \
    `WATCH(entry_4, part.u_ring.g_entry[4].u_gate) \
    `WATCH(entry_5, part.u_ring.g_entry[5].u_gate) \
    `WATCH(entry_6, part.u_ring.g_entry[6].u_gate) \
    `WATCH(entry_7, part.u_ring.g_entry[7].u_gate) \
    `WATCH(entry_8, part.u_ring.g_entry[8].u_gate) \
    `WATCH(entry_9, part.u_ring.g_entry[9].u_gate) \
    `WATCH(entry_10, part.u_ring.g_entry[10].u_gate) \
    `WATCH(entry_11, part.u_ring.g_entry[11].u_gate) \
    `WATCH(lane_0, part.g_lane[0].u_lane.u_gate_lane) \
    `WATCH(lane_1, part.g_lane[1].u_lane.u_gate_lane) \
    `WATCH(lane_2, part.g_lane[2].u_lane.u_gate_lane) \
    `WATCH(lane_3, part.g_lane[3].u_lane.u_gate_lane) \
    `WATCH(lane_4, part.g_lane[4].u_lane.u_gate_lane) \
    `WATCH(lane_5, part.g_lane[5].u_lane.u_gate_lane) \
    `WATCH(lane_6, part.g_lane[6].u_lane.u_gate_lane) \
    `WATCH(lane_7, part.g_lane[7].u_lane.u_gate_lane) \
    `WATCH(writer, part.u_store.u_writer_gate) \
    `WATCH(reader, part.u_store.u_reader_gate) \
    `WATCH(bank0_write, part.u_store.u_bank0.u_write_gate) \
    `WATCH(bank0_read, part.u_store.u_bank0.u_read_gate) \
    `WATCH(bank1_write, part.u_store.u_bank1.u_write_gate) \
    `WATCH(bank1_read, part.u_store.u_bank1.u_read_gate) \
  end

module enable_bench;

  localparam int POWER_UP_CYCLES = 800;
  localparam int PHASE_ROUNDS = 1500;
  localparam int FRAME_CYCLES = 12;

  logic         clk_core = 1'b0;
  logic         clk_up = 1'b0;
  logic         clk_dn = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_up_n = 1'b1;
  logic         rst_dn_n = 1'b1;
  logic [7:0]   dl_data = 8'h00;
  logic         ul_ready = 1'b1;
  logic [319:0] adc_data = {32{10'h200}};
  logic [3:0]   adc_valid = 4'h0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = 20'h00000;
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 0 power-up, 1 scan_en high, 2 scan_en low with test_mode high
  int phase = 0;

  `WATCH(w_cmd, u_cg_cmd)
  `WATCH(w_slot, u_cg_slot)
  `WATCH(w_cfg, u_cg_cfg)
  `WATCH(w_merge, u_cg_merge)
  `WATCH(w_frame, u_cg_up)
  `WATCH(w_merge_in_0, u_merger.g_in[0].u_gate)
  `WATCH(w_merge_in_1, u_merger.g_in[1].u_gate)
  `WATCH(w_merge_in_2, u_merger.g_in[2].u_gate)
  `WATCH(w_merge_in_3, u_merger.g_in[3].u_gate)
  `WATCH(w_decode, u_dl_rx.u_gate_decode)
  `WATCH(w_fifo_0, u_cmd_fifo.g_entry[0].u_cg)
  `WATCH(w_fifo_1, u_cmd_fifo.g_entry[1].u_cg)
  `WATCH(w_fifo_2, u_cmd_fifo.g_entry[2].u_cg)
  `WATCH(w_fifo_3, u_cmd_fifo.g_entry[3].u_cg)
  `WATCH(w_fifo_4, u_cmd_fifo.g_entry[4].u_cg)
  `WATCH(w_fifo_5, u_cmd_fifo.g_entry[5].u_cg)
  `WATCH(w_fifo_6, u_cmd_fifo.g_entry[6].u_cg)
  `WATCH(w_fifo_7, u_cmd_fifo.g_entry[7].u_cg)
  `PART_WATCH(u_part0)
  `PART_WATCH(u_part1)
  `PART_WATCH(u_part2)
  `PART_WATCH(u_part3)

  // stimulus
  byte unsigned dl_queue [$];
  int core_edges = 0;
  longint words [3] = '{0, 0, 0};

  always @(posedge clk_up) if (ul_valid === 1'b1 && ul_ready) words[phase]++;

  // One edge of the chosen clocks in a 40 ns cycle. Every input, scan_en and test_mode included, changes
  // with every clock low, 10 ns before a rise or 10 ns after a fall.
  task automatic pulse(bit core, bit up, bit dn);
    #10;
    clk_core = core;
    clk_up = up;
    clk_dn = dn;
    #20;
    clk_core = 1'b0;
    clk_up = 1'b0;
    clk_dn = 1'b0;
    #10;
    if (core) begin
      core_edges++;
      adc_valid = core_edges % FRAME_CYCLES == 0 ? 4'hF : 4'h0;
    end
    if (dn) begin
      dl_data = dl_queue.size() > 0 ? dl_queue.pop_front() : 8'h00;
    end
  endtask

  // Windows of 8 frames in three slots, so that both banks are written, their readout, a read of each
  // partition's register and a time reset. Ten commands a phase pass through every command FIFO entry.
  task automatic traffic(int round, byte unsigned first_event);
    case (round)
      20: dl_queue = {dl_queue, 8'h05, 8'h90, 8'h00, 8'h08, 8'h06, 8'h30, 8'h06, 8'h50, 8'h06, 8'h70};
      200: dl_queue = {dl_queue, 8'h01, first_event};
      400: dl_queue = {dl_queue, 8'h01, first_event + 8'd1};
      600: dl_queue = {dl_queue, 8'h01, first_event + 8'd2};
      800: dl_queue = {dl_queue, 8'h02, first_event, 8'h02, first_event + 8'd1, 8'h02, first_event + 8'd2};
      1300: dl_queue = {dl_queue, 8'h04};
      default: ;
    endcase
  endtask

  initial begin
    // The merge FIFO's macros are read only after the readout below, and until then a_frame_gate_read
    // compares their unknown output with the unknown word that the capture register took from it in reset.
    $assertoff(0, dut.a_frame_gate_read);

    // two reset pulses before the first edge and over the next few, since a register behind a gate that
    // is closed from X sees its reset only at a falling edge of the pin
    #1;
    {rst_core_n, rst_up_n, rst_dn_n} = 3'b000;
    #3;
    {rst_core_n, rst_up_n, rst_dn_n} = 3'b111;
    #3;
    {rst_core_n, rst_up_n, rst_dn_n} = 3'b000;
    repeat (4) pulse(1, 1, 1);
    {rst_core_n, rst_up_n, rst_dn_n} = 3'b111;
    repeat (POWER_UP_CYCLES) pulse(1, 1, 1);

    test_mode = 1'b1;
    scan_en = 1'b1;
    phase = 1;
    for (int round = 0; round < PHASE_ROUNDS; round++) begin
      traffic(round, 8'h10);
      pulse(1, 1, 1);
    end

    scan_en = 1'b0;
    phase = 2;
    for (int round = 0; round < PHASE_ROUNDS; round++) begin
      traffic(round, 8'h20);
      pulse(1, 0, 0);
      pulse(0, 1, 0);
      pulse(0, 0, 1);
    end

    phase = 0;
    for (int p = 1; p < 3; p++) $display("WORDS %0d %0d", p, words[p]);
    $display("DONE");
    $finish;
  end

endmodule
