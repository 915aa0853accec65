// ==============================================================
// oncilla_fold_ram.sv  Fold-table SRAM with registered inputs
// ==============================================================

module oncilla_fold_ram (
  input  logic         clk,
  input  logic         rst,
  input  logic         access,
  input  logic         write,
  input  logic [7:0]   set,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic       enable_q;
  logic       write_q;
  logic [7:0] set_q;

  // macro enables
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= access;
      write_q  <= access & write;
    end
  end

  // macro address
  always_ff @(posedge clk) begin
    if (access) begin
      set_q <= set;
    end
  end

  // write_data comes straight from the table arbiter's data register.
  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (set_q),
    .we_in   (write_q),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable_q)
  );

endmodule
