// Frame timing of a point in the FFT pipeline that lags another point by a fixed number of cycles.
module fft_frame_delay #(
  parameter int DELAY = 1
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       in_first,
  input  logic       in_inverse,
  output logic       out_valid,
  output logic       out_first,
  output logic       out_inverse,
  output logic [7:0] out_position
);

  logic launch;
  logic launch_inverse;

  // START TIMER
  // A frame lasts 256 cycles and DELAY is at most 256, so one start is pending at a time.
  generate
    if (DELAY == 1) begin : g_direct
      assign launch         = in_first;
      assign launch_inverse = in_inverse;
    end else begin : g_timer
      localparam int COUNT_W = $clog2(DELAY);

      logic               pending;
      logic               pending_inverse;
      logic [COUNT_W-1:0] remaining;

      always_ff @(posedge clk) begin
        if (rst) begin
          pending <= 1'b0;
        end else if (in_first) begin
          pending <= 1'b1;
        end else if (launch) begin
          pending <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          remaining       <= '0;
          pending_inverse <= 1'b0;
        end else if (in_first) begin
          remaining       <= COUNT_W'(DELAY - 2);
          pending_inverse <= in_inverse;
        end else if (pending) begin
          remaining <= remaining - 1'b1;
        end
      end

      assign launch         = pending && (remaining == '0);
      assign launch_inverse = pending_inverse;

      always_ff @(posedge clk) begin
        if (!rst && in_first) begin
          assert (!pending)
            else $error("fft_frame_delay: frame start while another start is pending");
        end
      end
    end
  endgenerate

  // POSITION COUNTER
  always_ff @(posedge clk) begin
    if (rst) begin
      out_first <= 1'b0;
    end else begin
      out_first <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid    <= 1'b0;
      out_inverse  <= 1'b0;
      out_position <= 8'd0;
    end else if (launch) begin
      out_valid    <= 1'b1;
      out_inverse  <= launch_inverse;
      out_position <= 8'd0;
    end else if (out_valid) begin
      out_valid    <= out_position != 8'd255;
      out_position <= out_position + 8'd1;
    end
  end

endmodule
