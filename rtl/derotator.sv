// Complex multiply of the engine input by the oscillator, rounded to 18-bit FFT data.
module derotator
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        rot_valid,
  input  logic        rot_first,
  input  frame_tag_t  rot_tag,
  input  logic [31:0] rot_sample,
  input  logic [16:0] rot_cos,
  input  logic [16:0] rot_sin,

  output logic        fft_in_valid,
  output logic        fft_in_first,
  output frame_tag_t  fft_in_tag,
  output logic [17:0] fft_in_re,
  output logic [17:0] fft_in_im
);

  // OPERANDS
  // The factor is split into a signed high byte and an unsigned low byte for two short multiply stages
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [8:0]  cos_high;
  logic signed [8:0]  cos_low;
  logic signed [8:0]  sin_high;
  logic signed [8:0]  sin_low;

  assign sample_re = rot_sample[15:0];
  assign sample_im = rot_sample[31:16];
  assign cos_high  = rot_cos[16:8];
  assign cos_low   = {1'b0, rot_cos[7:0]};
  assign sin_high  = rot_sin[16:8];
  assign sin_low   = {1'b0, rot_sin[7:0]};

  // PARTIAL PRODUCTS
  logic               part_valid;
  logic               part_first;
  frame_tag_t         part_tag;
  logic signed [24:0] re_cos_high;
  logic signed [24:0] re_cos_low;
  logic signed [24:0] im_sin_high;
  logic signed [24:0] im_sin_low;
  logic signed [24:0] re_sin_high;
  logic signed [24:0] re_sin_low;
  logic signed [24:0] im_cos_high;
  logic signed [24:0] im_cos_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= rot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rot_valid) begin
      part_first  <= rot_first;
      part_tag    <= rot_tag;
      re_cos_high <= sample_re * cos_high;
      re_cos_low  <= sample_re * cos_low;
      im_sin_high <= sample_im * sin_high;
      im_sin_low  <= sample_im * sin_low;
      re_sin_high <= sample_re * sin_high;
      re_sin_low  <= sample_re * sin_low;
      im_cos_high <= sample_im * cos_high;
      im_cos_low  <= sample_im * cos_low;
    end
  end

  // PRODUCT SUMS
  logic               sum_valid;
  logic               sum_first;
  frame_tag_t         sum_tag;
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      sum_first <= part_first;
      sum_tag   <= part_tag;
      sum_re    <= ((34'(re_cos_high) - 34'(im_sin_high)) <<< 8) + 34'(re_cos_low) - 34'(im_sin_low);
      sum_im    <= ((34'(re_sin_high) + 34'(im_cos_high)) <<< 8) + 34'(re_sin_low) + 34'(im_cos_low);
    end
  end

  // ROUNDING AND SATURATION
  function automatic logic [17:0] narrow(input logic [33:0] value);
    logic        round_up;
    logic [19:0] rounded;
    round_up = value[14] && (value[15] || (value[13:0] != '0));
    rounded  = {value[33], value[33:15]} + {19'd0, round_up};
    if (rounded[19:17] == 3'b000 || rounded[19:17] == 3'b111) begin
      narrow = rounded[17:0];
    end else if (rounded[19]) begin
      narrow = 18'h20000;
    end else begin
      narrow = 18'h1ffff;
    end
  endfunction

  // First is held low between beats, where the engine checks it as well
  always_ff @(posedge clk) begin
    if (rst) begin
      fft_in_valid <= 1'b0;
      fft_in_first <= 1'b0;
    end else begin
      fft_in_valid <= sum_valid;
      fft_in_first <= sum_valid && sum_first;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      fft_in_tag   <= sum_tag;
      fft_in_re    <= narrow(sum_re);
      fft_in_im    <= narrow(sum_im);
    end
  end

endmodule
