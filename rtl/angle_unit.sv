// Arctangent of one correlation sum at a time as a 24-bit phase.
module angle_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        start,
  input  logic [1:0]  start_lag,
  input  logic [47:0] sum_re,
  input  logic [47:0] sum_im,
  output logic        busy,
  output logic        angle_valid,
  output logic [1:0]  angle_lag,
  output logic [23:0] angle
);

  typedef enum logic [3:0] {
    IDLE,
    ORDER,
    DIVIDE,
    ROUND,
    RATIO,
    LOOKUP,
    MULTIPLY,
    INTERPOLATE,
    OCTANT,
    SIGN
  } state_t;

  localparam logic [4:0] LAST_STEP = 5'd16;   // 17 quotient bits, 2^16 down to 2^0

  // CONTROL
  state_t     state;
  logic [4:0] step;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ORDER;
          end
        end
        ORDER:       state <= DIVIDE;
        DIVIDE: begin
          if (step == LAST_STEP) begin
            state <= ROUND;
          end
        end
        ROUND:       state <= RATIO;
        RATIO:       state <= LOOKUP;
        LOOKUP:      state <= MULTIPLY;
        MULTIPLY:    state <= INTERPOLATE;
        INTERPOLATE: state <= OCTANT;
        OCTANT:      state <= SIGN;
        default:     state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      step <= '0;
    end else if (state == ORDER) begin
      step <= '0;
    end else if (state == DIVIDE) begin
      step <= step + 5'd1;
    end
  end

  assign busy = (state != IDLE);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      angle_valid <= 1'b0;
    end else begin
      angle_valid <= (state == SIGN);
    end
  end

  // MAGNITUDES
  logic [47:0] magnitude_re;
  logic [47:0] magnitude_im;
  logic        x_negative;
  logic        y_negative;
  logic [1:0]  lag;

  assign magnitude_re = sum_re[47] ? 48'd0 - sum_re : sum_re;
  assign magnitude_im = sum_im[47] ? 48'd0 - sum_im : sum_im;

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      x_negative <= sum_re[47];
      y_negative <= sum_im[47];
      lag        <= start_lag;
    end
  end

  // DIVIDER
  // Restoring division of min * 2^16 by max, one quotient bit a cycle. The remainder
  // register takes |X| and the divisor |Y|, and ORDER exchanges them where |X| is larger.
  logic [47:0] remainder;
  logic [47:0] divisor;
  logic [16:0] quotient;
  logic        swap;
  logic        zero;
  logic        round_up;
  logic        im_larger;
  logic [48:0] candidate;
  logic [49:0] difference;
  logic        fits;
  logic        exact_half;

  assign im_larger  = (divisor > remainder);
  assign candidate  = (state == DIVIDE && step == 5'd0) ? {1'b0, remainder} : {remainder, 1'b0};
  assign difference = {1'b0, candidate} - {2'b0, divisor};
  assign fits       = !difference[49];
  assign exact_half = (difference == 50'd0);

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      remainder <= magnitude_re;
      divisor   <= magnitude_im;
    end else if (state == ORDER && !im_larger) begin
      remainder <= divisor;
      divisor   <= remainder;
    end else if (state == DIVIDE) begin
      remainder <= fits ? difference[47:0] : candidate[47:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == ORDER) begin
      swap <= im_larger;
      zero <= (remainder == 48'd0) && (divisor == 48'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (state == ROUND) begin
      round_up <= fits && (!exact_half || quotient[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == DIVIDE) begin
      quotient <= {quotient[15:0], fits};
    end else if (state == RATIO) begin
      quotient <= quotient + {16'd0, round_up};
    end
  end

  // ATAN TABLE
  // Each entry holds ATAN[i] in bits 37:16 and the slope ATAN[i + 1] - ATAN[i] in bits 15:0.
  logic [6:0]  table_index;
  logic [37:0] table_entry;

  assign table_index = quotient[16:10];

  always_comb begin
    case (table_index)
      // BEGIN GENERATED ATAN TABLE by model/gen_atan_table.py, do not edit
      7'd0:  table_entry = {22'd0, 16'd41718};
      7'd1:  table_entry = {22'd41718, 16'd41698};
      7'd2:  table_entry = {22'd83416, 16'd41657};
      7'd3:  table_entry = {22'd125073, 16'd41596};
      7'd4:  table_entry = {22'd166669, 16'd41516};
      7'd5:  table_entry = {22'd208185, 16'd41415};
      7'd6:  table_entry = {22'd249600, 16'd41294};
      7'd7:  table_entry = {22'd290894, 16'd41156};
      7'd8:  table_entry = {22'd332050, 16'd40997};
      7'd9:  table_entry = {22'd373047, 16'd40822};
      7'd10: table_entry = {22'd413869, 16'd40627};
      7'd11: table_entry = {22'd454496, 16'd40416};
      7'd12: table_entry = {22'd494912, 16'd40188};
      7'd13: table_entry = {22'd535100, 16'd39943};
      7'd14: table_entry = {22'd575043, 16'd39684};
      7'd15: table_entry = {22'd614727, 16'd39409};
      7'd16: table_entry = {22'd654136, 16'd39121};
      7'd17: table_entry = {22'd693257, 16'd38819};
      7'd18: table_entry = {22'd732076, 16'd38503};
      7'd19: table_entry = {22'd770579, 16'd38177};
      7'd20: table_entry = {22'd808756, 16'd37839};
      7'd21: table_entry = {22'd846595, 16'd37490};
      7'd22: table_entry = {22'd884085, 16'd37132};
      7'd23: table_entry = {22'd921217, 16'd36764};
      7'd24: table_entry = {22'd957981, 16'd36389};
      7'd25: table_entry = {22'd994370, 16'd36005};
      7'd26: table_entry = {22'd1030375, 16'd35615};
      7'd27: table_entry = {22'd1065990, 16'd35219};
      7'd28: table_entry = {22'd1101209, 16'd34817};
      7'd29: table_entry = {22'd1136026, 16'd34410};
      7'd30: table_entry = {22'd1170436, 16'd34000};
      7'd31: table_entry = {22'd1204436, 16'd33585};
      7'd32: table_entry = {22'd1238021, 16'd33168};
      7'd33: table_entry = {22'd1271189, 16'd32749};
      7'd34: table_entry = {22'd1303938, 16'd32327};
      7'd35: table_entry = {22'd1336265, 16'd31905};
      7'd36: table_entry = {22'd1368170, 16'd31482};
      7'd37: table_entry = {22'd1399652, 16'd31059};
      7'd38: table_entry = {22'd1430711, 16'd30635};
      7'd39: table_entry = {22'd1461346, 16'd30213};
      7'd40: table_entry = {22'd1491559, 16'd29791};
      7'd41: table_entry = {22'd1521350, 16'd29372};
      7'd42: table_entry = {22'd1550722, 16'd28954};
      7'd43: table_entry = {22'd1579676, 16'd28538};
      7'd44: table_entry = {22'd1608214, 16'd28124};
      7'd45: table_entry = {22'd1636338, 16'd27714};
      7'd46: table_entry = {22'd1664052, 16'd27307};
      7'd47: table_entry = {22'd1691359, 16'd26903};
      7'd48: table_entry = {22'd1718262, 16'd26502};
      7'd49: table_entry = {22'd1744764, 16'd26105};
      7'd50: table_entry = {22'd1770869, 16'd25713};
      7'd51: table_entry = {22'd1796582, 16'd25324};
      7'd52: table_entry = {22'd1821906, 16'd24940};
      7'd53: table_entry = {22'd1846846, 16'd24559};
      7'd54: table_entry = {22'd1871405, 16'd24185};
      7'd55: table_entry = {22'd1895590, 16'd23813};
      7'd56: table_entry = {22'd1919403, 16'd23448};
      7'd57: table_entry = {22'd1942851, 16'd23087};
      7'd58: table_entry = {22'd1965938, 16'd22730};
      7'd59: table_entry = {22'd1988668, 16'd22379};
      7'd60: table_entry = {22'd2011047, 16'd22033};
      7'd61: table_entry = {22'd2033080, 16'd21692};
      7'd62: table_entry = {22'd2054772, 16'd21355};
      7'd63: table_entry = {22'd2076127, 16'd21025};
      7'd64: table_entry = {22'd2097152, 16'd0};
      // END GENERATED ATAN TABLE
      default: table_entry = '0;
    endcase
  end

  // INTERPOLATION
  logic [21:0] table_base;
  logic [15:0] table_delta;
  logic [25:0] slope;
  logic        slope_up;
  logic [23:0] phase;

  always_ff @(posedge clk) begin
    if (state == LOOKUP) begin
      table_base  <= table_entry[37:16];
      table_delta <= table_entry[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == MULTIPLY) begin
      slope <= table_delta * quotient[9:0];
    end
  end

  assign slope_up = slope[9] && ((slope[8:0] != 9'd0) || slope[10]);

  // FOLDING
  logic [23:0] swapped;
  logic [23:0] mirrored;

  assign swapped  = swap ? 24'h400000 - phase : phase;
  assign mirrored = x_negative ? 24'h800000 - swapped : swapped;

  always_ff @(posedge clk) begin
    if (state == INTERPOLATE) begin
      phase <= {2'b00, table_base} + {8'd0, slope[25:10]} + {23'd0, slope_up};
    end else if (state == OCTANT) begin
      phase <= mirrored;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SIGN) begin
      angle     <= zero ? 24'd0 : (y_negative ? 24'd0 - phase : phase);
      angle_lag <= lag;
    end
  end

endmodule
