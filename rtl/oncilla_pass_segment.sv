// ==============================================================
// oncilla_pass_segment.sv  Segment end from the sums at its start
// ==============================================================

module oncilla_pass_segment
  import oncilla_pkg::*;
(
  input  logic [SLOTS-1:0][7:0] bound_sum,
  input  logic [SLOTS-1:0][7:0] swing_sum,
  input  logic [SLOTS-1:0][6:0] bound_inner,
  input  logic [SLOTS-1:0][5:0] swing_inner,
  input  logic [LANES-1:0][7:0] bound_lane,
  input  logic [LANES-1:0][7:0] swing_lane,
  input  logic [SLOTS-1:0]      held,
  input  logic [7:0]            base_bound,
  input  logic [7:0]            base_swing,
  output logic [7:0]            next_bound,
  output logic [7:0]            next_swing,
  output logic [6:0]            next_start,
  output logic [6:0]            last_slot,
  output logic [SLOTS-1:0]      fits
);

  // Both sums only rise from slot to slot, and a slot that is not a unit
  // repeats the sums of the unit before it, so the slots that fit form a
  // run from slot 0 and the first one that does not is a unit.

  logic [8:0]       bound_limit;
  logic [8:0]       swing_limit;
  logic [SLOTS-1:0] cut;
  logic [SLOTS-1:0] end_slot;

  // A sum is its lane's base plus a sum inside the lane. The limit less
  // the lane's base is made from registers alone, while the inner sums
  // are formed, so each test is one compare of an inner sum. The sums of
  // a beat stay under 256, so neither side wraps.
  logic [LANES-1:0][9:0] bound_room;
  logic [LANES-1:0][9:0] swing_room;

  assign bound_limit = {1'b0, base_bound} + 9'(PASS_BYTES + 1);
  assign swing_limit = {1'b0, base_swing} + 9'(WINDOW);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      bound_room[lane] = {1'b0, bound_limit} - {2'b00, bound_lane[lane]};
      swing_room[lane] = {1'b0, swing_limit} - {2'b00, swing_lane[lane]};
    end
    for (int u = 0; u < SLOTS; u++) begin
      int lane;
      lane = (u == 0) ? 0 : (u - 1) / 8;
      fits[u] = $signed({3'b000, bound_inner[u]}) < $signed(bound_room[lane])
             && $signed({4'b0000, swing_inner[u]}) < $signed(swing_room[lane])
             && !held[u];
    end
  end

  // first slot that does not fit and last slot that does
  always_comb begin
    for (int u = 0; u < SLOTS; u++) begin
      cut[u] = !fits[u] && (u == 0 || fits[(u + SLOTS - 1) % SLOTS]);
      end_slot[u] = fits[u] && (u == SLOTS - 1 || !fits[(u + 1) % SLOTS]);
    end
  end

  // One-hot selects. Slot 64 never starts a segment, so with everything
  // placed both sums come out zero for the next beat.
  always_comb begin
    next_bound = '0;
    next_swing = '0;
    next_start = '0;
    last_slot = '0;
    for (int u = 0; u < SLOTS; u++) begin
      if (u < SLOTS - 1) begin
        next_bound = next_bound | (end_slot[u] ? bound_sum[u] : 8'd0);
      end
      next_swing = next_swing | (cut[u] ? swing_sum[u] : 8'd0);
      next_start = next_start | (cut[u] ? 7'(u) : 7'd0);
      last_slot = last_slot | (end_slot[u] ? 7'(u) : 7'd0);
    end
  end

endmodule
