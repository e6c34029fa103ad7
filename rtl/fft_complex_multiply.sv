// Twiddle multiply of the FFT, three register stages from operands to the rounded, saturated product.
module fft_complex_multiply (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [17:0] in_re,
  input  logic [17:0] in_im,
  input  logic [16:0] magnitude_re,
  input  logic [16:0] magnitude_im,
  input  logic        negate_re,
  input  logic        negate_im,
  output logic [17:0] out_re,
  output logic [17:0] out_im
);

  // STAGE VALIDS
  logic product_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      product_valid <= in_valid;
      sum_valid     <= product_valid;
    end
  end

  // PARTIAL PRODUCTS
  // Each 18 x 17 product is split at bit 9 of the magnitude and its halves are registered,
  // which keeps the multiplier tree and the final adder in separate cycles.
  logic signed [24:0] re_mre_high;
  logic signed [26:0] re_mre_low;
  logic signed [24:0] im_mim_high;
  logic signed [26:0] im_mim_low;
  logic signed [24:0] re_mim_high;
  logic signed [26:0] re_mim_low;
  logic signed [24:0] im_mre_high;
  logic signed [26:0] im_mre_low;
  logic               product_negate_re;
  logic               product_negate_im;

  logic signed [17:0] operand_re;
  logic signed [17:0] operand_im;
  logic signed [8:0]  mre_high;
  logic signed [9:0]  mre_low;
  logic signed [8:0]  mim_high;
  logic signed [9:0]  mim_low;

  assign operand_re = in_re;
  assign operand_im = in_im;
  assign mre_high   = {1'b0, magnitude_re[16:9]};
  assign mre_low    = {1'b0, magnitude_re[8:0]};
  assign mim_high   = {1'b0, magnitude_im[16:9]};
  assign mim_low    = {1'b0, magnitude_im[8:0]};

  always_ff @(posedge clk) begin
    if (in_valid) begin
      re_mre_high       <= operand_re * mre_high;
      re_mre_low        <= operand_re * mre_low;
      im_mim_high       <= operand_im * mim_high;
      im_mim_low        <= operand_im * mim_low;
      re_mim_high       <= operand_re * mim_high;
      re_mim_low        <= operand_re * mim_low;
      im_mre_high       <= operand_im * mre_high;
      im_mre_low        <= operand_im * mre_low;
      product_negate_re <= negate_re;
      product_negate_im <= negate_im;
    end
  end

  // SUMS
  // Each product term takes the sign of its twiddle part, and the imaginary product is
  // subtracted in the real sum. A negated term is its inverted partial products plus two,
  // and 0x8000 is added for rounding.
  function automatic logic [35:0] signed_term(
    input logic signed [24:0] high,
    input logic signed [26:0] low,
    input logic               negate,
    input logic               take_high
  );
    logic [35:0] value;
    if (take_high) begin
      value = {{2{high[24]}}, high, 9'd0};
    end else begin
      value = {{9{low[26]}}, low};
    end
    return value ^ {36{negate}};
  endfunction

  logic        sign_re_first;
  logic        sign_re_second;
  logic        sign_im_first;
  logic        sign_im_second;
  logic [35:0] carry_re;
  logic [35:0] carry_im;
  logic [35:0] sum_re;
  logic [35:0] sum_im;

  assign sign_re_first  = product_negate_re;
  assign sign_re_second = !product_negate_im;
  assign sign_im_first  = product_negate_im;
  assign sign_im_second = product_negate_re;

  assign carry_re = 36'h8000 + {33'd0, sign_re_first, 1'b0} + {33'd0, sign_re_second, 1'b0};
  assign carry_im = 36'h8000 + {33'd0, sign_im_first, 1'b0} + {33'd0, sign_im_second, 1'b0};

  assign sum_re = signed_term(re_mre_high, re_mre_low, sign_re_first, 1'b1)
                + signed_term(re_mre_high, re_mre_low, sign_re_first, 1'b0)
                + signed_term(im_mim_high, im_mim_low, sign_re_second, 1'b1)
                + signed_term(im_mim_high, im_mim_low, sign_re_second, 1'b0)
                + carry_re;
  assign sum_im = signed_term(re_mim_high, re_mim_low, sign_im_first, 1'b1)
                + signed_term(re_mim_high, re_mim_low, sign_im_first, 1'b0)
                + signed_term(im_mre_high, im_mre_low, sign_im_second, 1'b1)
                + signed_term(im_mre_high, im_mre_low, sign_im_second, 1'b0)
                + carry_im;

  logic [19:0] rounded_re;
  logic [19:0] rounded_im;
  logic        tie_re;
  logic        tie_im;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      rounded_re <= sum_re[35:16];
      rounded_im <= sum_im[35:16];
      tie_re     <= sum_re[15:0] == 16'd0;
      tie_im     <= sum_im[15:0] == 16'd0;
    end
  end

  // ROUND AND SATURATE
  // After adding one half, a remainder of zero marks a tie, and a tie rounds to the even neighbour.
  function automatic logic [17:0] round_saturate(input logic [19:0] value, input logic tie);
    logic [19:0] even;
    even = {value[19:1], value[0] & !tie};
    if (even[19:17] == 3'b000 || even[19:17] == 3'b111) begin
      return even[17:0];
    end
    return even[19] ? 18'h20000 : 18'h1ffff;
  endfunction

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      out_re <= round_saturate(rounded_re, tie_re);
      out_im <= round_saturate(rounded_im, tie_im);
    end
  end

endmodule
