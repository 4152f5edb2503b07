module meb_ecc_decode (
  input  logic [46:0] code,
  output logic [39:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [5:0] syndrome;
  logic       parity;
  logic       in_range;

  // syndrome over hamming positions 1 to 46
  always_comb begin
    int unsigned index;
    syndrome = code[45:40];
    index = 0;
    for (int unsigned position = 1; position <= 46; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int unsigned bit_index = 0; bit_index < 6; bit_index++) begin
          if (position[bit_index]) begin
            syndrome[bit_index] = syndrome[bit_index] ^ code[index];
          end
        end
        index = index + 1;
      end
    end
  end

  assign parity = ^code;
  assign in_range = syndrome <= 6'd46;

  // flip the data bit at the syndrome position
  always_comb begin
    int unsigned index;
    data = code[39:0];
    index = 0;
    for (int unsigned position = 1; position <= 46; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (parity && syndrome == position[5:0]) begin
          data[index] = ~code[index];
        end
        index = index + 1;
      end
    end
  end

  // odd parity with a position out of range means three or more errors
  assign corrected = parity && in_range;
  assign uncorrectable = parity ? !in_range : (syndrome != 6'd0);

endmodule
