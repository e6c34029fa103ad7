// Resolves the lag-1, lag-2 and lag-4 angles into one phase step per sample.
module freq_estimator (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        angle_valid,
  input  logic [1:0]  angle_lag,     // 0 lag 1, 1 lag 2, 2 lag 4
  input  logic [23:0] angle,
  output logic [23:0] estimate,
  output logic        estimate_valid
);

  localparam logic [1:0] LAG1 = 2'd0;
  localparam logic [1:0] LAG2 = 2'd1;
  localparam logic [1:0] LAG4 = 2'd2;

  // UNWRAPPED ANGLES
  logic signed [23:0] lag1_phase;
  logic signed [25:0] lag2_phase;
  logic signed [27:0] lag4_phase;
  logic signed [24:0] lag1_twice;
  logic signed [26:0] lag2_twice;
  logic signed [23:0] lag2_offset;
  logic signed [23:0] lag4_offset;

  assign lag1_twice  = {lag1_phase, 1'b0};
  assign lag2_twice  = {lag2_phase, 1'b0};
  assign lag2_offset = angle - lag1_twice[23:0];
  assign lag4_offset = angle - lag2_twice[23:0];

  always_ff @(posedge clk) begin
    if (angle_valid && angle_lag == LAG1) begin
      lag1_phase <= angle;
    end
  end

  always_ff @(posedge clk) begin
    if (angle_valid && angle_lag == LAG2) begin
      lag2_phase <= 26'(lag1_twice) + 26'(lag2_offset);
    end
  end

  always_ff @(posedge clk) begin
    if (angle_valid && angle_lag == LAG4) begin
      lag4_phase <= 28'(lag2_twice) + 28'(lag4_offset);
    end
  end

  // ESTIMATE
  logic               lag4_ready;
  logic signed [17:0] step_floor;
  logic               step_up;
  logic signed [17:0] step_rounded;

  assign step_floor   = lag4_phase[27:10];
  assign step_up      = lag4_phase[9] && ((lag4_phase[8:0] != 9'd0) || lag4_phase[10]);
  assign step_rounded = step_floor + {17'd0, step_up};

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      lag4_ready     <= 1'b0;
      estimate_valid <= 1'b0;
    end else begin
      lag4_ready     <= angle_valid && (angle_lag == LAG4);
      estimate_valid <= lag4_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (lag4_ready) begin
      estimate <= {{6{step_rounded[17]}}, step_rounded};
    end
  end

endmodule
