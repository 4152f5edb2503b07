module meb_capture (
  input  logic             clk,
  input  logic             capture_clk,
  input  logic             rst_n,
  input  logic [79:0]      adc_data,
  input  logic             adc_valid,
  input  logic             time_reset,
  input  logic [7:0][9:0]  pedestal,
  output logic             accepted,
  output logic [3:0]       phase,
  output logic [7:0]       channel_turn,
  output logic [7:0][9:0]  sample,
  output logic [15:0]      frame_count,
  output logic             adc_error
);

  logic             started;
  logic             accept;
  logic [7:0][10:0] difference;

  // phase counts cycles since the last accepted adc_valid and stops at 13; channel_turn marks cycles 1 to 8

  assign accept = adc_valid && phase >= 4'd12;
  assign accepted = channel_turn[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd13;
      channel_turn <= 8'd0;
      started <= 1'b0;
      adc_error <= 1'b0;
    end else begin
      // written without a hold arm, so that synthesis puts no gate on a count that runs in
      // every cycle of a frame; gated, it sat beside the clock port far from its registers
      // and its own tree drew 9% of the partition's idle power
      phase <= accept ? 4'd1 : phase + 4'(phase != 4'd13);
      if (accept) begin
        started <= 1'b1;
      end
      channel_turn <= {channel_turn[6:0], accept};
      adc_error <= (adc_valid && !accept) || (accept && started && phase == 4'd13);
    end
  end

  // capture, then pedestal subtraction in place one cycle later, clamped at zero on a borrow
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      difference[c] = {1'b0, sample[c]} - {1'b0, pedestal[c]};
    end
  end

  always_ff @(posedge capture_clk) begin
    for (int c = 0; c < 8; c++) begin
      if (accept) begin
        sample[c] <= adc_data[10*c +: 10];
      end else if (accepted) begin
        sample[c] <= difference[c][10] ? 10'd0 : difference[c][9:0];
      end
    end
  end

  // the count follows one cycle after the accept to keep adc_valid off the incrementer; a time reset in that
  // cycle restarts the count at the frame, so that the frame falls after the time reset and is counted once
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
    end else if (time_reset) begin
      frame_count <= {15'd0, accepted};
    end else if (accepted) begin
      frame_count <= frame_count + 16'd1;
    end
  end

endmodule
