`timescale 1ns/1ps
module xprop_reset_part;
  localparam real CORE_PERIOD = 8.68;
  localparam real RESET_NS = 100.0;
  localparam int CHECK_CYCLES = 240;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic [79:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic trg_open = 1'b0;
  logic [1:0] trg_slot = '0;
  logic trg_abort = 1'b0;
  logic trg_free = 1'b0;
  logic [1:0] trg_free_slot = '0;
  logic trg_time_reset = 1'b0;
  logic rd_start = 1'b0;
  logic [1:0] rd_slot = '0;
  logic rd_ready = 1'b1;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [4:0] cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] slot_closed;
  wire [39:0] rd_data;
  wire rd_valid;
  wire rd_last;
  wire [15:0] cfg_rdata;
  wire cfg_ack;
  wire [3:0] scan_out;

  meb_part dut (.*);

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  // the ADC frames run through the reset, as they do on the chip
  int frame_cycle = 0;
  always @(posedge clk_core) begin
    frame_cycle <= (frame_cycle == 11) ? 0 : frame_cycle + 1;
    adc_valid <= (frame_cycle == 11);
  end

  int unknown [string];
  int shown = 0;

  task automatic sample(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknown[name]++;
      if (shown < 10) $display("unknown %s = %h at %0.2f ns", name, value, $realtime);
      shown++;
    end
  endtask

  initial begin
    unknown["slot_closed"] = 0;
    unknown["rd_valid"] = 0;
    unknown["rd_last"] = 0;
    unknown["cfg_ack"] = 0;
    #(RESET_NS) rst_n = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      sample("slot_closed", 64'(slot_closed));
      sample("rd_valid", 64'(rd_valid));
      sample("rd_last", 64'(rd_last));
      sample("cfg_ack", 64'(cfg_ack));
    end
    foreach (unknown[name]) begin
      $display("%s xprop %s unknown in %0d of %0d cycles after reset", unknown[name] == 0 ? "PASS" : "FAIL", name,
               unknown[name], CHECK_CYCLES);
    end
    $finish;
  end
endmodule
