// Stage-two oscillator with a 24-bit phase accumulator and interpolated sine table.
module nco
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        s2_rd_valid,
  input  logic        s2_rd_zero,
  input  logic        s2_rd_first,
  input  frame_tag_t  s2_rd_tag,
  input  logic [31:0] s2_rd_data,
  input  logic [23:0] pass_step,

  output logic        rot_valid,
  output logic        rot_first,
  output frame_tag_t  rot_tag,
  output logic [31:0] rot_sample,
  output logic [16:0] rot_cos,
  output logic [16:0] rot_sin
);

  // SINE TABLE
  // BEGIN GENERATED SINE TABLE by model/gen_sin_table.py, do not edit
  localparam logic [14:0] SIN_TABLE [257] = '{
    15'd0, 15'd201, 15'd402, 15'd603, 15'd804, 15'd1005, 15'd1206, 15'd1407, 15'd1608, 15'd1809,
    15'd2009, 15'd2210, 15'd2410, 15'd2611, 15'd2811, 15'd3012, 15'd3212, 15'd3412, 15'd3612, 15'd3811,
    15'd4011, 15'd4210, 15'd4410, 15'd4609, 15'd4808, 15'd5007, 15'd5205, 15'd5404, 15'd5602, 15'd5800,
    15'd5998, 15'd6195, 15'd6393, 15'd6590, 15'd6786, 15'd6983, 15'd7179, 15'd7375, 15'd7571, 15'd7767,
    15'd7962, 15'd8157, 15'd8351, 15'd8545, 15'd8739, 15'd8933, 15'd9126, 15'd9319, 15'd9512, 15'd9704,
    15'd9896, 15'd10087, 15'd10278, 15'd10469, 15'd10659, 15'd10849, 15'd11039, 15'd11228, 15'd11417, 15'd11605,
    15'd11793, 15'd11980, 15'd12167, 15'd12353, 15'd12539, 15'd12725, 15'd12910, 15'd13094, 15'd13279, 15'd13462,
    15'd13645, 15'd13828, 15'd14010, 15'd14191, 15'd14372, 15'd14553, 15'd14732, 15'd14912, 15'd15090, 15'd15269,
    15'd15446, 15'd15623, 15'd15800, 15'd15976, 15'd16151, 15'd16325, 15'd16499, 15'd16673, 15'd16846, 15'd17018,
    15'd17189, 15'd17360, 15'd17530, 15'd17700, 15'd17869, 15'd18037, 15'd18204, 15'd18371, 15'd18537, 15'd18703,
    15'd18868, 15'd19032, 15'd19195, 15'd19357, 15'd19519, 15'd19680, 15'd19841, 15'd20000, 15'd20159, 15'd20317,
    15'd20475, 15'd20631, 15'd20787, 15'd20942, 15'd21096, 15'd21250, 15'd21403, 15'd21554, 15'd21705, 15'd21856,
    15'd22005, 15'd22154, 15'd22301, 15'd22448, 15'd22594, 15'd22739, 15'd22884, 15'd23027, 15'd23170, 15'd23311,
    15'd23452, 15'd23592, 15'd23731, 15'd23870, 15'd24007, 15'd24143, 15'd24279, 15'd24413, 15'd24547, 15'd24680,
    15'd24811, 15'd24942, 15'd25072, 15'd25201, 15'd25329, 15'd25456, 15'd25582, 15'd25708, 15'd25832, 15'd25955,
    15'd26077, 15'd26198, 15'd26319, 15'd26438, 15'd26556, 15'd26674, 15'd26790, 15'd26905, 15'd27019, 15'd27133,
    15'd27245, 15'd27356, 15'd27466, 15'd27575, 15'd27683, 15'd27790, 15'd27896, 15'd28001, 15'd28105, 15'd28208,
    15'd28310, 15'd28411, 15'd28510, 15'd28609, 15'd28706, 15'd28803, 15'd28898, 15'd28992, 15'd29085, 15'd29177,
    15'd29268, 15'd29358, 15'd29447, 15'd29534, 15'd29621, 15'd29706, 15'd29791, 15'd29874, 15'd29956, 15'd30037,
    15'd30117, 15'd30195, 15'd30273, 15'd30349, 15'd30424, 15'd30498, 15'd30571, 15'd30643, 15'd30714, 15'd30783,
    15'd30852, 15'd30919, 15'd30985, 15'd31050, 15'd31113, 15'd31176, 15'd31237, 15'd31297, 15'd31356, 15'd31414,
    15'd31470, 15'd31526, 15'd31580, 15'd31633, 15'd31685, 15'd31736, 15'd31785, 15'd31833, 15'd31880, 15'd31926,
    15'd31971, 15'd32014, 15'd32057, 15'd32098, 15'd32137, 15'd32176, 15'd32213, 15'd32250, 15'd32285, 15'd32318,
    15'd32351, 15'd32382, 15'd32412, 15'd32441, 15'd32469, 15'd32495, 15'd32521, 15'd32545, 15'd32567, 15'd32589,
    15'd32609, 15'd32628, 15'd32646, 15'd32663, 15'd32678, 15'd32692, 15'd32705, 15'd32717, 15'd32728, 15'd32737,
    15'd32745, 15'd32752, 15'd32757, 15'd32761, 15'd32765, 15'd32766, 15'd32767
  };

  localparam logic [7:0] SLOPE_TABLE [256] = '{
    8'd201, 8'd201, 8'd201, 8'd201, 8'd201, 8'd201, 8'd201, 8'd201, 8'd201, 8'd200, 8'd201, 8'd200, 8'd201, 8'd200, 8'd201, 8'd200,
    8'd200, 8'd200, 8'd199, 8'd200, 8'd199, 8'd200, 8'd199, 8'd199, 8'd199, 8'd198, 8'd199, 8'd198, 8'd198, 8'd198, 8'd197, 8'd198,
    8'd197, 8'd196, 8'd197, 8'd196, 8'd196, 8'd196, 8'd196, 8'd195, 8'd195, 8'd194, 8'd194, 8'd194, 8'd194, 8'd193, 8'd193, 8'd193,
    8'd192, 8'd192, 8'd191, 8'd191, 8'd191, 8'd190, 8'd190, 8'd190, 8'd189, 8'd189, 8'd188, 8'd188, 8'd187, 8'd187, 8'd186, 8'd186,
    8'd186, 8'd185, 8'd184, 8'd185, 8'd183, 8'd183, 8'd183, 8'd182, 8'd181, 8'd181, 8'd181, 8'd179, 8'd180, 8'd178, 8'd179, 8'd177,
    8'd177, 8'd177, 8'd176, 8'd175, 8'd174, 8'd174, 8'd174, 8'd173, 8'd172, 8'd171, 8'd171, 8'd170, 8'd170, 8'd169, 8'd168, 8'd167,
    8'd167, 8'd166, 8'd166, 8'd165, 8'd164, 8'd163, 8'd162, 8'd162, 8'd161, 8'd161, 8'd159, 8'd159, 8'd158, 8'd158, 8'd156, 8'd156,
    8'd155, 8'd154, 8'd154, 8'd153, 8'd151, 8'd151, 8'd151, 8'd149, 8'd149, 8'd147, 8'd147, 8'd146, 8'd145, 8'd145, 8'd143, 8'd143,
    8'd141, 8'd141, 8'd140, 8'd139, 8'd139, 8'd137, 8'd136, 8'd136, 8'd134, 8'd134, 8'd133, 8'd131, 8'd131, 8'd130, 8'd129, 8'd128,
    8'd127, 8'd126, 8'd126, 8'd124, 8'd123, 8'd122, 8'd121, 8'd121, 8'd119, 8'd118, 8'd118, 8'd116, 8'd115, 8'd114, 8'd114, 8'd112,
    8'd111, 8'd110, 8'd109, 8'd108, 8'd107, 8'd106, 8'd105, 8'd104, 8'd103, 8'd102, 8'd101, 8'd99, 8'd99, 8'd97, 8'd97, 8'd95,
    8'd94, 8'd93, 8'd92, 8'd91, 8'd90, 8'd89, 8'd87, 8'd87, 8'd85, 8'd85, 8'd83, 8'd82, 8'd81, 8'd80, 8'd78, 8'd78,
    8'd76, 8'd75, 8'd74, 8'd73, 8'd72, 8'd71, 8'd69, 8'd69, 8'd67, 8'd66, 8'd65, 8'd63, 8'd63, 8'd61, 8'd60, 8'd59,
    8'd58, 8'd56, 8'd56, 8'd54, 8'd53, 8'd52, 8'd51, 8'd49, 8'd48, 8'd47, 8'd46, 8'd45, 8'd43, 8'd43, 8'd41, 8'd39,
    8'd39, 8'd37, 8'd37, 8'd35, 8'd33, 8'd33, 8'd31, 8'd30, 8'd29, 8'd28, 8'd26, 8'd26, 8'd24, 8'd22, 8'd22, 8'd20,
    8'd19, 8'd18, 8'd17, 8'd15, 8'd14, 8'd13, 8'd12, 8'd11, 8'd9, 8'd8, 8'd7, 8'd5, 8'd4, 8'd4, 8'd1, 8'd1
  };
  // END GENERATED SINE TABLE

  localparam logic signed [16:0] UNIT = 17'sd32768;

  typedef struct packed {
    logic        zero;
    logic        first;
    frame_tag_t  tag;
    logic [31:0] sample;
  } beat_t;

  // INPUT REGISTERS
  logic        pass_start;
  logic        in_valid;
  logic        in_start;
  beat_t       in_beat;
  logic [23:0] step;

  assign pass_start = s2_rd_valid && s2_rd_first && !s2_rd_tag.inverse && (s2_rd_tag.symbol == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s2_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_rd_valid) begin
      in_start       <= pass_start;
      in_beat.zero   <= s2_rd_zero;
      in_beat.first  <= s2_rd_first;
      in_beat.tag    <= s2_rd_tag;
      in_beat.sample <= s2_rd_data;
    end
  end

  // The step is captured with the first sample of F_0, because the sequencer may change pass_step right after it
  always_ff @(posedge clk) begin
    if (pass_start) begin
      step <= pass_step;
    end
  end

  // PHASE ACCUMULATOR
  logic        in_forward;
  logic [23:0] next_phase;
  logic        phase_valid;
  beat_t       phase_beat;
  logic [23:0] phase;

  assign in_forward = in_valid && !in_beat.tag.inverse;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      phase_beat <= in_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (in_forward) begin
      if (in_start) begin
        phase      <= '0;
        next_phase <= step;
      end else begin
        phase      <= next_phase;
        next_phase <= next_phase + step;
      end
    end
  end

  // TABLE LOOKUP
  logic        phase_forward;
  logic [7:0]  phase_index;
  logic [8:0]  cosine_index;
  logic        lookup_valid;
  beat_t       lookup_beat;
  logic [1:0]  lookup_quadrant;
  logic [13:0] lookup_fraction;
  logic [14:0] lookup_sine;
  logic [7:0]  lookup_sine_slope;
  logic [14:0] lookup_cosine;
  logic [7:0]  lookup_cosine_slope;

  assign phase_forward = phase_valid && !phase_beat.tag.inverse;
  assign phase_index   = phase[21:14];
  assign cosine_index  = 9'd256 - {1'b0, phase_index};

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= phase_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_valid) begin
      lookup_beat <= phase_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_forward) begin
      lookup_quadrant     <= phase[23:22];
      lookup_fraction     <= phase[13:0];
      lookup_sine         <= SIN_TABLE[{1'b0, phase_index}];
      lookup_sine_slope   <= SLOPE_TABLE[phase_index];
      lookup_cosine       <= SIN_TABLE[cosine_index];
      lookup_cosine_slope <= SLOPE_TABLE[~phase_index];
    end
  end

  // INTERPOLATION MULTIPLY
  logic        lookup_forward;
  logic        interp_valid;
  beat_t       interp_beat;
  logic [1:0]  interp_quadrant;
  logic [14:0] interp_sine;
  logic [14:0] interp_cosine;
  logic [21:0] interp_sine_step;
  logic [21:0] interp_cosine_step;

  assign lookup_forward = lookup_valid && !lookup_beat.tag.inverse;

  always_ff @(posedge clk) begin
    if (rst) begin
      interp_valid <= 1'b0;
    end else begin
      interp_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      interp_beat <= lookup_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_forward) begin
      interp_quadrant    <= lookup_quadrant;
      interp_sine        <= lookup_sine;
      interp_cosine      <= lookup_cosine;
      interp_sine_step   <= lookup_sine_slope * lookup_fraction;
      interp_cosine_step <= lookup_cosine_slope * lookup_fraction;
    end
  end

  // QUARTER-WAVE VALUES
  function automatic logic [14:0] round_step(input logic [21:0] value);
    logic round_up;
    round_up   = value[13] && (value[14] || (value[12:0] != '0));
    round_step = {7'd0, value[21:14]} + {14'd0, round_up};
  endfunction

  logic        interp_forward;
  logic        quarter_valid;
  beat_t       quarter_beat;
  logic [1:0]  quarter_quadrant;
  logic [14:0] quarter_sine;
  logic [14:0] quarter_cosine;

  assign interp_forward = interp_valid && !interp_beat.tag.inverse;

  always_ff @(posedge clk) begin
    if (rst) begin
      quarter_valid <= 1'b0;
    end else begin
      quarter_valid <= interp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (interp_valid) begin
      quarter_beat <= interp_beat;
    end
  end

  // The cosine slope is negative, and rounding half to even is symmetric, so its step is subtracted
  always_ff @(posedge clk) begin
    if (interp_forward) begin
      quarter_quadrant <= interp_quadrant;
      quarter_sine     <= interp_sine + round_step(interp_sine_step);
      quarter_cosine   <= interp_cosine - round_step(interp_cosine_step);
    end
  end

  // QUADRANT FOLDING
  // Inverse inputs leave with the factor 2^15 and zero bins with 0, so every kind takes the derotator's full path
  logic signed [16:0] sine_wide;
  logic signed [16:0] cosine_wide;
  logic signed [16:0] fold_cos;
  logic signed [16:0] fold_sin;

  assign sine_wide   = {2'b00, quarter_sine};
  assign cosine_wide = {2'b00, quarter_cosine};

  always_comb begin
    case (quarter_quadrant)
      2'd0: begin
        fold_cos = cosine_wide;
        fold_sin = sine_wide;
      end
      2'd1: begin
        fold_cos = -sine_wide;
        fold_sin = cosine_wide;
      end
      2'd2: begin
        fold_cos = -cosine_wide;
        fold_sin = -sine_wide;
      end
      default: begin
        fold_cos = sine_wide;
        fold_sin = -cosine_wide;
      end
    endcase
    if (quarter_beat.zero) begin
      fold_cos = '0;
      fold_sin = '0;
    end else if (quarter_beat.tag.inverse) begin
      fold_cos = UNIT;
      fold_sin = '0;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      rot_valid <= 1'b0;
    end else begin
      rot_valid <= quarter_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (quarter_valid) begin
      rot_first  <= quarter_beat.first;
      rot_tag    <= quarter_beat.tag;
      rot_sample <= quarter_beat.sample;
      rot_cos    <= fold_cos;
      rot_sin    <= fold_sin;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && s2_rd_valid && !s2_rd_tag.inverse) begin
      assert (!s2_rd_zero)
        else $error("nco: zero flag on a forward sample");
    end
  end

endmodule
