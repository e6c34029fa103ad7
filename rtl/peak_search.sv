// Peak, window sum and threshold test over the final delay profile of a pass.
module peak_search
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  config_t     cfg,
  input  logic        occasion_start,

  input  logic        final_valid,
  input  logic        final_first,
  input  logic        final_last,
  input  logic [7:0]  final_bin,
  input  logic [31:0] final_value,

  output logic        result_valid,
  output logic [7:0]  result_bin,
  output logic [31:0] result_peak,
  output logic [39:0] result_sum,
  output logic        result_detect
);

  // OCCASION SETTINGS
  logic [15:0] threshold;
  logic [7:0]  window_start;
  logic [4:0]  window_shift;
  logic [7:0]  window_outside;

  always_ff @(posedge clk) begin
    if (occasion_start) begin
      threshold      <= cfg.threshold;
      window_start   <= cfg.window_start;
      window_shift   <= (cfg.window_log2 >= 4'd8) ? 5'd20 : {1'b0, cfg.window_log2} + 5'd12;
      window_outside <= (cfg.window_log2 >= 4'd8) ? 8'h00 : 8'hff << cfg.window_log2;
    end
  end

  // INPUT REGISTERS
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic        in_window;
  logic [7:0]  in_bin;
  logic [31:0] in_value;
  logic [7:0]  window_offset;

  assign window_offset = final_bin - window_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= final_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (final_valid) begin
      in_first  <= final_first;
      in_last   <= final_last;
      in_window <= (window_offset & window_outside) == 8'd0;
      in_bin    <= final_bin;
      in_value  <= final_value;
    end
  end

  // PEAK AND WINDOW SUM
  // Values arrive in bit-reversed bin order, so equal values are decided by window order: the bin
  // whose offset from the window's start is smaller wins, also where the window wraps past bin 255
  logic        found;
  logic [31:0] peak;
  logic [7:0]  peak_bin;
  logic [31:0] sum_low;
  logic        sum_carry;
  logic [7:0]  sum_high;
  logic        take;
  logic [32:0] sum_next;
  logic [7:0]  in_offset;
  logic [7:0]  peak_offset;

  assign in_offset   = in_bin - window_start;
  assign peak_offset = peak_bin - window_start;
  assign take        = in_window && (in_first || !found || (in_value > peak) || ((in_value == peak) && (in_offset < peak_offset)));
  assign sum_next = {1'b0, in_first ? 32'd0 : sum_low} + {1'b0, in_window ? in_value : 32'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      found <= 1'b0;
    end else if (in_valid) begin
      found <= in_window || (found && !in_first);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && take) begin
      peak     <= in_value;
      peak_bin <= in_bin;
    end
  end

  // The 40-bit sum carries into its high byte one cycle late
  always_ff @(posedge clk) begin
    if (in_valid) begin
      sum_low   <= sum_next[31:0];
      sum_carry <= sum_next[32];
      sum_high  <= in_first ? 8'd0 : sum_high + {7'd0, sum_carry};
    end
  end

  // FINAL SUM
  // The pass's result stays here until the next profile ends, so the detection stages carry only their operands
  logic        done_valid;
  logic        total_valid;
  logic [39:0] total;
  logic [31:0] total_peak;
  logic [7:0]  total_bin;
  logic [51:0] scaled_peak;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid  <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      done_valid  <= in_valid && in_last;
      total_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      total      <= {sum_high + {7'd0, sum_carry}, sum_low};
      total_peak <= peak;
      total_bin  <= peak_bin;
    end
  end

  assign scaled_peak = {20'd0, total_peak} << window_shift;

  // THRESHOLD PARTIAL PRODUCTS
  logic        part_valid;
  logic [23:0] part [5];

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      for (int byte_index = 0; byte_index < 5; byte_index++) begin
        part[byte_index] <= threshold * total[8 * byte_index +: 8];
      end
    end
  end

  // PAIR SUMS
  logic        pair_valid;
  logic [31:0] pair_low;
  logic [31:0] pair_mid;
  logic [23:0] pair_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      pair_low  <= {8'd0, part[0]} + {part[1], 8'd0};
      pair_mid  <= {8'd0, part[2]} + {part[3], 8'd0};
      pair_high <= part[4];
    end
  end

  // PRODUCT LOW WORD
  logic        low_valid;
  logic [31:0] low_word;
  logic        low_carry;
  logic [15:0] low_mid_upper;
  logic [23:0] low_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      {low_carry, low_word} <= {1'b0, pair_low} + {1'b0, pair_mid[15:0], 16'd0};
      low_mid_upper         <= pair_mid[31:16];
      low_high              <= pair_high;
    end
  end

  // PRODUCT HIGH WORD AND LOW COMPARE
  logic        high_valid;
  logic [23:0] high_word;
  logic        high_low_greater;

  always_ff @(posedge clk) begin
    if (rst) begin
      high_valid <= 1'b0;
    end else begin
      high_valid <= low_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (low_valid) begin
      high_word        <= {8'd0, low_mid_upper} + low_high + {23'd0, low_carry};
      high_low_greater <= scaled_peak[31:0] > low_word;
    end
  end

  // DETECTION
  logic high_greater;
  logic high_equal;

  assign high_greater = {4'd0, scaled_peak[51:32]} > high_word;
  assign high_equal   = {4'd0, scaled_peak[51:32]} == high_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= high_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (high_valid) begin
      result_bin    <= total_bin;
      result_peak   <= total_peak;
      result_sum    <= total;
      result_detect <= high_greater || (high_equal && high_low_greater);
    end
  end

  // CHECKS
  logic in_profile;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_profile <= 1'b0;
    end else if (final_valid) begin
      in_profile <= !final_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && final_valid) begin
      assert (final_first != in_profile)
        else $error("peak_search: profile stream out of order at bin %0d", final_bin);
    end
    if (!rst && occasion_start) begin
      assert (!in_profile && !in_valid && !done_valid && !total_valid && !part_valid && !pair_valid && !low_valid && !high_valid)
        else $error("peak_search: occasion start while a profile is searched");
    end
    if (!rst && in_valid && in_last) begin
      assert (found || in_window)
        else $error("peak_search: no bin of the window in the profile");
    end
  end

endmodule
