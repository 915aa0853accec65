// ==============================================================
// oncilla_sync.sv  Two-stage synchronizer
// ==============================================================

module oncilla_sync (
  input  clk,
  input  d,
  output q
);

  logic first;
  logic second;

  // The kit's scan flops have no asynchronous reset, so both stages
  // sample the pin on the clock and carry no reset of their own.
  always_ff @(posedge clk) begin
    first  <= d;
    second <= first;
  end

  assign q = second;

endmodule
