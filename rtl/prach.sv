// NTN PRACH preamble detector, flat top level.
module prach
  import prach_pkg::*;
#(
  parameter int NUM_CORRELATORS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Slice depths on the paths between the ends of the strip
  localparam int CROSS_STAGES   = 2;
  localparam int CREDIT_LATENCY = CROSS_STAGES + 1 + CROSS_STAGES;

  // The chains are stitched after placement
  assign scan_out = 8'd0;

  // RESET TREE
  logic reset_pin;
  logic rst_input;
  logic rst_control;
  logic rst_west;
  logic rst_engine;
  logic rst_east;
  logic rst_report;

  reset_stage u_reset_pin (
    .clk       (clk),
    .reset_in  (!rst_n),
    .reset_out (reset_pin)
  );

  reset_stage u_reset_input (
    .clk       (clk),
    .reset_in  (reset_pin),
    .reset_out (rst_input)
  );

  reset_stage u_reset_control (
    .clk       (clk),
    .reset_in  (reset_pin),
    .reset_out (rst_control)
  );

  reset_stage u_reset_west (
    .clk       (clk),
    .reset_in  (reset_pin),
    .reset_out (rst_west)
  );

  reset_stage u_reset_engine (
    .clk       (clk),
    .reset_in  (reset_pin),
    .reset_out (rst_engine)
  );

  reset_stage u_reset_east (
    .clk       (clk),
    .reset_in  (reset_pin),
    .reset_out (rst_east)
  );

  reset_stage u_reset_report (
    .clk       (clk),
    .reset_in  (reset_pin),
    .reset_out (rst_report)
  );

  // REGION CLOCKS
  logic west_enable;
  logic engine_enable;
  logic east_enable;
  logic clk_west;
  logic clk_engine;
  logic clk_east;

  clock_gate u_gate_west (
    .clk       (clk),
    .enable    (west_enable || rst_west),
    .scan_en   (scan_en),
    .gated_clk (clk_west)
  );

  clock_gate u_gate_engine (
    .clk       (clk),
    .enable    (engine_enable || rst_engine),
    .scan_en   (scan_en),
    .gated_clk (clk_engine)
  );

  clock_gate u_gate_east (
    .clk       (clk),
    .enable    (east_enable || rst_east),
    .scan_en   (scan_en),
    .gated_clk (clk_east)
  );

  // INPUT STREAM
  config_t      cfg;
  logic         smp_valid;
  logic [11:0]  smp_index;
  logic [31:0]  smp_data;
  logic         root_wr_valid;
  logic [7:0]   root_wr_addr;
  logic [127:0] root_wr_data;
  logic         root_cfg_active;
  logic         echo_valid;
  logic [63:0]  echo_data;
  logic [1:0]   credit_take;
  logic         credit_return;
  logic [3:0]   credits_free;
  logic         input_open;
  logic         occasion_start;
  logic         occasion_abort;
  logic         samples_done;

  // The report region runs on the free clock, so the early wake-up is not used
  stream_in #(
    .CREDIT_LATENCY (CREDIT_LATENCY)
  ) u_stream_in (
    .clk             (clk),
    .rst             (rst_input),
    .rst_pin         (reset_pin),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .cfg             (cfg),
    .smp_valid       (smp_valid),
    .smp_index       (smp_index),
    .smp_data        (smp_data),
    .root_wr_valid   (root_wr_valid),
    .root_wr_addr    (root_wr_addr),
    .root_wr_data    (root_wr_data),
    .root_cfg_active (root_cfg_active),
    .echo_valid      (echo_valid),
    .echo_data       (echo_data),
    .credit_take     (credit_take),
    .credit_return   (credit_return),
    .credits_free    (credits_free),
    .input_open      (input_open),
    .input_wake      (),
    .occasion_start  (occasion_start),
    .occasion_abort  (occasion_abort),
    .samples_done    (samples_done)
  );

  // OCCASION BUFFER
  logic        rx_valid;
  logic [11:0] rx_index;
  logic [31:0] rx_sample;
  logic        pair_valid;
  logic        pair_lag4;
  logic [31:0] pair_lead;
  logic [31:0] pair_trail;
  logic        lag4_start;
  logic        lag4_done;
  logic        s2_req_valid;
  logic        s2_req_zero;
  logic        s2_req_first;
  frame_tag_t  s2_req_tag;
  logic [10:0] s2_req_addr;
  logic        s2_rd_valid;
  logic        s2_rd_zero;
  logic        s2_rd_first;
  frame_tag_t  s2_rd_tag;
  logic [31:0] s2_rd_data;
  logic        buffer_prod_valid;
  logic        buffer_prod_bank;
  logic [10:0] buffer_prod_addr;
  logic [31:0] buffer_prod_data;
  logic [15:0] ecc_corrected;
  logic [15:0] ecc_uncorrectable;

  occasion_buffer u_buffer (
    .clk               (clk_west),
    .rst               (rst_west),
    .scan_en           (scan_en),
    .offset            (cfg.offset),
    .occasion_start    (occasion_start),
    .smp_valid         (smp_valid),
    .smp_index         (smp_index),
    .smp_data          (smp_data),
    .rx_valid          (rx_valid),
    .rx_index          (rx_index),
    .rx_sample         (rx_sample),
    .pair_valid        (pair_valid),
    .pair_lag4         (pair_lag4),
    .pair_lead         (pair_lead),
    .pair_trail        (pair_trail),
    .lag4_start        (lag4_start),
    .lag4_done         (lag4_done),
    .s2_req_valid      (s2_req_valid),
    .s2_req_zero       (s2_req_zero),
    .s2_req_first      (s2_req_first),
    .s2_req_tag        (s2_req_tag),
    .s2_req_addr       (s2_req_addr),
    .s2_rd_valid       (s2_rd_valid),
    .s2_rd_zero        (s2_rd_zero),
    .s2_rd_first       (s2_rd_first),
    .s2_rd_tag         (s2_rd_tag),
    .s2_rd_data        (s2_rd_data),
    .prod_valid        (buffer_prod_valid),
    .prod_bank         (buffer_prod_bank),
    .prod_addr         (buffer_prod_addr),
    .prod_data         (buffer_prod_data),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  // STAGE ONE
  logic        lag_mode;
  logic        fft_lag_wr_valid;
  logic [6:0]  fft_lag_wr_addr;
  logic [63:0] fft_lag_wr_data;
  logic        fft_lag_rd_valid;
  logic [6:0]  fft_lag_rd_addr;
  logic [63:0] fft_lag_rd_data;
  logic        fft_lag_rd_data_valid;
  logic        profile_lag_wr_valid;
  logic [6:0]  profile_lag_wr_addr;
  logic [63:0] profile_lag_wr_data;
  logic        profile_lag_rd_valid;
  logic [6:0]  profile_lag_rd_addr;
  logic [63:0] profile_lag_rd_data;
  logic        profile_lag_rd_data_valid;
  logic [23:0] estimate;
  logic        estimate_valid;

  stage_one #(
    .NUM_CORRELATORS (NUM_CORRELATORS)
  ) u_stage_one (
    .clk                       (clk_west),
    .rst                       (rst_west),
    .occasion_start            (occasion_start),
    .rx_valid                  (rx_valid),
    .rx_index                  (rx_index),
    .rx_sample                 (rx_sample),
    .pair_valid                (pair_valid),
    .pair_lag4                 (pair_lag4),
    .pair_lead                 (pair_lead),
    .pair_trail                (pair_trail),
    .lag4_done                 (lag4_done),
    .lag_mode                  (lag_mode),
    .fft_lag_wr_valid          (fft_lag_wr_valid),
    .fft_lag_wr_addr           (fft_lag_wr_addr),
    .fft_lag_wr_data           (fft_lag_wr_data),
    .fft_lag_rd_valid          (fft_lag_rd_valid),
    .fft_lag_rd_addr           (fft_lag_rd_addr),
    .fft_lag_rd_data           (fft_lag_rd_data),
    .fft_lag_rd_data_valid     (fft_lag_rd_data_valid),
    .profile_lag_wr_valid      (profile_lag_wr_valid),
    .profile_lag_wr_addr       (profile_lag_wr_addr),
    .profile_lag_wr_data       (profile_lag_wr_data),
    .profile_lag_rd_valid      (profile_lag_rd_valid),
    .profile_lag_rd_addr       (profile_lag_rd_addr),
    .profile_lag_rd_data       (profile_lag_rd_data),
    .profile_lag_rd_data_valid (profile_lag_rd_data_valid),
    .estimate                  (estimate),
    .estimate_valid            (estimate_valid)
  );

  // READ SLICE TOWARDS THE ENGINE
  logic        engine_rd_valid;
  logic        engine_rd_zero;
  logic        engine_rd_first;
  frame_tag_t  engine_rd_tag;
  logic [31:0] engine_rd_data;

  always_ff @(posedge clk) begin
    if (rst_engine) begin
      engine_rd_valid <= 1'b0;
    end else begin
      engine_rd_valid <= s2_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_rd_valid) begin
      engine_rd_zero  <= s2_rd_zero;
      engine_rd_first <= s2_rd_first;
      engine_rd_tag   <= s2_rd_tag;
      engine_rd_data  <= s2_rd_data;
    end
  end

  // NCO AND DEROTATOR
  logic [23:0] pass_step;
  logic        rot_valid;
  logic        rot_first;
  frame_tag_t  rot_tag;
  logic [31:0] rot_sample;
  logic [16:0] rot_cos;
  logic [16:0] rot_sin;
  logic        fft_in_valid;
  logic        fft_in_first;
  frame_tag_t  fft_in_tag;
  logic [17:0] fft_in_re;
  logic [17:0] fft_in_im;

  nco u_nco (
    .clk         (clk_engine),
    .rst         (rst_engine),
    .s2_rd_valid (engine_rd_valid),
    .s2_rd_zero  (engine_rd_zero),
    .s2_rd_first (engine_rd_first),
    .s2_rd_tag   (engine_rd_tag),
    .s2_rd_data  (engine_rd_data),
    .pass_step   (pass_step),
    .rot_valid   (rot_valid),
    .rot_first   (rot_first),
    .rot_tag     (rot_tag),
    .rot_sample  (rot_sample),
    .rot_cos     (rot_cos),
    .rot_sin     (rot_sin)
  );

  derotator u_derotator (
    .clk          (clk_engine),
    .rst          (rst_engine),
    .rot_valid    (rot_valid),
    .rot_first    (rot_first),
    .rot_tag      (rot_tag),
    .rot_sample   (rot_sample),
    .rot_cos      (rot_cos),
    .rot_sin      (rot_sin),
    .fft_in_valid (fft_in_valid),
    .fft_in_first (fft_in_first),
    .fft_in_tag   (fft_in_tag),
    .fft_in_re    (fft_in_re),
    .fft_in_im    (fft_in_im)
  );

  // FFT ENGINE
  logic        fft_out_valid;
  logic        fft_out_first;
  frame_tag_t  fft_out_tag;
  logic [7:0]  fft_out_index;
  logic [17:0] fft_out_re;
  logic [17:0] fft_out_im;

  fft_engine u_fft (
    .clk               (clk_engine),
    .rst               (rst_engine),
    .scan_en           (scan_en),
    .fft_in_valid      (fft_in_valid),
    .fft_in_first      (fft_in_first),
    .fft_in_tag        (fft_in_tag),
    .fft_in_re         (fft_in_re),
    .fft_in_im         (fft_in_im),
    .fft_out_valid     (fft_out_valid),
    .fft_out_first     (fft_out_first),
    .fft_out_tag       (fft_out_tag),
    .fft_out_index     (fft_out_index),
    .fft_out_re        (fft_out_re),
    .fft_out_im        (fft_out_im),
    .lag_mode          (lag_mode),
    .lag_wr_valid      (fft_lag_wr_valid),
    .lag_wr_addr       (fft_lag_wr_addr),
    .lag_wr_data       (fft_lag_wr_data),
    .lag_rd_valid      (fft_lag_rd_valid),
    .lag_rd_addr       (fft_lag_rd_addr),
    .lag_rd_data       (fft_lag_rd_data),
    .lag_rd_data_valid (fft_lag_rd_data_valid)
  );

  // ROOT WRITE SLICE
  logic         store_wr_valid;
  logic [7:0]   store_wr_addr;
  logic [127:0] store_wr_data;

  always_ff @(posedge clk) begin
    if (rst_east) begin
      store_wr_valid <= 1'b0;
    end else begin
      store_wr_valid <= root_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (root_wr_valid) begin
      store_wr_addr <= root_wr_addr;
      store_wr_data <= root_wr_data;
    end
  end

  // ROOT MULTIPLY
  logic        prod_valid;
  logic        prod_bank;
  logic [10:0] prod_addr;
  logic [31:0] prod_data;
  logic        product_done;
  logic [3:0]  product_symbol;

  root_multiply u_root_multiply (
    .clk            (clk_east),
    .rst            (rst_east),
    .scan_en        (scan_en),
    .fft_out_valid  (fft_out_valid),
    .fft_out_first  (fft_out_first),
    .fft_out_tag    (fft_out_tag),
    .fft_out_index  (fft_out_index),
    .fft_out_re     (fft_out_re),
    .fft_out_im     (fft_out_im),
    .root_wr_valid  (store_wr_valid),
    .root_wr_addr   (store_wr_addr),
    .root_wr_data   (store_wr_data),
    .prod_valid     (prod_valid),
    .prod_bank      (prod_bank),
    .prod_addr      (prod_addr),
    .prod_data      (prod_data),
    .product_done   (product_done),
    .product_symbol (product_symbol)
  );

  // PRODUCT RETURN SLICE
  // The done pulse shares the slice with the writes, so it never reaches the sequencer before the
  // last product reaches the bank.
  logic       buffer_product_done;
  logic [3:0] buffer_product_symbol;

  always_ff @(posedge clk) begin
    if (rst_west) begin
      buffer_prod_valid   <= 1'b0;
      buffer_product_done <= 1'b0;
    end else begin
      buffer_prod_valid   <= prod_valid;
      buffer_product_done <= product_done;
    end
  end

  always_ff @(posedge clk) begin
    if (prod_valid) begin
      buffer_prod_bank <= prod_bank;
      buffer_prod_addr <= prod_addr;
      buffer_prod_data <= prod_data;
    end
  end

  always_ff @(posedge clk) begin
    if (product_done) begin
      buffer_product_symbol <= product_symbol;
    end
  end

  // PROFILE AND PEAK
  logic        final_valid;
  logic        final_first;
  logic        final_last;
  logic [7:0]  final_bin;
  logic [31:0] final_value;
  logic        result_valid;
  logic [7:0]  result_bin;
  logic [31:0] result_peak;
  logic [39:0] result_sum;
  logic        result_detect;

  // LAG-2 DELAY LINE SLICE
  // Stage one reaches the profile file across the engine. Requests and returns take one stage
  // each way, which the prefetch in the delay line absorbs, and writes and reads keep their order.
  logic        profile_lag_mode;
  logic        profile_wr_valid;
  logic [6:0]  profile_wr_addr;
  logic [63:0] profile_wr_data;
  logic        profile_rd_valid;
  logic [6:0]  profile_rd_addr;
  logic [63:0] profile_rd_data;
  logic        profile_rd_data_valid;

  always_ff @(posedge clk) begin
    if (rst_east) begin
      profile_lag_mode          <= 1'b0;
      profile_wr_valid          <= 1'b0;
      profile_rd_valid          <= 1'b0;
      profile_lag_rd_data_valid <= 1'b0;
    end else begin
      profile_lag_mode          <= lag_mode;
      profile_wr_valid          <= profile_lag_wr_valid;
      profile_rd_valid          <= profile_lag_rd_valid;
      profile_lag_rd_data_valid <= profile_rd_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (profile_lag_wr_valid) begin
      profile_wr_addr <= profile_lag_wr_addr;
      profile_wr_data <= profile_lag_wr_data;
    end
    if (profile_lag_rd_valid) begin
      profile_rd_addr <= profile_lag_rd_addr;
    end
    if (profile_rd_data_valid) begin
      profile_lag_rd_data <= profile_rd_data;
    end
  end

  profile_accumulator u_profile (
    .clk               (clk_east),
    .rst               (rst_east),
    .scan_en           (scan_en),
    .fft_out_valid     (fft_out_valid),
    .fft_out_first     (fft_out_first),
    .fft_out_tag       (fft_out_tag),
    .fft_out_index     (fft_out_index),
    .fft_out_re        (fft_out_re),
    .fft_out_im        (fft_out_im),
    .lag_mode          (profile_lag_mode),
    .lag_wr_valid      (profile_wr_valid),
    .lag_wr_addr       (profile_wr_addr),
    .lag_wr_data       (profile_wr_data),
    .lag_rd_valid      (profile_rd_valid),
    .lag_rd_addr       (profile_rd_addr),
    .lag_rd_data       (profile_rd_data),
    .lag_rd_data_valid (profile_rd_data_valid),
    .final_valid       (final_valid),
    .final_first       (final_first),
    .final_last        (final_last),
    .final_bin         (final_bin),
    .final_value       (final_value)
  );

  // Detection settings travel east with the occasion start and are taken at each stage with it
  logic [CROSS_STAGES-1:0] peak_start;
  config_t                 peak_cfg [CROSS_STAGES];

  always_ff @(posedge clk) begin
    if (rst_east) begin
      peak_start <= '0;
    end else begin
      peak_start <= {peak_start[CROSS_STAGES-2:0], occasion_start};
    end
  end

  always_ff @(posedge clk) begin
    if (occasion_start) begin
      peak_cfg[0] <= cfg;
    end
    for (int stage = 1; stage < CROSS_STAGES; stage++) begin
      if (peak_start[stage-1]) begin
        peak_cfg[stage] <= peak_cfg[stage-1];
      end
    end
  end

  peak_search u_peak (
    .clk            (clk_east),
    .rst            (rst_east),
    .cfg            (peak_cfg[CROSS_STAGES-1]),
    .occasion_start (peak_start[CROSS_STAGES-1]),
    .final_valid    (final_valid),
    .final_first    (final_first),
    .final_last     (final_last),
    .final_bin      (final_bin),
    .final_value    (final_value),
    .result_valid   (result_valid),
    .result_bin     (result_bin),
    .result_peak    (result_peak),
    .result_sum     (result_sum),
    .result_detect  (result_detect)
  );

  // SEQUENCER
  logic [3:0]  pass_hyp_count_m1;
  logic [23:0] pass_hyp_step;
  logic [6:0]  pass_root_enable;
  logic [6:0]  pass_root_loaded;
  logic        header_valid;
  logic [63:0] header_data;
  logic        desc_valid;
  logic [3:0]  desc_hyp;
  logic [2:0]  desc_root;
  logic        desc_loaded;
  logic        trailer_request;
  logic        trailer_queued;
  logic [3:0]  sequencer_credits;
  logic        sequencer_trailer_queued;

  always_ff @(posedge clk) begin
    if (occasion_start) begin
      pass_hyp_count_m1 <= cfg.hyp_count_m1;
      pass_hyp_step     <= cfg.hyp_step;
      pass_root_enable  <= cfg.root_enable;
      pass_root_loaded  <= cfg.root_loaded;
    end
  end

  sequencer #(
    .CREDIT_SETTLE (CREDIT_LATENCY + 3)
  ) u_sequencer (
    .clk             (clk),
    .rst             (rst_control),
    .hyp_count_m1    (pass_hyp_count_m1),
    .hyp_step        (pass_hyp_step),
    .root_enable     (pass_root_enable),
    .root_loaded     (pass_root_loaded),
    .occasion_start  (occasion_start),
    .occasion_abort  (occasion_abort),
    .samples_done    (samples_done),
    .root_cfg_active (root_cfg_active),
    .input_open      (input_open),
    .lag4_start      (lag4_start),
    .lag4_done       (lag4_done),
    .estimate_valid  (estimate_valid),
    .estimate        (estimate),
    .header_valid    (header_valid),
    .header_data     (header_data),
    .credits_free    (sequencer_credits),
    .desc_valid      (desc_valid),
    .desc_hyp        (desc_hyp),
    .desc_root       (desc_root),
    .desc_loaded     (desc_loaded),
    .s2_req_valid    (s2_req_valid),
    .s2_req_zero     (s2_req_zero),
    .s2_req_first    (s2_req_first),
    .s2_req_tag      (s2_req_tag),
    .s2_req_addr     (s2_req_addr),
    .pass_step       (pass_step),
    .product_done    (buffer_product_done),
    .product_symbol  (buffer_product_symbol),
    .trailer_request (trailer_request),
    .trailer_queued  (sequencer_trailer_queued),
    .west_enable     (west_enable),
    .engine_enable   (engine_enable),
    .east_enable     (east_enable)
  );

  // SLICES TOWARDS THE EAST END
  // Echoes, credit requests, the header, descriptors, the trailer request and the error
  // counts all cross the strip, each through the same number of stages. An echo and the
  // header are never pushed in one cycle, so they share one data bus.
  logic [1:0]  report_credit_take [CROSS_STAGES];
  logic        report_credit_return [CROSS_STAGES];
  logic        report_echo_valid [CROSS_STAGES];
  logic        report_header_valid [CROSS_STAGES];
  logic [63:0] report_beat [CROSS_STAGES];
  logic        report_desc_valid [CROSS_STAGES];
  logic [7:0]  report_desc [CROSS_STAGES];
  logic        report_trailer_request [CROSS_STAGES];
  logic [15:0] report_corrected [CROSS_STAGES];
  logic [15:0] report_uncorrectable [CROSS_STAGES];

  always_ff @(posedge clk) begin
    if (rst_report) begin
      for (int stage = 0; stage < CROSS_STAGES; stage++) begin
        report_credit_take[stage]     <= 2'd0;
        report_credit_return[stage]   <= 1'b0;
        report_echo_valid[stage]      <= 1'b0;
        report_header_valid[stage]    <= 1'b0;
        report_desc_valid[stage]      <= 1'b0;
        report_trailer_request[stage] <= 1'b0;
      end
    end else begin
      report_credit_take[0]     <= credit_take;
      report_credit_return[0]   <= credit_return;
      report_echo_valid[0]      <= echo_valid;
      report_header_valid[0]    <= header_valid;
      report_desc_valid[0]      <= desc_valid;
      report_trailer_request[0] <= trailer_request;
      for (int stage = 1; stage < CROSS_STAGES; stage++) begin
        report_credit_take[stage]     <= report_credit_take[stage-1];
        report_credit_return[stage]   <= report_credit_return[stage-1];
        report_echo_valid[stage]      <= report_echo_valid[stage-1];
        report_header_valid[stage]    <= report_header_valid[stage-1];
        report_desc_valid[stage]      <= report_desc_valid[stage-1];
        report_trailer_request[stage] <= report_trailer_request[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (echo_valid || header_valid) begin
      report_beat[0] <= echo_valid ? echo_data : header_data;
    end
    if (desc_valid) begin
      report_desc[0] <= {desc_loaded, desc_root, desc_hyp};
    end
    for (int stage = 1; stage < CROSS_STAGES; stage++) begin
      if (report_echo_valid[stage-1] || report_header_valid[stage-1]) begin
        report_beat[stage] <= report_beat[stage-1];
      end
      if (report_desc_valid[stage-1]) begin
        report_desc[stage] <= report_desc[stage-1];
      end
    end
  end

  // The counts change only while an occasion is in flight
  always_ff @(posedge clk) begin
    if (west_enable) begin
      report_corrected[0]     <= ecc_corrected;
      report_uncorrectable[0] <= ecc_uncorrectable;
      for (int stage = 1; stage < CROSS_STAGES; stage++) begin
        report_corrected[stage]     <= report_corrected[stage-1];
        report_uncorrectable[stage] <= report_uncorrectable[stage-1];
      end
    end
  end

  // REPORT
  logic [7:0] report_desc_last;
  logic [3:0] credits_free_east;

  assign report_desc_last = report_desc[CROSS_STAGES-1];

  // The report region runs on the free clock, so busy is not used
  report_out u_report (
    .clk               (clk),
    .rst               (rst_report),
    .credit_take       (report_credit_take[CROSS_STAGES-1]),
    .credit_return     (report_credit_return[CROSS_STAGES-1]),
    .credits_free      (credits_free_east),
    .echo_valid        (report_echo_valid[CROSS_STAGES-1]),
    .echo_data         (report_beat[CROSS_STAGES-1]),
    .header_valid      (report_header_valid[CROSS_STAGES-1]),
    .header_data       (report_beat[CROSS_STAGES-1]),
    .desc_valid        (report_desc_valid[CROSS_STAGES-1]),
    .desc_hyp          (report_desc_last[3:0]),
    .desc_root         (report_desc_last[6:4]),
    .desc_loaded       (report_desc_last[7]),
    .result_valid      (result_valid),
    .result_bin        (result_bin),
    .result_peak       (result_peak),
    .result_sum        (result_sum),
    .result_detect     (result_detect),
    .trailer_request   (report_trailer_request[CROSS_STAGES-1]),
    .ecc_corrected     (report_corrected[CROSS_STAGES-1]),
    .ecc_uncorrectable (report_uncorrectable[CROSS_STAGES-1]),
    .trailer_queued    (trailer_queued),
    .busy              (),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tready     (m_axis_tready)
  );

  // SLICES TOWARDS THE WEST END
  logic [3:0] credits_back [CROSS_STAGES];
  logic       trailer_back [CROSS_STAGES];

  always_ff @(posedge clk) begin
    if (rst_control) begin
      for (int stage = 0; stage < CROSS_STAGES; stage++) begin
        credits_back[stage] <= 4'd0;
        trailer_back[stage] <= 1'b0;
      end
    end else begin
      credits_back[0] <= credits_free_east;
      trailer_back[0] <= trailer_queued;
      for (int stage = 1; stage < CROSS_STAGES; stage++) begin
        credits_back[stage] <= credits_back[stage-1];
        trailer_back[stage] <= trailer_back[stage-1];
      end
    end
  end

  assign credits_free             = credits_back[CROSS_STAGES-1];
  assign sequencer_credits        = credits_back[CROSS_STAGES-1];
  assign sequencer_trailer_queued = trailer_back[CROSS_STAGES-1];

endmodule
