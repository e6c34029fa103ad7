// Flip-flop delay line for the short feedback paths of the FFT.
module fft_delay_line #(
  parameter int DEPTH = 1
) (
  input  logic        clk,
  input  logic        enable,
  input  logic [35:0] write_data,
  output logic [35:0] read_data
);

  logic [35:0] stages [DEPTH];

  always_ff @(posedge clk) begin
    if (enable) begin
      stages[0] <= write_data;
      for (int i = 1; i < DEPTH; i++) begin
        stages[i] <= stages[i-1];
      end
    end
  end

  assign read_data = stages[DEPTH-1];

endmodule
