// Differential correlator accumulating lead times conjugate trail in 48-bit parts.
module diff_correlator #(
  parameter bit KEEP_FIRST = 1'b0     // hold the first sum when a restart begins the second
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        in_valid,
  input  logic        in_restart,
  input  logic        in_last,
  input  logic [31:0] in_lead,
  input  logic [31:0] in_trail,
  output logic [47:0] sum_re,
  output logic [47:0] sum_im,
  output logic        sum_done,
  output logic [47:0] first_re,
  output logic [47:0] first_im,
  output logic        first_done
);

  // OPERANDS
  logic               operand_valid;
  logic               operand_restart;
  logic               operand_last;
  logic signed [15:0] lead_re;
  logic signed [15:0] lead_im;
  logic        [15:0] trail_re;
  logic        [15:0] trail_im;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      operand_valid   <= 1'b0;
      operand_restart <= 1'b0;
      operand_last    <= 1'b0;
    end else begin
      operand_valid   <= in_valid;
      operand_restart <= in_valid && in_restart;
      operand_last    <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      lead_re  <= in_lead[15:0];
      lead_im  <= in_lead[31:16];
      trail_re <= in_trail[15:0];
      trail_im <= in_trail[31:16];
    end
  end

  // PARTIAL PRODUCTS
  // The trail parts are split into a signed high byte and an unsigned low byte, so each
  // registered term is a 16 x 8 product and the full multiply spans two stages.
  logic signed [7:0]  trail_re_high;
  logic signed [8:0]  trail_re_low;
  logic signed [7:0]  trail_im_high;
  logic signed [8:0]  trail_im_low;

  assign trail_re_high = trail_re[15:8];
  assign trail_re_low  = {1'b0, trail_re[7:0]};
  assign trail_im_high = trail_im[15:8];
  assign trail_im_low  = {1'b0, trail_im[7:0]};

  logic               partial_valid;
  logic               partial_restart;
  logic               partial_last;
  logic signed [23:0] ac_high;
  logic signed [23:0] ac_low;
  logic signed [23:0] bd_high;
  logic signed [23:0] bd_low;
  logic signed [23:0] bc_high;
  logic signed [23:0] bc_low;
  logic signed [23:0] ad_high;
  logic signed [23:0] ad_low;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      partial_valid   <= 1'b0;
      partial_restart <= 1'b0;
      partial_last    <= 1'b0;
    end else begin
      partial_valid   <= operand_valid;
      partial_restart <= operand_restart;
      partial_last    <= operand_last;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      ac_high <= lead_re * trail_re_high;
      ac_low  <= lead_re * trail_re_low;
      bd_high <= lead_im * trail_im_high;
      bd_low  <= lead_im * trail_im_low;
      bc_high <= lead_im * trail_re_high;
      bc_low  <= lead_im * trail_re_low;
      ad_high <= lead_re * trail_im_high;
      ad_low  <= lead_re * trail_im_low;
    end
  end

  // PRODUCT
  logic signed [32:0] high_re;
  logic signed [32:0] high_im;
  logic signed [32:0] next_product_re;
  logic signed [32:0] next_product_im;

  always_comb begin
    high_re         = 33'(ac_high) + 33'(bd_high);
    high_im         = 33'(bc_high) - 33'(ad_high);
    next_product_re = (high_re <<< 8) + 33'(ac_low) + 33'(bd_low);
    next_product_im = (high_im <<< 8) + 33'(bc_low) - 33'(ad_low);
  end

  logic               product_valid;
  logic               product_restart;
  logic               product_last;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      product_valid   <= 1'b0;
      product_restart <= 1'b0;
      product_last    <= 1'b0;
    end else begin
      product_valid   <= partial_valid;
      product_restart <= partial_restart;
      product_last    <= partial_last;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      product_re <= next_product_re;
      product_im <= next_product_im;
    end
  end

  // LOW HALF
  // The accumulator is split at bit 24 and the carry goes to the high half one cycle later.
  logic [23:0] low_re;
  logic [23:0] low_im;
  logic [23:0] low_base_re;
  logic [23:0] low_base_im;
  logic [24:0] low_next_re;
  logic [24:0] low_next_im;

  assign low_base_re = product_restart ? 24'd0 : low_re;
  assign low_base_im = product_restart ? 24'd0 : low_im;
  assign low_next_re = {1'b0, low_base_re} + {1'b0, product_re[23:0]};
  assign low_next_im = {1'b0, low_base_im} + {1'b0, product_im[23:0]};

  always_ff @(posedge clk) begin
    if (clear) begin
      low_re <= '0;
      low_im <= '0;
    end else if (product_valid) begin
      low_re <= low_next_re[23:0];
      low_im <= low_next_im[23:0];
    end
  end

  logic              carry_valid;
  logic              carry_restart;
  logic              carry_last;
  logic              carry_re;
  logic              carry_im;
  logic signed [8:0] rest_re;
  logic signed [8:0] rest_im;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      carry_valid   <= 1'b0;
      carry_restart <= 1'b0;
      carry_last    <= 1'b0;
    end else begin
      carry_valid   <= product_valid;
      carry_restart <= product_restart;
      carry_last    <= product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      carry_re <= low_next_re[24];
      carry_im <= low_next_im[24];
      rest_re  <= product_re[32:24];
      rest_im  <= product_im[32:24];
    end
  end

  // HIGH HALF
  logic [23:0] high_sum_re;
  logic [23:0] high_sum_im;
  logic [23:0] high_base_re;
  logic [23:0] high_base_im;
  logic [23:0] rest_wide_re;
  logic [23:0] rest_wide_im;

  assign high_base_re = carry_restart ? 24'd0 : high_sum_re;
  assign high_base_im = carry_restart ? 24'd0 : high_sum_im;
  assign rest_wide_re = {{15{rest_re[8]}}, rest_re};
  assign rest_wide_im = {{15{rest_im[8]}}, rest_im};

  always_ff @(posedge clk) begin
    if (clear) begin
      high_sum_re <= '0;
      high_sum_im <= '0;
    end else if (carry_valid) begin
      high_sum_re <= high_base_re + rest_wide_re + {23'd0, carry_re};
      high_sum_im <= high_base_im + rest_wide_im + {23'd0, carry_im};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= carry_last;
    end
  end

  assign sum_re = {high_sum_re, low_re};
  assign sum_im = {high_sum_im, low_im};

  // FIRST SUM
  // Each half is copied in the cycle its restart arrives, so the copy is whole one cycle
  // after the high half restarts, however close the two sums follow each other.
  if (KEEP_FIRST) begin : g_first
    logic [23:0] first_low_re;
    logic [23:0] first_low_im;
    logic [23:0] first_high_re;
    logic [23:0] first_high_im;

    always_ff @(posedge clk) begin
      if (product_valid && product_restart) begin
        first_low_re <= low_re;
        first_low_im <= low_im;
      end
    end

    always_ff @(posedge clk) begin
      if (carry_valid && carry_restart) begin
        first_high_re <= high_sum_re;
        first_high_im <= high_sum_im;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        first_done <= 1'b0;
      end else begin
        first_done <= carry_valid && carry_restart;
      end
    end

    assign first_re = {first_high_re, first_low_re};
    assign first_im = {first_high_im, first_low_im};
  end else begin : g_no_first
    assign first_re   = '0;
    assign first_im   = '0;
    assign first_done = 1'b0;
  end

endmodule
