module meb_part_config (
  input  logic             clk,
  input  logic             config_clk,
  input  logic             rst_n,
  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic [4:0]       cfg_addr,
  input  logic [15:0]      cfg_wdata,
  output logic [15:0]      cfg_rdata,
  output logic             cfg_ack,
  output logic             clock_enable,
  input  logic [15:0]      frame_count,
  input  logic             adc_error,
  input  logic             ecc_test_used,
  input  logic             ecc_corrected,
  input  logic             ecc_uncorrectable,
  input  logic             event_truncated,
  output logic [7:0][9:0]  pedestal,
  output logic [7:0][9:0]  threshold,
  output logic [6:0]       window_length,
  output logic [15:0]      ecc_test
);

  logic        access;
  logic        access_write;
  logic [4:0]  access_addr;
  logic [15:0] access_data;
  logic        write;
  logic [15:0] read_value;
  logic [6:0]  window_value;

  logic        corrected;
  logic        uncorrectable;
  logic        truncated;
  logic [7:0]  corrected_count;
  logic [7:0]  uncorrectable_count;
  logic [7:0]  truncated_count;
  logic [7:0]  adc_error_count;

  logic [1:0]  flip_enable;
  logic [1:0]  flip_pending;
  logic [13:0] ecc_test_fields;
  logic        ecc_test_written;

  assign clock_enable = cfg_valid || access || cfg_ack || adc_error || corrected || uncorrectable || truncated;

  // access stage, one cycle after the input registers
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      access_write <= 1'b0;
      access_addr <= 5'd0;
      access_data <= 16'd0;
    end else begin
      access <= cfg_valid;
      access_write <= cfg_write;
      access_addr <= cfg_addr;
      access_data <= cfg_wdata;
    end
  end

  assign write = access && access_write;

  // read of the old value, answered two cycles after the input registers
  always_comb begin
    read_value = 16'd0;
    case (access_addr)
      5'h00, 5'h01, 5'h02, 5'h03, 5'h04, 5'h05, 5'h06, 5'h07: read_value = {6'd0, pedestal[access_addr[2:0]]};
      5'h08, 5'h09, 5'h0A, 5'h0B, 5'h0C, 5'h0D, 5'h0E, 5'h0F: read_value = {6'd0, threshold[access_addr[2:0]]};
      5'h10: read_value = {9'd0, window_length};
      5'h11: read_value = ecc_test;
      5'h12: read_value = frame_count;
      5'h13: read_value = {uncorrectable_count, corrected_count};
      5'h14: read_value = {adc_error_count, truncated_count};
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 16'd0;
    end else begin
      cfg_ack <= access;
      if (access) begin
        cfg_rdata <= read_value;
      end
    end
  end

  // registers
  always_comb begin
    if (access_data == 16'd0) begin
      window_value = 7'd1;
    end else if (access_data > 16'd96) begin
      window_value = 7'd96;
    end else begin
      window_value = access_data[6:0];
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      pedestal <= '0;
      threshold <= {8{10'h010}};
      window_length <= 7'd32;
      ecc_test_fields <= 14'd0;
    end else if (write) begin
      if (access_addr[4:3] == 2'b00) begin
        pedestal[access_addr[2:0]] <= access_data[9:0];
      end
      if (access_addr[4:3] == 2'b01) begin
        threshold[access_addr[2:0]] <= access_data[9:0];
      end
      if (access_addr == 5'h10) begin
        window_length <= window_value;
      end
      if (access_addr == 5'h11) begin
        ecc_test_fields <= {access_data[15:14], access_data[11:0]};
      end
    end
  end

  // marks the cycle after an ECC_TEST write; the gate is open in the write's cycle (access) and the next (cfg_ack)
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_test_written <= 1'b0;
    end else begin
      ecc_test_written <= write && access_addr == 5'h11;
    end
  end

  // flip enables stay on the free-running clock so the store's clear takes effect in the next cycle. The store
  // reports a flip a cycle late, so the applied flip is masked in that cycle, and a write in the flip's own cycle
  // is kept for the next word. A write in the clear's cycle wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip_enable <= 2'd0;
    end else if (write && access_addr == 5'h11) begin
      flip_enable <= access_data[13:12];
    end else if (ecc_test_used && !ecc_test_written) begin
      flip_enable <= 2'd0;
    end
  end

  assign flip_pending = ecc_test_used && !ecc_test_written ? 2'd0 : flip_enable;
  assign ecc_test = {ecc_test_fields[13:12], flip_pending, ecc_test_fields[11:0]};

  // event pulses from the store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
      truncated <= 1'b0;
    end else begin
      corrected <= ecc_corrected;
      uncorrectable <= ecc_uncorrectable;
      truncated <= event_truncated;
    end
  end

  // saturating counters
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_count <= 8'd0;
      uncorrectable_count <= 8'd0;
      truncated_count <= 8'd0;
      adc_error_count <= 8'd0;
    end else begin
      if (corrected && corrected_count != 8'hFF) begin
        corrected_count <= corrected_count + 8'd1;
      end
      if (uncorrectable && uncorrectable_count != 8'hFF) begin
        uncorrectable_count <= uncorrectable_count + 8'd1;
      end
      if (truncated && truncated_count != 8'hFF) begin
        truncated_count <= truncated_count + 8'd1;
      end
      if (adc_error && adc_error_count != 8'hFF) begin
        adc_error_count <= adc_error_count + 8'd1;
      end
    end
  end

endmodule
