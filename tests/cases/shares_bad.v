// Hand-written bad input for the share check: six of eight flip-flops take the free clock,
// one flip-flop and a clock buffer are SLVT, and five of the eight inverters are SLVT.
module shares_bad(clk, enable, d, q);
  input clk;
  input enable;
  input [7:0] d;
  output [7:0] q;
  wire free_clk;
  wire gated_clk;
  wire leaf_clk;
  wire [7:0] qn;
  wire [7:0] next;
  BUFx4_ASAP7_75t_SL clock_buffer (.A(clk), .Y(free_clk));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R gate_buffer (.A(gated_clk), .Y(leaf_clk));
  INVx1_ASAP7_75t_SL invert_0 (.A(d[0]), .Y(next[0]));
  INVx1_ASAP7_75t_SL invert_1 (.A(d[1]), .Y(next[1]));
  INVx1_ASAP7_75t_SL invert_2 (.A(d[2]), .Y(next[2]));
  INVx1_ASAP7_75t_SL invert_3 (.A(d[3]), .Y(next[3]));
  INVx1_ASAP7_75t_SL invert_4 (.A(d[4]), .Y(next[4]));
  INVx1_ASAP7_75t_R invert_5 (.A(d[5]), .Y(next[5]));
  INVx1_ASAP7_75t_R invert_6 (.A(d[6]), .Y(next[6]));
  INVx1_ASAP7_75t_R invert_7 (.A(d[7]), .Y(next[7]));
  SDFHx1_ASAP7_75t_SL flop_0 (.CLK(free_clk), .D(next[0]), .SE(1'b0), .SI(1'b0), .QN(qn[0]));
  SDFHx1_ASAP7_75t_R flop_1 (.CLK(free_clk), .D(next[1]), .SE(1'b0), .SI(1'b0), .QN(qn[1]));
  SDFHx1_ASAP7_75t_R flop_2 (.CLK(free_clk), .D(next[2]), .SE(1'b0), .SI(1'b0), .QN(qn[2]));
  SDFHx1_ASAP7_75t_R flop_3 (.CLK(free_clk), .D(next[3]), .SE(1'b0), .SI(1'b0), .QN(qn[3]));
  SDFHx1_ASAP7_75t_R flop_4 (.CLK(clk), .D(next[4]), .SE(1'b0), .SI(1'b0), .QN(qn[4]));
  SDFHx1_ASAP7_75t_R flop_5 (.CLK(clk), .D(next[5]), .SE(1'b0), .SI(1'b0), .QN(qn[5]));
  SDFHx1_ASAP7_75t_R flop_6 (.CLK(leaf_clk), .D(next[6]), .SE(1'b0), .SI(1'b0), .QN(qn[6]));
  SDFHx1_ASAP7_75t_R flop_7 (.CLK(gated_clk), .D(next[7]), .SE(1'b0), .SI(1'b0), .QN(qn[7]));
  assign q = qn;
endmodule
