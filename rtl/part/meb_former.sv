module meb_former (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       channel_turn,
  input  logic [7:0][9:0]  ring_data,
  input  logic [7:0][9:0]  threshold,
  input  logic             frame_active,
  input  logic             frame_last,
  input  logic [6:0]       frame_index,
  input  logic             discard,
  output logic [7:0]       command,
  output logic             command_add,
  output logic [9:0]       command_sample,
  output logic [1:0]       command_position,
  output logic             command_push,
  output logic             command_close,
  output logic             command_cont,
  output logic [6:0]       command_bin,
  output logic [4:0]       command_length,
  output logic             idle
);

  logic [7:0]      open;
  logic [7:0]      cont;
  logic [7:0][4:0] length;
  logic [7:0][6:0] time_bin;

  logic [7:0] slot;
  logic [9:0] sample;
  logic [9:0] limit;
  logic       current_open;
  logic       current_cont;
  logic [4:0] current_length;
  logic [6:0] current_bin;

  logic       above;
  logic       update;
  logic [4:0] next_length;
  logic [6:0] next_bin;
  logic       next_close;
  logic       next_open;
  logic       next_cont;
  logic [4:0] word_length;
  logic       next_push;

  // read stage, channel c in frame cycle c + 1: the sample from the ring, the threshold and the channel state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 8'd0;
    end else begin
      slot <= channel_turn;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (channel_turn[c]) begin
        sample <= ring_data[c];
        limit <= threshold[c];
        current_open <= open[c];
        current_cont <= cont[c];
        current_length <= length[c];
        current_bin <= time_bin[c];
      end
    end
  end

  // update stage, channel c in frame cycle c + 2
  assign above = sample >= limit;
  assign update = slot != 8'd0 && frame_active;

  always_comb begin
    next_length = current_open ? current_length + 5'd1 : 5'd1;
    next_bin = current_open ? current_bin : frame_index;
    if (above) begin
      next_close = next_length == 5'd16 || frame_last;
      next_open = !next_close;
      next_cont = next_close ? next_length == 5'd16 && !frame_last : current_cont;
    end else begin
      next_close = current_open;
      next_open = 1'b0;
      next_cont = 1'b0;
    end
  end

  // a word leaves for the lane when its fourth sample arrives or its cluster closes
  assign word_length = above ? next_length : current_length;
  assign next_push = (above && word_length[1:0] == 2'd0) || (next_close && word_length[1:0] != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 8'd0;
      cont <= 8'd0;
    end else if (discard) begin
      open <= 8'd0;
      cont <= 8'd0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (update && slot[c]) begin
          open[c] <= next_open;
          cont[c] <= next_cont;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (update && slot[c] && above) begin
        length[c] <= next_length;
        time_bin[c] <= next_bin;
      end
    end
  end

  // lane command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= 8'd0;
      command_add <= 1'b0;
      command_push <= 1'b0;
      command_close <= 1'b0;
    end else begin
      command <= (update && !discard && (above || current_open)) ? slot : 8'd0;
      command_add <= above;
      command_push <= next_push;
      command_close <= next_close;
    end
  end

  always_ff @(posedge clk) begin
    command_sample <= sample;
    command_position <= word_length[1:0] - 2'd1;
    command_cont <= current_cont;
    command_bin <= next_bin;
    command_length <= word_length;
  end

  assign idle = open == 8'd0 && cont == 8'd0;

endmodule
