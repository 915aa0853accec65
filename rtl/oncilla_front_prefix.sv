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
  output logic [SLOTS-1:0][WIDTH-1:0]  sum,
  output logic [SLOTS-1:0][PART+3:0]   inner
);

  localparam int INNER = PART + 4;

  // Each sum is the lane base plus a sum inside the lane. The inner sums
  // come from a Sklansky scan over the lane's nine places, so the base
  // meets them in one add.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0][8:0][INNER-1:0] scan;

    for (genvar member = 0; member <= 8; member++) begin : g_leaf
      if (lane == 0 || member > 0) begin : g_part
        assign scan[0][member] = INNER'(part[8*lane + member]);
      end else begin : g_none
        assign scan[0][member] = '0;
      end
    end

    for (genvar level = 0; level < 4; level++) begin : g_level
      for (genvar member = 0; member <= 8; member++) begin : g_member
        if (((member >> level) & 1) == 1) begin : g_join
          assign scan[level+1][member] = scan[level][member] + scan[level][((member >> level) << level) - 1];
        end else begin : g_keep
          assign scan[level+1][member] = scan[level][member];
        end
      end
    end

    for (genvar member = (lane == 0 ? 0 : 1); member <= 8; member++) begin : g_sum
      assign sum[8*lane + member] = lane_base[lane] + WIDTH'(scan[4][member]);
      assign inner[8*lane + member] = scan[4][member];
    end
  end

endmodule
