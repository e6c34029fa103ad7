// The block's scan_en for the SRAM models' clock pin checks, bound into the block.
module macro_scan_probe (
  input wire scan_en
);

  always @(scan_en) begin
    macro_scan::scan_en = (scan_en === 1'b1);
  end

endmodule

bind prach macro_scan_probe u_macro_scan_probe (.scan_en(scan_en));
