// ==============================================================
// fakeram7_64x256.sv  Simulation model of the buffer SRAM
// ==============================================================

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input        [5:0]   addr_in,
  input                we_in,
  input        [255:0] wd_in,
  input                clk,
  input                ce_in
);

  logic [255:0] memory [64];

  // A write replaces the word, and a read in the same access returns
  // the old word. Read data is unknown after a cycle without access.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
