// ==============================================================
// oncilla_buffer_ram.sv  Elastic-buffer SRAM macro wrapper
// ==============================================================

module oncilla_buffer_ram (
  output [255:0] rd_out,
  input  [5:0]   addr_in,
  input          we_in,
  input  [255:0] wd_in,
  input          clk,
  input          ce_in
);

  fakeram7_64x256 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule
