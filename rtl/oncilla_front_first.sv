// ==============================================================
// oncilla_front_first.sv  Lowest set bit and its index
// ==============================================================

module oncilla_front_first #(
  parameter int WIDTH = 65,
  parameter int INDEX = $clog2(WIDTH)
)
(
  input  logic [WIDTH-1:0] request,
  output logic             found,
  output logic [INDEX-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] below;
  logic [WIDTH-1:0]           lower_any;
  logic [WIDTH-1:0]           grant;

  // Sklansky OR of the bits below each position
  assign below[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar u = 0; u < WIDTH; u++) begin : g_bit
      if (((u >> level) & 1) == 1) begin : g_join
        assign below[level+1][u] = below[level][u] | below[level][((u >> level) << level) - 1];
      end else begin : g_keep
        assign below[level+1][u] = below[level][u];
      end
    end
  end

  assign lower_any = {below[LEVELS][WIDTH-2:0], 1'b0};
  assign grant = request & ~lower_any;
  assign found = request != '0;

  // one-hot to binary
  always_comb begin
    for (int k = 0; k < INDEX; k++) begin
      logic [WIDTH-1:0] column;
      for (int u = 0; u < WIDTH; u++) begin
        column[u] = ((u >> k) & 1) == 1 ? grant[u] : 1'b0;
      end
      index[k] = column != '0;
    end
  end

endmodule
