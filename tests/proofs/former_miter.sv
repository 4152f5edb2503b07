module former_miter (
  input  logic            rst_n,
  input  logic [79:0]     adc_data,
  input  logic            adc_valid,
  input  logic            time_reset,
  input  logic [7:0][9:0] pedestal,
  input  logic [7:0][9:0] threshold,
  input  logic            open_request,
  input  logic [1:0]      open_slot,
  input  logic            abort_request,
  input  logic [6:0]      window_length,
  input  logic [3:0]      slot_closed,
  input  logic            lanes_empty
);

  logic clk;

  formal_clock u_clock (.clk(clk));

  logic            capture_clk;
  logic            ring_clk;
  logic            window_clk;
  logic            accepted;
  logic [3:0]      phase;
  logic [7:0]      channel_turn;
  logic [7:0][9:0] sample;
  logic [15:0]     frame_count;
  logic [7:0][9:0] ring_data;
  logic            window_busy;
  logic            frame_active;
  logic            frame_last;
  logic [6:0]      frame_index;
  logic            discard;
  logic            design_idle;

  // gates and blocks ahead of the former, as in meb_part
  meb_clock_gate u_gate_capture (.clk(clk), .en(adc_valid || accepted || time_reset), .test_en(1'b0),
                                 .gclk(capture_clk));
  meb_clock_gate u_gate_ring (.clk(clk), .en(phase == 4'd9 || phase == 4'd10), .test_en(1'b0), .gclk(ring_clk));
  meb_clock_gate u_gate_window (.clk(clk), .en(window_busy || open_request), .test_en(1'b0), .gclk(window_clk));

  meb_capture u_capture (
    .clk(clk),
    .capture_clk(capture_clk),
    .rst_n(rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .time_reset(time_reset),
    .pedestal(pedestal),
    .accepted(accepted),
    .phase(phase),
    .channel_turn(channel_turn),
    .sample(sample),
    .frame_count(frame_count),
    .adc_error()
  );

  meb_ring u_ring (
    .clk(ring_clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .write(phase == 4'd9),
    .copy(phase == 4'd10),
    .write_data(sample),
    .read_data(ring_data)
  );

  meb_window u_window (
    .clk(window_clk),
    .rst_n(rst_n),
    .open_request(open_request),
    .open_slot(open_slot),
    .abort_request(abort_request),
    .accepted(accepted),
    .phase(phase),
    .frame_count(frame_count),
    .window_length(window_length),
    .slot_closed(slot_closed),
    .lanes_empty(lanes_empty),
    .former_idle(design_idle),
    .busy(window_busy),
    .frame_active(frame_active),
    .frame_last(frame_last),
    .frame_index(frame_index),
    .discard(discard),
    .win_open(),
    .win_slot(),
    .win_time(),
    .win_done(),
    .win_abort(),
    .win_discarded()
  );

  logic [7:0] design_command;
  logic       design_add;
  logic [9:0] design_sample;
  logic [1:0] design_position;
  logic       design_push;
  logic       design_close;
  logic       design_cont;
  logic [6:0] design_bin;
  logic [4:0] design_length;

  logic [7:0] mutant_command;
  logic       mutant_add;
  logic [9:0] mutant_sample;
  logic [1:0] mutant_position;
  logic       mutant_push;
  logic       mutant_close;
  logic       mutant_cont;
  logic [6:0] mutant_bin;
  logic [4:0] mutant_length;
  logic       mutant_idle;

  meb_former u_design (
    .clk(window_clk),
    .rst_n(rst_n),
    .channel_turn(channel_turn),
    .ring_data(ring_data),
    .threshold(threshold),
    .frame_active(frame_active),
    .frame_last(frame_last),
    .frame_index(frame_index),
    .discard(discard),
    .command(design_command),
    .command_add(design_add),
    .command_sample(design_sample),
    .command_position(design_position),
    .command_push(design_push),
    .command_close(design_close),
    .command_cont(design_cont),
    .command_bin(design_bin),
    .command_length(design_length),
    .idle(design_idle)
  );

  meb_former_mutant u_mutant (
    .clk(window_clk),
    .rst_n(rst_n),
    .channel_turn(channel_turn),
    .ring_data(ring_data),
    .threshold(threshold),
    .frame_active(frame_active),
    .frame_last(frame_last),
    .frame_index(frame_index),
    .discard(discard),
    .command(mutant_command),
    .command_add(mutant_add),
    .command_sample(mutant_sample),
    .command_position(mutant_position),
    .command_push(mutant_push),
    .command_close(mutant_close),
    .command_cont(mutant_cont),
    .command_bin(mutant_bin),
    .command_length(mutant_length),
    .idle(mutant_idle)
  );

  `include "proof_start.svh"

  // The mutant takes THRESHOLD[0] a cycle early. A write that lands in that cycle concerns a frame captured 12 frames
  // before the write, and the Interface applies a write only to frames captured after it.
  logic [9:0] threshold_before;

  always_ff @(posedge clk) threshold_before <= threshold[0];

`ifndef ANY_THRESHOLD_WRITE
  always_comb begin
    if (!clk && channel_turn[0]) assume (threshold[0] == threshold_before);
  end
`endif

  // a lane takes the command's fields only with its command bit
  always_comb begin
    if (rst_n) begin
      assert (design_command == mutant_command);
      assert (design_idle == mutant_idle);
      if (design_command != 8'd0) begin
        assert (design_add == mutant_add);
        assert (design_sample == mutant_sample);
        assert (design_position == mutant_position);
        assert (design_push == mutant_push);
        assert (design_close == mutant_close);
        assert (design_cont == mutant_cont);
        assert (design_bin == mutant_bin);
        assert (design_length == mutant_length);
      end
    end
  end

endmodule
