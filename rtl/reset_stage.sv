// One register of the reset distribution tree.
module reset_stage (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  always_ff @(posedge clk) begin
    reset_out <= reset_in;
  end

endmodule
