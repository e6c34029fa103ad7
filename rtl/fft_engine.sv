// Radix-2^2 single-path delay feedback FFT of 256 points, one sample a cycle, forward or inverse by frame.
module fft_engine
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        fft_in_valid,
  input  logic        fft_in_first,
  input  frame_tag_t  fft_in_tag,
  input  logic [17:0] fft_in_re,
  input  logic [17:0] fft_in_im,

  output logic        fft_out_valid,
  output logic        fft_out_first,
  output frame_tag_t  fft_out_tag,
  output logic [7:0]  fft_out_index,
  output logic [17:0] fft_out_re,
  output logic [17:0] fft_out_im,

  input  logic        lag_mode,
  input  logic        lag_wr_valid,
  input  logic [6:0]  lag_wr_addr,
  input  logic [63:0] lag_wr_data,
  input  logic        lag_rd_valid,
  input  logic [6:0]  lag_rd_addr,
  output logic [63:0] lag_rd_data,
  output logic        lag_rd_data_valid
);

  // INPUT REGISTER
  logic        frame_start;
  logic        input_valid;
  logic        input_first;
  logic        input_inverse;
  logic [7:0]  input_position;
  logic [17:0] input_re;
  logic [17:0] input_im;

  assign frame_start = fft_in_valid && fft_in_first;

  fft_frame_delay #(
    .DELAY (1)
  ) u_input_timing (
    .clk          (clk),
    .rst          (rst),
    .in_first     (frame_start),
    .in_inverse   (fft_in_tag.inverse),
    .out_valid    (input_valid),
    .out_first    (input_first),
    .out_inverse  (input_inverse),
    .out_position (input_position)
  );

  always_ff @(posedge clk) begin
    if (fft_in_valid) begin
      input_re <= fft_in_re;
      input_im <= fft_in_im;
    end
  end

  // A frame is 256 valid cycles in a row, and the next may start right after the last.
  logic frame_continues;

  assign frame_continues = input_valid && (input_position != 8'd255);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((fft_in_valid && !fft_in_first) == frame_continues)
        else $error("fft_engine: input valid breaks the 256-cycle frame");
      assert (!(fft_in_first && !fft_in_valid))
        else $error("fft_engine: first without valid");
    end
  end

  // TAG QUEUE
  // Input and output of one frame are 273 cycles apart, so up to three frames are in flight.
  frame_tag_t tag_slot [3];
  logic [2:0] tag_write_select;
  logic [2:0] tag_read_select;
  logic       frame_done;

  assign frame_done = fft_out_valid && (fft_out_index == 8'd255);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (frame_start && tag_write_select[i]) begin
        tag_slot[i] <= fft_in_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write_select <= 3'b001;
    end else if (frame_start) begin
      tag_write_select <= {tag_write_select[1:0], tag_write_select[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_read_select <= 3'b001;
    end else if (frame_done) begin
      tag_read_select <= {tag_read_select[1:0], tag_read_select[2]};
    end
  end

  always_comb begin
    fft_out_tag = '0;
    for (int i = 0; i < 3; i++) begin
      if (tag_read_select[i]) begin
        fft_out_tag = fft_out_tag | tag_slot[i];
      end
    end
  end

  // STAGE PAIRS
  logic        pair256_half_enable;
  logic [35:0] pair256_half_write;
  logic [35:0] pair256_half_read;
  logic        pair256_quarter_enable;
  logic [35:0] pair256_quarter_write;
  logic [35:0] pair256_quarter_read;
  logic        pair256_valid;
  logic        pair256_first;
  logic        pair256_inverse;
  logic [7:0]  pair256_position;
  logic [17:0] pair256_re;
  logic [17:0] pair256_im;

  fft_stage_pair #(
    .SPAN (256)
  ) u_pair256 (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (input_valid),
    .in_first       (input_first),
    .in_inverse     (input_inverse),
    .in_position    (input_position),
    .in_re          (input_re),
    .in_im          (input_im),
    .half_enable    (pair256_half_enable),
    .half_write     (pair256_half_write),
    .half_read      (pair256_half_read),
    .quarter_enable (pair256_quarter_enable),
    .quarter_write  (pair256_quarter_write),
    .quarter_read   (pair256_quarter_read),
    .out_valid      (pair256_valid),
    .out_first      (pair256_first),
    .out_inverse    (pair256_inverse),
    .out_position   (pair256_position),
    .out_re         (pair256_re),
    .out_im         (pair256_im)
  );

  logic        pair64_half_enable;
  logic [35:0] pair64_half_write;
  logic [35:0] pair64_half_read;
  logic        pair64_quarter_enable;
  logic [35:0] pair64_quarter_write;
  logic [35:0] pair64_quarter_read;
  logic        pair64_valid;
  logic        pair64_first;
  logic        pair64_inverse;
  logic [7:0]  pair64_position;
  logic [17:0] pair64_re;
  logic [17:0] pair64_im;

  fft_stage_pair #(
    .SPAN (64)
  ) u_pair64 (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (pair256_valid),
    .in_first       (pair256_first),
    .in_inverse     (pair256_inverse),
    .in_position    (pair256_position),
    .in_re          (pair256_re),
    .in_im          (pair256_im),
    .half_enable    (pair64_half_enable),
    .half_write     (pair64_half_write),
    .half_read      (pair64_half_read),
    .quarter_enable (pair64_quarter_enable),
    .quarter_write  (pair64_quarter_write),
    .quarter_read   (pair64_quarter_read),
    .out_valid      (pair64_valid),
    .out_first      (pair64_first),
    .out_inverse    (pair64_inverse),
    .out_position   (pair64_position),
    .out_re         (pair64_re),
    .out_im         (pair64_im)
  );

  logic        pair16_half_enable;
  logic [35:0] pair16_half_write;
  logic [35:0] pair16_half_read;
  logic        pair16_quarter_enable;
  logic [35:0] pair16_quarter_write;
  logic [35:0] pair16_quarter_read;
  logic        pair16_valid;
  logic        pair16_first;
  logic        pair16_inverse;
  logic [7:0]  pair16_position;
  logic [17:0] pair16_re;
  logic [17:0] pair16_im;

  fft_stage_pair #(
    .SPAN (16)
  ) u_pair16 (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (pair64_valid),
    .in_first       (pair64_first),
    .in_inverse     (pair64_inverse),
    .in_position    (pair64_position),
    .in_re          (pair64_re),
    .in_im          (pair64_im),
    .half_enable    (pair16_half_enable),
    .half_write     (pair16_half_write),
    .half_read      (pair16_half_read),
    .quarter_enable (pair16_quarter_enable),
    .quarter_write  (pair16_quarter_write),
    .quarter_read   (pair16_quarter_read),
    .out_valid      (pair16_valid),
    .out_first      (pair16_first),
    .out_inverse    (pair16_inverse),
    .out_position   (pair16_position),
    .out_re         (pair16_re),
    .out_im         (pair16_im)
  );

  logic        pair4_half_enable;
  logic [35:0] pair4_half_write;
  logic [35:0] pair4_half_read;
  logic        pair4_quarter_enable;
  logic [35:0] pair4_quarter_write;
  logic [35:0] pair4_quarter_read;
  logic        pair4_inverse;

  fft_stage_pair #(
    .SPAN (4)
  ) u_pair4 (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (pair16_valid),
    .in_first       (pair16_first),
    .in_inverse     (pair16_inverse),
    .in_position    (pair16_position),
    .in_re          (pair16_re),
    .in_im          (pair16_im),
    .half_enable    (pair4_half_enable),
    .half_write     (pair4_half_write),
    .half_read      (pair4_half_read),
    .quarter_enable (pair4_quarter_enable),
    .quarter_write  (pair4_quarter_write),
    .quarter_read   (pair4_quarter_read),
    .out_valid      (fft_out_valid),
    .out_first      (fft_out_first),
    .out_inverse    (pair4_inverse),
    .out_position   (fft_out_index),
    .out_re         (fft_out_re),
    .out_im         (fft_out_im)
  );

  always_ff @(posedge clk) begin
    if (!rst && fft_out_first) begin
      assert (pair4_inverse == fft_out_tag.inverse)
        else $error("fft_engine: output tag does not match the frame kind");
    end
  end

  // DELAY 128 FILE
  // The line writes one word and reads one word each cycle it runs. A word comes back
  // 3 cycles after its read, so the read address runs 3 words ahead of the write address
  // and never meets it, and the word written 128 cycles earlier arrives as it is needed.
  logic [6:0]  delay128_pointer;
  logic        delay128_wr_valid;
  logic [6:0]  delay128_wr_addr;
  logic [63:0] delay128_wr_data;
  logic        delay128_rd_valid;
  logic [6:0]  delay128_rd_addr;
  logic [63:0] delay128_rd_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay128_pointer <= 7'd0;
    end else if (pair256_half_enable) begin
      delay128_pointer <= delay128_pointer + 7'd1;
    end
  end

  // Stage one borrows the file while no frame is in flight.
  assign delay128_wr_valid = lag_mode ? lag_wr_valid : pair256_half_enable;
  assign delay128_wr_addr  = lag_mode ? lag_wr_addr : delay128_pointer;
  assign delay128_wr_data  = lag_mode ? lag_wr_data : {28'd0, pair256_half_write};
  assign delay128_rd_valid = lag_mode ? lag_rd_valid : pair256_half_enable;
  assign delay128_rd_addr  = lag_mode ? lag_rd_addr : delay128_pointer + 7'd3;

  logic delay128_rd_data_valid;

  delay_file #(
    .DEPTH (128)
  ) u_delay128 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .wr_valid      (delay128_wr_valid),
    .wr_addr       (delay128_wr_addr),
    .wr_data       (delay128_wr_data),
    .rd_valid      (delay128_rd_valid),
    .rd_addr       (delay128_rd_addr),
    .rd_data       (delay128_rd_data),
    .rd_data_valid (delay128_rd_data_valid)
  );

  // The engine's own reads must not reach stage one as lag returns
  assign lag_rd_data_valid = delay128_rd_data_valid & lag_mode;
  assign lag_rd_data       = delay128_rd_data;
  assign pair256_half_read = delay128_rd_data[35:0];

  always_ff @(posedge clk) begin
    if (!rst && lag_mode) begin
      assert (!pair256_half_enable && !pair256_quarter_enable && !fft_in_valid)
        else $error("fft_engine: lag_mode while a frame is in flight");
    end
  end

  // DELAY 64 FILE
  logic [5:0]  delay64_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay64_pointer <= 6'd0;
    end else if (pair256_quarter_enable) begin
      delay64_pointer <= delay64_pointer + 6'd1;
    end
  end

  // The upper word bits and the read valid of this file are not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] delay64_rd_data;
  logic        delay64_rd_data_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  delay_file #(
    .DEPTH (64)
  ) u_delay64 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .wr_valid      (pair256_quarter_enable),
    .wr_addr       (delay64_pointer),
    .wr_data       ({28'd0, pair256_quarter_write}),
    .rd_valid      (pair256_quarter_enable),
    .rd_addr       (delay64_pointer + 6'd3),
    .rd_data       (delay64_rd_data),
    .rd_data_valid (delay64_rd_data_valid)
  );

  assign pair256_quarter_read = delay64_rd_data[35:0];

  // FLIP-FLOP DELAY LINES
  fft_delay_line #(
    .DEPTH (32)
  ) u_delay32 (
    .clk        (clk),
    .enable     (pair64_half_enable),
    .write_data (pair64_half_write),
    .read_data  (pair64_half_read)
  );

  fft_delay_line #(
    .DEPTH (16)
  ) u_delay16 (
    .clk        (clk),
    .enable     (pair64_quarter_enable),
    .write_data (pair64_quarter_write),
    .read_data  (pair64_quarter_read)
  );

  fft_delay_line #(
    .DEPTH (8)
  ) u_delay8 (
    .clk        (clk),
    .enable     (pair16_half_enable),
    .write_data (pair16_half_write),
    .read_data  (pair16_half_read)
  );

  fft_delay_line #(
    .DEPTH (4)
  ) u_delay4 (
    .clk        (clk),
    .enable     (pair16_quarter_enable),
    .write_data (pair16_quarter_write),
    .read_data  (pair16_quarter_read)
  );

  fft_delay_line #(
    .DEPTH (2)
  ) u_delay2 (
    .clk        (clk),
    .enable     (pair4_half_enable),
    .write_data (pair4_half_write),
    .read_data  (pair4_half_read)
  );

  fft_delay_line #(
    .DEPTH (1)
  ) u_delay1 (
    .clk        (clk),
    .enable     (pair4_quarter_enable),
    .write_data (pair4_quarter_write),
    .read_data  (pair4_quarter_read)
  );

endmodule
