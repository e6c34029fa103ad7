// One 2048x39 buffer bank with registered ports and a gated macro clock.
module buffer_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [10:0] wr_addr,
  input  logic [38:0] wr_data,
  input  logic        rd_valid,
  input  logic [10:0] rd_addr,
  output logic [38:0] rd_data,
  output logic        rd_data_valid
);

  // INPUT REGISTERS
  logic        access_q;
  logic        write_q;
  logic [10:0] addr_q;
  logic [38:0] wr_data_q;
  logic [38:0] macro_rd_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      access_q <= wr_valid | rd_valid;
      write_q  <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid | rd_valid) begin
      addr_q <= wr_valid ? wr_addr : rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      wr_data_q <= wr_data;
    end
  end

  // MACRO CLOCK
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (access_q),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  // MACRO
  fakeram7_2048x39 u_macro (
    .clk     (macro_clk),
    .ce_in   (access_q),
    .we_in   (write_q),
    .addr_in (addr_q),
    .wd_in   (wr_data_q),
    .rd_out  (macro_rd_data)
  );

  // OUTPUT REGISTER
  logic read_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q        <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      read_q        <= access_q & ~write_q;
      rd_data_valid <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rd_data <= macro_rd_data;
    end
  end

  // ONE ACCESS A CYCLE
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(wr_valid && rd_valid))
        else $error("buffer_bank: read of word %0d and write of word %0d in one cycle", rd_addr, wr_addr);
    end
  end

endmodule
