// SECDED check and single-bit correction of one buffer word.
module secded_decode (
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  localparam logic [31:0] CHECK_MASK [6] = '{
    32'h56aaad5b,
    32'h9b33366d,
    32'he3c3c78e,
    32'h03fc07f0,
    32'h03fff800,
    32'hfc000000
  };

  // Hamming position of each data bit
  localparam logic [5:0] POSITION [32] = '{
    6'd3,  6'd5,  6'd6,  6'd7,  6'd9,  6'd10, 6'd11, 6'd12,
    6'd13, 6'd14, 6'd15, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21,
    6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29,
    6'd30, 6'd31, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37, 6'd38
  };

  logic [31:0] stored_data;
  logic [5:0]  stored_check;
  logic [5:0]  syndrome;
  logic        parity;

  assign stored_data  = word[31:0];
  assign stored_check = word[37:32];

  // SYNDROME
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      syndrome[j] = (^(stored_data & CHECK_MASK[j])) ^ stored_check[j];
    end
  end

  assign parity = ^word;

  // CORRECTION
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      data[i] = stored_data[i] ^ (parity && (syndrome == POSITION[i]));
    end
  end

  // Odd parity with a syndrome of 0 or a power of two is a check-bit error
  assign corrected     = parity && (syndrome <= 6'd38);
  assign uncorrectable = parity ? (syndrome > 6'd38) : (syndrome != 6'd0);

endmodule
