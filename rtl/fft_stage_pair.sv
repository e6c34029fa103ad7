// One radix-2^2 stage pair of the FFT, with two delay feedback butterflies and a twiddle multiply.
module fft_stage_pair #(
  parameter int SPAN = 256
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_inverse,
  input  logic [7:0]  in_position,
  input  logic [17:0] in_re,
  input  logic [17:0] in_im,

  output logic        half_enable,
  output logic [35:0] half_write,
  input  logic [35:0] half_read,
  output logic        quarter_enable,
  output logic [35:0] quarter_write,
  input  logic [35:0] quarter_read,

  output logic        out_valid,
  output logic        out_first,
  output logic        out_inverse,
  output logic [7:0]  out_position,
  output logic [17:0] out_re,
  output logic [17:0] out_im
);

  localparam int HALF         = SPAN / 2;
  localparam int QUARTER      = SPAN / 4;
  localparam int HALF_BIT     = $clog2(HALF);
  localparam int QUARTER_BIT  = $clog2(QUARTER);

  // ARITHMETIC HELPERS
  function automatic logic [17:0] saturate(input logic [18:0] value);
    if (value[18] == value[17]) begin
      return value[17:0];
    end
    return value[18] ? 18'h20000 : 18'h1ffff;
  endfunction

  // Halving with round half to even. Only 2^18 - 1 can round to 2^17, which saturates.
  function automatic logic [17:0] halve(input logic [18:0] value);
    logic [18:0] rounded;
    rounded = {value[18], value[18:1]} + {18'd0, value[0] & value[1]};
    return saturate(rounded);
  endfunction

  // FIRST BUTTERFLY
  // The delay line holds the first half of each block. In the second half the sums go on
  // and the differences go back into the line, to leave during the next half block.
  logic        half_valid;
  logic        half_first;
  logic        half_inverse;
  logic [7:0]  half_position;
  logic        half_mode;
  logic [17:0] half_read_re;
  logic [17:0] half_read_im;
  logic [17:0] half_sum_re;
  logic [17:0] half_sum_im;
  logic [17:0] half_difference_re;
  logic [17:0] half_difference_im;

  fft_frame_delay #(
    .DELAY (HALF)
  ) u_half_timing (
    .clk          (clk),
    .rst          (rst),
    .in_first     (in_first),
    .in_inverse   (in_inverse),
    .out_valid    (half_valid),
    .out_first    (half_first),
    .out_inverse  (half_inverse),
    .out_position (half_position)
  );

  assign half_mode    = in_valid && in_position[HALF_BIT];
  assign half_enable  = in_valid || half_valid;
  assign half_read_re = half_read[17:0];
  assign half_read_im = half_read[35:18];

  assign half_sum_re        = saturate({half_read_re[17], half_read_re} + {in_re[17], in_re});
  assign half_sum_im        = saturate({half_read_im[17], half_read_im} + {in_im[17], in_im});
  assign half_difference_re = saturate({half_read_re[17], half_read_re} - {in_re[17], in_re});
  assign half_difference_im = saturate({half_read_im[17], half_read_im} - {in_im[17], in_im});

  assign half_write = half_mode ? {half_difference_im, half_difference_re} : {in_im, in_re};

  logic        middle_valid;
  logic        middle_first;
  logic        middle_inverse;
  logic [7:0]  middle_position;
  logic [17:0] middle_re;
  logic [17:0] middle_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      middle_valid    <= 1'b0;
      middle_first    <= 1'b0;
      middle_inverse  <= 1'b0;
      middle_position <= 8'd0;
    end else begin
      middle_valid    <= half_valid;
      middle_first    <= half_first;
      middle_inverse  <= half_inverse;
      middle_position <= half_position;
    end
  end

  always_ff @(posedge clk) begin
    if (half_valid) begin
      middle_re <= half_mode ? half_sum_re : half_read_re;
      middle_im <= half_mode ? half_sum_im : half_read_im;
    end
  end

  // SECOND BUTTERFLY
  // In the last quarter of a block the input is b1, taken times -j (forward) or +j (inverse)
  // by swapping its parts and choosing add or subtract for each part.
  logic        quarter_mode;
  logic        rotate;
  logic        subtract_re;
  logic        subtract_im;
  logic [17:0] operand_re;
  logic [17:0] operand_im;
  logic [17:0] quarter_read_re;
  logic [17:0] quarter_read_im;
  logic [18:0] plus_re;
  logic [18:0] plus_im;
  logic [18:0] minus_re;
  logic [18:0] minus_im;
  logic [17:0] quarter_sum_re;
  logic [17:0] quarter_sum_im;
  logic [17:0] quarter_difference_re;
  logic [17:0] quarter_difference_im;

  assign quarter_mode    = middle_valid && middle_position[QUARTER_BIT];
  assign rotate          = middle_position[HALF_BIT];
  assign subtract_re     = rotate && middle_inverse;
  assign subtract_im     = rotate && !middle_inverse;
  assign operand_re      = rotate ? middle_im : middle_re;
  assign operand_im      = rotate ? middle_re : middle_im;
  assign quarter_read_re = quarter_read[17:0];
  assign quarter_read_im = quarter_read[35:18];

  assign plus_re  = {quarter_read_re[17], quarter_read_re} + {operand_re[17], operand_re};
  assign plus_im  = {quarter_read_im[17], quarter_read_im} + {operand_im[17], operand_im};
  assign minus_re = {quarter_read_re[17], quarter_read_re} - {operand_re[17], operand_re};
  assign minus_im = {quarter_read_im[17], quarter_read_im} - {operand_im[17], operand_im};

  assign quarter_sum_re        = halve(subtract_re ? minus_re : plus_re);
  assign quarter_sum_im        = halve(subtract_im ? minus_im : plus_im);
  assign quarter_difference_re = halve(subtract_re ? plus_re : minus_re);
  assign quarter_difference_im = halve(subtract_im ? plus_im : minus_im);

  assign quarter_write = quarter_mode ? {quarter_difference_im, quarter_difference_re}
                                      : {middle_im, middle_re};

  logic        twiddle_valid;
  logic        twiddle_first;
  logic        twiddle_inverse;
  logic [7:0]  twiddle_position;
  logic [17:0] twiddle_re;
  logic [17:0] twiddle_im;
  logic        quarter_valid;
  logic        quarter_first;
  logic        quarter_inverse;
  logic [7:0]  quarter_position;

  assign quarter_enable = middle_valid || quarter_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      twiddle_valid    <= 1'b0;
      twiddle_first    <= 1'b0;
      twiddle_inverse  <= 1'b0;
      twiddle_position <= 8'd0;
    end else begin
      twiddle_valid    <= quarter_valid;
      twiddle_first    <= quarter_first;
      twiddle_inverse  <= quarter_inverse;
      twiddle_position <= quarter_position;
    end
  end

  always_ff @(posedge clk) begin
    if (quarter_valid) begin
      twiddle_re <= quarter_mode ? quarter_sum_re : quarter_read_re;
      twiddle_im <= quarter_mode ? quarter_sum_im : quarter_read_im;
    end
  end

  generate
    if (SPAN == 4) begin : g_last

      // OUTPUT WITHOUT TWIDDLE
      fft_frame_delay #(
        .DELAY (QUARTER)
      ) u_quarter_timing (
        .clk          (clk),
        .rst          (rst),
        .in_first     (middle_first),
        .in_inverse   (middle_inverse),
        .out_valid    (quarter_valid),
        .out_first    (quarter_first),
        .out_inverse  (quarter_inverse),
        .out_position (quarter_position)
      );

      assign out_valid    = twiddle_valid;
      assign out_first    = twiddle_first;
      assign out_inverse  = twiddle_inverse;
      assign out_position = twiddle_position;
      assign out_re       = twiddle_re;
      assign out_im       = twiddle_im;

    end else begin : g_twiddle

      // TWIDDLE LOOKUP
      // The lookup runs two cycles ahead of the butterfly output, so its timing point
      // starts one cycle before the quarter delay ends and is registered once.
      logic        index_valid;
      logic        index_first;
      logic        index_inverse;
      logic [7:0]  index_position;
      logic [16:0] magnitude_re;
      logic [16:0] magnitude_im;
      logic        negate_re;
      logic        negate_im;

      fft_frame_delay #(
        .DELAY (QUARTER - 1)
      ) u_index_timing (
        .clk          (clk),
        .rst          (rst),
        .in_first     (middle_first),
        .in_inverse   (middle_inverse),
        .out_valid    (index_valid),
        .out_first    (index_first),
        .out_inverse  (index_inverse),
        .out_position (index_position)
      );

      always_ff @(posedge clk) begin
        if (rst) begin
          quarter_valid    <= 1'b0;
          quarter_first    <= 1'b0;
          quarter_inverse  <= 1'b0;
          quarter_position <= 8'd0;
        end else begin
          quarter_valid    <= index_valid;
          quarter_first    <= index_first;
          quarter_inverse  <= index_inverse;
          quarter_position <= index_position;
        end
      end

      fft_twiddle #(
        .SPAN (SPAN)
      ) u_twiddle (
        .clk            (clk),
        .rst            (rst),
        .index_valid    (index_valid),
        .index_position (index_position),
        .index_inverse  (index_inverse),
        .lookup_valid   (quarter_valid),
        .magnitude_re   (magnitude_re),
        .magnitude_im   (magnitude_im),
        .negate_re      (negate_re),
        .negate_im      (negate_im)
      );

      // TWIDDLE MULTIPLY
      fft_complex_multiply u_multiply (
        .clk          (clk),
        .rst          (rst),
        .in_valid     (twiddle_valid),
        .in_re        (twiddle_re),
        .in_im        (twiddle_im),
        .magnitude_re (magnitude_re),
        .magnitude_im (magnitude_im),
        .negate_re    (negate_re),
        .negate_im    (negate_im),
        .out_re       (out_re),
        .out_im       (out_im)
      );

      logic       product_valid;
      logic       product_first;
      logic       product_inverse;
      logic [7:0] product_position;
      logic       sum_valid;
      logic       sum_first;
      logic       sum_inverse;
      logic [7:0] sum_position;

      always_ff @(posedge clk) begin
        if (rst) begin
          product_valid    <= 1'b0;
          product_first    <= 1'b0;
          product_inverse  <= 1'b0;
          product_position <= 8'd0;
          sum_valid        <= 1'b0;
          sum_first        <= 1'b0;
          sum_inverse      <= 1'b0;
          sum_position     <= 8'd0;
          out_valid        <= 1'b0;
          out_first        <= 1'b0;
          out_inverse      <= 1'b0;
          out_position     <= 8'd0;
        end else begin
          product_valid    <= twiddle_valid;
          product_first    <= twiddle_first;
          product_inverse  <= twiddle_inverse;
          product_position <= twiddle_position;
          sum_valid        <= product_valid;
          sum_first        <= product_first;
          sum_inverse      <= product_inverse;
          sum_position     <= product_position;
          out_valid        <= sum_valid;
          out_first        <= sum_first;
          out_inverse      <= sum_inverse;
          out_position     <= sum_position;
        end
      end

    end
  endgenerate

endmodule
