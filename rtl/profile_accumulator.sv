// Delay profile of one pass, the power of inverse outputs summed over the twelve symbols.
module profile_accumulator
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        fft_out_valid,
  input  logic        fft_out_first,
  input  frame_tag_t  fft_out_tag,
  input  logic [7:0]  fft_out_index,
  input  logic [17:0] fft_out_re,
  input  logic [17:0] fft_out_im,

  input  logic        lag_mode,
  input  logic        lag_wr_valid,
  input  logic [6:0]  lag_wr_addr,
  input  logic [63:0] lag_wr_data,
  input  logic        lag_rd_valid,
  input  logic [6:0]  lag_rd_addr,
  output logic [63:0] lag_rd_data,
  output logic        lag_rd_data_valid,

  output logic        final_valid,
  output logic        final_first,
  output logic        final_last,
  output logic [7:0]  final_bin,
  output logic [31:0] final_value
);

  localparam int READ_LATENCY = 3;

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      bit_reverse[bit_index] = value[7 - bit_index];
    end
  endfunction

  // INPUT REGISTERS
  logic        in_valid;
  logic [3:0]  in_symbol;
  logic [7:0]  in_index;
  logic [17:0] in_re;
  logic [17:0] in_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fft_out_valid && fft_out_tag.inverse;
    end
  end

  always_ff @(posedge clk) begin
    if (fft_out_valid && fft_out_tag.inverse) begin
      in_symbol <= fft_out_tag.symbol;
      in_index  <= fft_out_index;
      in_re     <= fft_out_re;
      in_im     <= fft_out_im;
    end
  end

  // PROFILE READ
  // Positions 2j and 2j + 1 hold delay bins d and d + 128, which share word d, read once at the even position
  logic [7:0] in_bin;
  logic       profile_read;

  assign in_bin       = bit_reverse(in_index);
  assign profile_read = in_valid && !in_index[0] && (in_symbol != 4'd0);

  // PARTIAL SQUARES
  logic signed [17:0] data_re;
  logic signed [17:0] data_im;
  logic signed [8:0]  re_high;
  logic signed [9:0]  re_low;
  logic signed [8:0]  im_high;
  logic signed [9:0]  im_low;

  assign data_re = in_re;
  assign data_im = in_im;
  assign re_high = in_re[17:9];
  assign re_low  = {1'b0, in_re[8:0]};
  assign im_high = in_im[17:9];
  assign im_low  = {1'b0, in_im[8:0]};

  logic               part_valid;
  logic [3:0]         part_symbol;
  logic [7:0]         part_index;
  logic signed [26:0] re_re_high;
  logic signed [27:0] re_re_low;
  logic signed [26:0] im_im_high;
  logic signed [27:0] im_im_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      part_symbol <= in_symbol;
      part_index  <= in_index;
      re_re_high  <= data_re * re_high;
      re_re_low   <= data_re * re_low;
      im_im_high  <= data_im * im_high;
      im_im_low   <= data_im * im_low;
    end
  end

  // SQUARE SUM
  logic        sum_valid;
  logic [3:0]  sum_symbol;
  logic [7:0]  sum_index;
  logic [35:0] sum_square;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      sum_symbol <= part_symbol;
      sum_index  <= part_index;
      sum_square <= 36'(((37'(re_re_high) + 37'(im_im_high)) <<< 9) + 37'(re_re_low) + 37'(im_im_low));
    end
  end

  // POWER
  logic        power_valid;
  logic [3:0]  power_symbol;
  logic [7:0]  power_index;
  logic [27:0] power;
  logic        power_round_up;

  assign power_round_up = sum_square[7] && (sum_square[8] || (sum_square[6:0] != '0));

  always_ff @(posedge clk) begin
    if (rst) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      power_symbol <= sum_symbol;
      power_index  <= sum_index;
      power        <= sum_square[35:8] + {27'd0, power_round_up};
    end
  end

  // ACCUMULATION
  // Read data stays in the file's output register until the next even position's read returns, after the odd add
  logic [63:0] profile_rd_data;
  logic        profile_rd_data_valid;
  logic [7:0]  power_bin;
  logic [31:0] stored_value;
  logic [31:0] total;
  logic [31:0] acc_low;
  logic [31:0] acc_high;
  logic        acc_write;
  logic [6:0]  acc_word;

  assign power_bin    = bit_reverse(power_index);
  assign stored_value = power_index[0] ? profile_rd_data[63:32] : profile_rd_data[31:0];
  assign total        = ((power_symbol == 4'd0) ? 32'd0 : stored_value) + {4'd0, power};

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_write <= 1'b0;
    end else begin
      acc_write <= power_valid && power_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid && !power_index[0]) begin
      acc_low <= total;
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid && power_index[0]) begin
      acc_high <= total;
      acc_word <= power_bin[6:0];
    end
  end

  // FINAL PROFILE
  logic final_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= power_valid && (power_symbol == 4'd11);
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid && (power_symbol == 4'd11)) begin
      final_first <= power_index == 8'd0;
      final_last  <= power_index == 8'd255;
      final_bin   <= power_bin;
      final_high  <= power_index[0];
    end
  end

  assign final_value = final_high ? acc_high : acc_low;

  // PROFILE FILE
  // Stage one takes the file over while lag_mode is high
  logic        file_wr_valid;
  logic [6:0]  file_wr_addr;
  logic [63:0] file_wr_data;
  logic        file_rd_valid;
  logic [6:0]  file_rd_addr;

  always_comb begin
    if (lag_mode) begin
      file_wr_valid = lag_wr_valid;
      file_wr_addr  = lag_wr_addr;
      file_wr_data  = lag_wr_data;
      file_rd_valid = lag_rd_valid;
      file_rd_addr  = lag_rd_addr;
    end else begin
      file_wr_valid = acc_write;
      file_wr_addr  = acc_word;
      file_wr_data  = {acc_high, acc_low};
      file_rd_valid = profile_read;
      file_rd_addr  = in_bin[6:0];
    end
  end

  delay_file #(
    .DEPTH (128)
  ) u_profile (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .wr_valid      (file_wr_valid),
    .wr_addr       (file_wr_addr),
    .wr_data       (file_wr_data),
    .rd_valid      (file_rd_valid),
    .rd_addr       (file_rd_addr),
    .rd_data       (profile_rd_data),
    .rd_data_valid (profile_rd_data_valid)
  );

  // LAG READ DATA
  logic [READ_LATENCY-1:0] lag_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      lag_read <= '0;
    end else begin
      lag_read <= {lag_read[READ_LATENCY-2:0], lag_mode && lag_rd_valid};
    end
  end

  assign lag_rd_data       = profile_rd_data;
  assign lag_rd_data_valid = profile_rd_data_valid && lag_read[READ_LATENCY-1];

  // CHECKS
  logic       odd_expected;
  logic [7:0] even_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      odd_expected <= 1'b0;
    end else if (in_valid) begin
      odd_expected <= !in_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !in_index[0]) begin
      even_index <= in_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && fft_out_valid) begin
      assert (fft_out_first == (fft_out_index == 8'd0))
        else $error("profile_accumulator: first flag at output position %0d", fft_out_index);
    end
    if (!rst && in_valid) begin
      assert (in_index[0] == odd_expected)
        else $error("profile_accumulator: output position %0d out of pair order", in_index);
      assert (!in_index[0] || in_index == even_index + 8'd1)
        else $error("profile_accumulator: odd position %0d without its even partner", in_index);
    end
    if (!rst && lag_mode) begin
      assert (!acc_write && !profile_read)
        else $error("profile_accumulator: profile access while stage one holds the file");
    end
    if (!rst && power_valid && !power_index[0] && power_symbol != 4'd0) begin
      assert (profile_rd_data_valid)
        else $error("profile_accumulator: profile word not returned with the power of position %0d", power_index);
    end
  end

endmodule
