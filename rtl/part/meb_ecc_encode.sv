module meb_ecc_encode (
  input  logic [39:0] data,
  output logic [46:0] code
);

  logic [5:0] check;
  logic       overall;

  // hamming positions 1 to 46, check bits at the powers of two
  always_comb begin
    int unsigned index;
    check = '0;
    index = 0;
    for (int unsigned position = 1; position <= 46; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int unsigned bit_index = 0; bit_index < 6; bit_index++) begin
          if (position[bit_index]) begin
            check[bit_index] = check[bit_index] ^ data[index];
          end
        end
        index = index + 1;
      end
    end
  end

  assign overall = (^data) ^ (^check);

  assign code = {overall, check, data};

endmodule
