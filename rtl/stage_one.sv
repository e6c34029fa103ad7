// Stage one of the detector, from the correlation sums of lags 1, 2 and 4 to the frequency estimate.
module stage_one #(
  parameter int NUM_CORRELATORS = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        occasion_start,
  input  logic        rx_valid,
  input  logic [11:0] rx_index,
  input  logic [31:0] rx_sample,
  input  logic        pair_valid,
  input  logic        pair_lag4,
  input  logic [31:0] pair_lead,
  input  logic [31:0] pair_trail,
  input  logic        lag4_done,
  output logic        lag_mode,
  output logic        fft_lag_wr_valid,
  output logic [6:0]  fft_lag_wr_addr,
  output logic [63:0] fft_lag_wr_data,
  output logic        fft_lag_rd_valid,
  output logic [6:0]  fft_lag_rd_addr,
  input  logic [63:0] fft_lag_rd_data,
  input  logic        fft_lag_rd_data_valid,
  output logic        profile_lag_wr_valid,
  output logic [6:0]  profile_lag_wr_addr,
  output logic [63:0] profile_lag_wr_data,
  output logic        profile_lag_rd_valid,
  output logic [6:0]  profile_lag_rd_addr,
  input  logic [63:0] profile_lag_rd_data,
  input  logic        profile_lag_rd_data_valid,
  output logic [23:0] estimate,
  output logic        estimate_valid
);

  // The lag assignment below is written for two correlators, the planned number, so any
  // other count stops elaboration.
  if (NUM_CORRELATORS != 2) begin : g_unsupported_count
    $error("stage_one supports NUM_CORRELATORS = 2 only, not %0d", NUM_CORRELATORS);
  end

  // LAG-2 DELAY LINE
  logic        lag2_valid;
  logic        lag2_last;
  logic [31:0] lag2_lead;
  logic [31:0] lag2_trail;
  logic        lag2_done;

  lag_delay u_lag_delay (
    .clk                       (clk),
    .rst                       (rst),
    .occasion_start            (occasion_start),
    .lag_finished              (lag2_done),
    .rx_valid                  (rx_valid),
    .rx_index                  (rx_index),
    .rx_sample                 (rx_sample),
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
    .pair_valid                (lag2_valid),
    .pair_last                 (lag2_last),
    .pair_lead                 (lag2_lead),
    .pair_trail                (lag2_trail)
  );

  // CORRELATOR INPUTS
  // Correlator 0 sums lag 1 during reception and restarts on the first lag-4 pair, keeping
  // the lag-1 sum. Correlator 1 sums lag 2 during reception.
  logic lag4_seen;

  always_ff @(posedge clk) begin
    if (rst || occasion_start) begin
      lag4_seen <= 1'b0;
    end else if (pair_valid && pair_lag4) begin
      lag4_seen <= 1'b1;
    end
  end

  logic [NUM_CORRELATORS-1:0] correlator_valid;
  logic [NUM_CORRELATORS-1:0] correlator_restart;
  logic [NUM_CORRELATORS-1:0] correlator_last;
  logic [31:0]                correlator_lead [NUM_CORRELATORS];
  logic [31:0]                correlator_trail [NUM_CORRELATORS];

  assign correlator_valid[0]   = pair_valid;
  assign correlator_restart[0] = pair_lag4 && !lag4_seen;
  assign correlator_last[0]    = lag4_done;
  assign correlator_lead[0]    = pair_lead;
  assign correlator_trail[0]   = pair_trail;

  assign correlator_valid[1]   = lag2_valid;
  assign correlator_restart[1] = 1'b0;
  assign correlator_last[1]    = lag2_last;
  assign correlator_lead[1]    = lag2_lead;
  assign correlator_trail[1]   = lag2_trail;

  // CORRELATORS
  logic [47:0]                sum_re [NUM_CORRELATORS];
  logic [47:0]                sum_im [NUM_CORRELATORS];
  logic [47:0]                first_re [NUM_CORRELATORS];
  logic [47:0]                first_im [NUM_CORRELATORS];
  logic [NUM_CORRELATORS-1:0] sum_done;
  logic [NUM_CORRELATORS-1:0] first_done;

  for (genvar k = 0; k < NUM_CORRELATORS; k++) begin : g_correlator
    diff_correlator #(
      .KEEP_FIRST (k == 0)
    ) u_correlator (
      .clk        (clk),
      .rst        (rst),
      .clear      (occasion_start),
      .in_valid   (correlator_valid[k]),
      .in_restart (correlator_restart[k]),
      .in_last    (correlator_last[k]),
      .in_lead    (correlator_lead[k]),
      .in_trail   (correlator_trail[k]),
      .sum_re     (sum_re[k]),
      .sum_im     (sum_im[k]),
      .sum_done   (sum_done[k]),
      .first_re   (first_re[k]),
      .first_im   (first_im[k]),
      .first_done (first_done[k])
    );
  end

  assign lag2_done = sum_done[1];

  // ANGLE ORDER
  // Lags 1 and 2 are usually turned into angles while the lag-4 pass still runs.
  logic        lag1_ready;
  logic        lag2_ready;
  logic        lag4_ready;
  logic [1:0]  angle_next;
  logic        angle_busy;
  logic        angle_start;
  logic [47:0] angle_sum_re;
  logic [47:0] angle_sum_im;

  always_ff @(posedge clk) begin
    if (rst || occasion_start) begin
      lag1_ready <= 1'b0;
      lag2_ready <= 1'b0;
      lag4_ready <= 1'b0;
      angle_next <= 2'd0;
    end else begin
      if (first_done[0]) begin
        lag1_ready <= 1'b1;
      end
      if (sum_done[1]) begin
        lag2_ready <= 1'b1;
      end
      if (sum_done[0]) begin
        lag4_ready <= 1'b1;
      end
      if (angle_start) begin
        angle_next <= angle_next + 2'd1;
      end
    end
  end

  always_comb begin
    case (angle_next)
      2'd0: begin
        angle_start  = lag1_ready && !angle_busy;
        angle_sum_re = first_re[0];
        angle_sum_im = first_im[0];
      end
      2'd1: begin
        angle_start  = lag2_ready && !angle_busy;
        angle_sum_re = sum_re[1];
        angle_sum_im = sum_im[1];
      end
      2'd2: begin
        angle_start  = lag4_ready && !angle_busy;
        angle_sum_re = sum_re[0];
        angle_sum_im = sum_im[0];
      end
      default: begin
        angle_start  = 1'b0;
        angle_sum_re = sum_re[0];
        angle_sum_im = sum_im[0];
      end
    endcase
  end

  // ANGLES AND ESTIMATE
  logic        angle_valid;
  logic [1:0]  angle_lag;
  logic [23:0] angle;

  angle_unit u_angle_unit (
    .clk         (clk),
    .rst         (rst),
    .clear       (occasion_start),
    .start       (angle_start),
    .start_lag   (angle_next),
    .sum_re      (angle_sum_re),
    .sum_im      (angle_sum_im),
    .busy        (angle_busy),
    .angle_valid (angle_valid),
    .angle_lag   (angle_lag),
    .angle       (angle)
  );

  freq_estimator u_freq_estimator (
    .clk            (clk),
    .rst            (rst),
    .clear          (occasion_start),
    .angle_valid    (angle_valid),
    .angle_lag      (angle_lag),
    .angle          (angle),
    .estimate       (estimate),
    .estimate_valid (estimate_valid)
  );

endmodule
