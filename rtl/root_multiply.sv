// Preamble bins of forward frames times the stored root spectrum, narrowed into the product store.
module root_multiply
  import prach_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         fft_out_valid,
  input  logic         fft_out_first,
  input  frame_tag_t   fft_out_tag,
  input  logic [7:0]   fft_out_index,
  input  logic [17:0]  fft_out_re,
  input  logic [17:0]  fft_out_im,

  input  logic         root_wr_valid,
  input  logic [7:0]   root_wr_addr,
  input  logic [127:0] root_wr_data,

  output logic         prod_valid,
  output logic         prod_bank,
  output logic [10:0]  prod_addr,
  output logic [31:0]  prod_data,
  output logic         product_done,
  output logic [3:0]   product_symbol
);

  localparam int READ_LATENCY = 3;

  typedef struct packed {
    logic [17:0] re;
    logic [17:0] im;
    logic [7:0]  bin;
    logic [3:0]  symbol;
    logic        last;
  } beat_t;

  // INPUT REGISTERS
  logic        in_valid;
  logic [2:0]  in_root;
  logic [3:0]  in_symbol;
  logic [7:0]  in_index;
  logic [17:0] in_re;
  logic [17:0] in_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fft_out_valid && !fft_out_tag.inverse;
    end
  end

  always_ff @(posedge clk) begin
    if (fft_out_valid && !fft_out_tag.inverse) begin
      in_root   <= fft_out_tag.root;
      in_symbol <= fft_out_tag.symbol;
      in_index  <= fft_out_index;
      in_re     <= fft_out_re;
      in_im     <= fft_out_im;
    end
  end

  // ROOT LOOKUP
  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      bit_reverse[bit_index] = value[7 - bit_index];
    end
  endfunction

  logic [7:0] frequency_bin;
  logic       preamble_bin;
  logic [7:0] root_bin;
  logic [7:0] root_word;
  logic       lookup;

  assign frequency_bin = bit_reverse(in_index);
  assign preamble_bin  = (frequency_bin <= 8'd69) || (frequency_bin >= 8'd187);
  assign root_bin      = frequency_bin + 8'd69;
  assign root_word     = 8'(in_root * 6'd36) + {2'b00, root_bin[7:2]};
  assign lookup        = in_valid && preamble_bin;

  logic [127:0] root_data;
  logic         root_data_valid;

  root_store u_root_store (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .wr_valid      (root_wr_valid),
    .wr_addr       (root_wr_addr),
    .wr_data       (root_wr_data),
    .rd_valid      (lookup),
    .rd_addr       (root_word),
    .rd_data       (root_data),
    .rd_data_valid (root_data_valid)
  );

  // READ WAIT
  logic [READ_LATENCY-1:0]  wait_valid;
  beat_t [READ_LATENCY-1:0] wait_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= '0;
    end else begin
      wait_valid <= {wait_valid[READ_LATENCY-2:0], lookup};
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      wait_beat[0] <= '{re: in_re, im: in_im, bin: root_bin, symbol: in_symbol, last: in_index == 8'd255};
    end
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      if (wait_valid[stage-1]) begin
        wait_beat[stage] <= wait_beat[stage-1];
      end
    end
  end

  // ROOT BIN SELECT
  beat_t       ready_beat;
  logic        lane_valid;
  beat_t       lane_beat;
  logic [31:0] lane_root;

  assign ready_beat = wait_beat[READ_LATENCY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= wait_valid[READ_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (wait_valid[READ_LATENCY-1]) begin
      lane_beat <= ready_beat;
      lane_root <= root_data[32 * ready_beat.bin[1:0] +: 32];
    end
  end

  // PARTIAL PRODUCTS
  // Root bins are split into a signed high byte and an unsigned low byte for two short multiply stages
  logic signed [17:0] data_re;
  logic signed [17:0] data_im;
  logic signed [8:0]  root_re_high;
  logic signed [8:0]  root_re_low;
  logic signed [8:0]  root_im_high;
  logic signed [8:0]  root_im_low;

  assign data_re      = lane_beat.re;
  assign data_im      = lane_beat.im;
  assign root_re_high = {lane_root[15], lane_root[15:8]};
  assign root_re_low  = {1'b0, lane_root[7:0]};
  assign root_im_high = {lane_root[31], lane_root[31:24]};
  assign root_im_low  = {1'b0, lane_root[23:16]};

  logic               part_valid;
  logic [7:0]         part_bin;
  logic [3:0]         part_symbol;
  logic               part_last;
  logic signed [25:0] re_re_high;
  logic signed [25:0] re_re_low;
  logic signed [25:0] im_im_high;
  logic signed [25:0] im_im_low;
  logic signed [25:0] re_im_high;
  logic signed [25:0] re_im_low;
  logic signed [25:0] im_re_high;
  logic signed [25:0] im_re_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      part_bin    <= lane_beat.bin;
      part_symbol <= lane_beat.symbol;
      part_last   <= lane_beat.last;
      re_re_high  <= data_re * root_re_high;
      re_re_low   <= data_re * root_re_low;
      im_im_high  <= data_im * root_im_high;
      im_im_low   <= data_im * root_im_low;
      re_im_high  <= data_re * root_im_high;
      re_im_low   <= data_re * root_im_low;
      im_re_high  <= data_im * root_re_high;
      im_re_low   <= data_im * root_re_low;
    end
  end

  // PRODUCT SUMS
  logic               sum_valid;
  logic [7:0]         sum_bin;
  logic [3:0]         sum_symbol;
  logic               sum_last;
  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      sum_bin    <= part_bin;
      sum_symbol <= part_symbol;
      sum_last   <= part_last;
      sum_re     <= ((36'(re_re_high) - 36'(im_im_high)) <<< 8) + 36'(re_re_low) - 36'(im_im_low);
      sum_im     <= ((36'(re_im_high) + 36'(im_re_high)) <<< 8) + 36'(re_im_low) + 36'(im_re_low);
    end
  end

  // NARROWING TO 18 BITS
  function automatic logic [17:0] narrow_wide(input logic [35:0] value);
    logic        round_up;
    logic [21:0] rounded;
    round_up = value[14] && (value[15] || (value[13:0] != '0));
    rounded  = {value[35], value[35:15]} + {21'd0, round_up};
    if (rounded[21:17] == 5'b00000 || rounded[21:17] == 5'b11111) begin
      narrow_wide = rounded[17:0];
    end else if (rounded[21]) begin
      narrow_wide = 18'h20000;
    end else begin
      narrow_wide = 18'h1ffff;
    end
  endfunction

  logic        wide_valid;
  logic [7:0]  wide_bin;
  logic [3:0]  wide_symbol;
  logic        wide_last;
  logic [17:0] wide_re;
  logic [17:0] wide_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      wide_valid <= 1'b0;
    end else begin
      wide_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      wide_bin    <= sum_bin;
      wide_symbol <= sum_symbol;
      wide_last   <= sum_last;
      wide_re     <= narrow_wide(sum_re);
      wide_im     <= narrow_wide(sum_im);
    end
  end

  // NARROWING TO 16 BITS
  function automatic logic [15:0] narrow_store(input logic [17:0] value);
    logic        round_up;
    logic [17:0] rounded;
    round_up = value[0] && value[1];
    rounded  = {value[17], value[17:1]} + {17'd0, round_up};
    if (rounded[17:15] == 3'b000 || rounded[17:15] == 3'b111) begin
      narrow_store = rounded[15:0];
    end else if (rounded[17]) begin
      narrow_store = 16'h8000;
    end else begin
      narrow_store = 16'h7fff;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      prod_valid   <= 1'b0;
      product_done <= 1'b0;
    end else begin
      prod_valid   <= wide_valid;
      product_done <= wide_valid && wide_last;
    end
  end

  always_ff @(posedge clk) begin
    if (wide_valid) begin
      prod_bank      <= wide_symbol[0];
      prod_addr      <= 11'(PRODUCT_BASE) + {3'd0, wide_bin};
      prod_data      <= {narrow_store(wide_im), narrow_store(wide_re)};
      product_symbol <= wide_symbol;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && fft_out_valid) begin
      assert (fft_out_first == (fft_out_index == 8'd0))
        else $error("root_multiply: first flag at output position %0d", fft_out_index);
    end
    if (!rst) begin
      assert (root_data_valid == wait_valid[READ_LATENCY-1])
        else $error("root_multiply: root data out of step with its bin");
    end
    if (!rst && lookup) begin
      assert (in_root < 3'd7)
        else $error("root_multiply: lookup for root 7");
    end
  end

endmodule
