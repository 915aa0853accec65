// ==============================================================
// oncilla_front_prefix.sv  Inclusive sums over the slots by lane
// ==============================================================

module oncilla_front_prefix
  import oncilla_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int PART  = 3
)
(
  input  logic [SLOTS-1:0][PART-1:0]   part,
  input  logic [LANES-1:0][WIDTH-1:0]  lane_base,
  output logic [SLOTS-1:0][WIDTH-1:0]  sum
);

  // Each sum is a short sum inside its lane on top of the lanes before it.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [WIDTH-1:0] running;
      running = lane_base[lane];
      for (int member = (lane == 0 ? 0 : 1); member <= 8; member++) begin
        running = running + WIDTH'(part[8*lane + member]);
        sum[8*lane + member] = running;
      end
    end
  end

endmodule
