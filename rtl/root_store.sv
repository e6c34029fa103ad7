// Root spectrum SRAM wrapper with registered ports and a gated macro clock.
module root_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_valid,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data,
  output logic         rd_data_valid
);

  // INPUT REGISTERS
  logic         access_q;
  logic         write_q;
  logic         read_q;
  logic         read_done_q;
  logic [7:0]   addr_q;
  logic [127:0] wr_data_q;
  logic [127:0] macro_rd_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_q    <= 1'b0;
      write_q     <= 1'b0;
      read_q      <= 1'b0;
      read_done_q <= 1'b0;
    end else begin
      access_q    <= wr_valid || rd_valid;
      write_q     <= wr_valid;
      read_q      <= rd_valid && !wr_valid;
      read_done_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      addr_q <= wr_addr;
    end else if (rd_valid) begin
      addr_q <= rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      wr_data_q <= wr_data;
    end
  end

  // MACRO CLOCK
  logic macro_clk;

  clock_gate u_clk_gate (
    .clk       (clk),
    .enable    (access_q),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  // MACRO
  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (access_q),
    .we_in   (write_q),
    .addr_in (addr_q),
    .wd_in   (wr_data_q),
    .rd_out  (macro_rd_data)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_data_valid <= 1'b0;
    end else begin
      rd_data_valid <= read_done_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done_q) begin
      rd_data <= macro_rd_data;
    end
  end

  // The single port takes one access a cycle, and root writes only come between occasions
  always_ff @(posedge clk) begin
    if (wr_valid) begin
      assert (!rd_valid)
        else $error("root_store: write and read of the root store in one cycle");
    end
  end

endmodule
