// Register-file wrapper with registered inputs and output and gated macro clocks.
module delay_file #(
  parameter int DEPTH = 128
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     wr_valid,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [63:0]              wr_data,
  input  logic                     rd_valid,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [63:0]              rd_data,
  output logic                     rd_data_valid
);

  localparam int ADDR_W = $clog2(DEPTH);

  // INPUT REGISTERS
  logic              wr_valid_q;
  logic [ADDR_W-1:0] wr_addr_q;
  logic [63:0]       wr_data_q;
  logic              rd_valid_q;
  logic [ADDR_W-1:0] rd_addr_q;
  logic              rd_done_q;
  logic [63:0]       macro_rd_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid_q <= 1'b0;
      rd_valid_q <= 1'b0;
      rd_done_q  <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
      rd_valid_q <= rd_valid;
      rd_done_q  <= rd_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      wr_addr_q <= wr_addr;
      wr_data_q <= wr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      rd_addr_q <= rd_addr;
    end
  end

  // MACRO CLOCKS
  logic wclk;
  logic rclk;

  clock_gate u_wclk_gate (
    .clk       (clk),
    .enable    (wr_valid_q),
    .scan_en   (scan_en),
    .gated_clk (wclk)
  );

  clock_gate u_rclk_gate (
    .clk       (clk),
    .enable    (rd_valid_q),
    .scan_en   (scan_en),
    .gated_clk (rclk)
  );

  // MACRO
  generate
    if (DEPTH == 128) begin : g_128
      fakeregfile_128x64 u_macro (
        .wclk      (wclk),
        .wen_in    (wr_valid_q),
        .waddr_in  (wr_addr_q),
        .wdata_in  (wr_data_q),
        .wmask_in  ({64{1'b1}}),
        .rclk      (rclk),
        .ren_in    (rd_valid_q),
        .raddr_in  (rd_addr_q),
        .rdata_out (macro_rd_data)
      );
    end else begin : g_64
      fakeregfile_64x64 u_macro (
        .wclk      (wclk),
        .wen_in    (wr_valid_q),
        .waddr_in  (wr_addr_q),
        .wdata_in  (wr_data_q),
        .wmask_in  ({64{1'b1}}),
        .rclk      (rclk),
        .ren_in    (rd_valid_q),
        .raddr_in  (rd_addr_q),
        .rdata_out (macro_rd_data)
      );
    end
  endgenerate

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_data_valid <= 1'b0;
    end else begin
      rd_data_valid <= rd_done_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_done_q) begin
      rd_data <= macro_rd_data;
    end
  end

  // A read and a write of one word in one cycle are not allowed by the macro
  always_ff @(posedge clk) begin
    if (wr_valid_q && rd_valid_q) begin
      assert (wr_addr_q != rd_addr_q)
        else $error("delay_file: read and write of word %0d in one cycle", rd_addr_q);
    end
  end

endmodule
