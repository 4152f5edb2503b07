`timescale 1ns/1ps
module xprop_reset_top;
  localparam real CORE_PERIOD = 8.68;
  localparam real UP_PERIOD = 12.5;
  localparam real DN_PERIOD = 25.0;
  localparam real RESET_NS = 100.0;
  localparam int CHECK_CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_up = 1'b0;
  logic clk_dn = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_up_n = 1'b0;
  logic rst_dn_n = 1'b0;
  logic [7:0] dl_data = '0;
  wire [39:0] ul_data;
  wire ul_valid;
  logic ul_ready = 1'b1;
  logic [319:0] adc_data = '0;
  logic [3:0] adc_valid = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  meb_top dut (.*);

  // the three clocks start apart, since they are asynchronous
  initial begin
    #0.7;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.9;
    forever #(UP_PERIOD / 2.0) clk_up = ~clk_up;
  end

  initial begin
    #3.1;
    forever #(DN_PERIOD / 2.0) clk_dn = ~clk_dn;
  end

  // the ADC frames run through the reset, as they do on the chip
  int frame_cycle = 0;
  always @(posedge clk_core) begin
    frame_cycle <= (frame_cycle == 11) ? 0 : frame_cycle + 1;
    adc_valid <= {4{frame_cycle == 11}};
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
    unknown["ul_valid"] = 0;
    unknown["ul_data"] = 0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_up_n = 1'b1;
    rst_dn_n = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_up);
      sample("ul_valid", 64'(ul_valid));
      sample("ul_data", 64'(ul_data));
    end
    foreach (unknown[name]) begin
      $display("%s xprop %s unknown in %0d of %0d uplink cycles after reset", unknown[name] == 0 ? "PASS" : "FAIL", name,
               unknown[name], CHECK_CYCLES);
    end
    $finish;
  end
endmodule
