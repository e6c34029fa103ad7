// SECDED check bits for one 32-bit buffer word.
module secded_encode (
  input  logic [31:0] data,
  output logic [38:0] word
);

  // Data bit j sits at Hamming position 3, 5, 6, 7, 9, ... (powers of two skipped)
  localparam logic [31:0] CHECK_MASK [6] = '{
    32'h56aaad5b,
    32'h9b33366d,
    32'he3c3c78e,
    32'h03fc07f0,
    32'h03fff800,
    32'hfc000000
  };

  logic [5:0] check;
  logic       parity;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      check[j] = ^(data & CHECK_MASK[j]);
    end
  end

  assign parity = (^data) ^ (^check);
  assign word = {parity, check, data};

endmodule
