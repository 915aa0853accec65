// ==============================================================
// oncilla_front_slots.sv  Slot forms and swings of one beat
// ==============================================================

module oncilla_front_slots
  import oncilla_pkg::*;
(
  input  logic [511:0]          data,
  input  logic [7:0]            tail_last,
  input  logic                  fold,
  input  logic                  utf16,
  input  logic [63:0][1:0]      start_kind,
  input  logic [63:0][1:0]      start_length,
  input  logic [1:0]            head_kind,
  input  logic [1:0]            head_out,
  input  logic [1:0]            head_in,
  output logic [SLOTS-1:0][2:0] form,
  output logic [SLOTS-1:0][1:0] swing,
  output logic [LANES-1:0][5:0] lane_bound,
  output logic [LANES-1:0][4:0] lane_swing
);

  // A form packs kind and length into three bits: {1, length} for a
  // character unit, 100 for a two-byte U+023A or U+023E, and {0, kind}
  // for the other kinds.

  logic [SLOTS-1:0][1:0] kind;
  logic [SLOTS-1:0][1:0] length;
  logic [SLOTS-1:0]      growth;
  logic [SLOTS-1:0][2:0] span;
  logic [SLOTS-1:0][2:0] own;
  logic [SLOTS-1:0][2:0] bound;

  // slots, the carried unit in slot 0
  always_comb begin
    kind[0] = head_kind;
    length[0] = head_out + head_in - 2'd1;
    growth[0] = head_kind == KIND_CHAR && head_out == 2'd1 && tail_last == 8'hC8
             && (data[7:0] == 8'hBA || data[7:0] == 8'hBE);
    span[0] = {1'b0, head_in} + 3'd1;
    for (int p = 0; p < BEAT_BYTES; p++) begin
      kind[p+1] = start_kind[p];
      length[p+1] = start_length[p];
      growth[p+1] = p < BEAT_BYTES - 1 && start_kind[p] == KIND_CHAR && start_length[p] == 2'd1
                 && data[8*p +: 8] == 8'hC8
                 && (data[(8*p+8) % 512 +: 8] == 8'hBA || data[(8*p+8) % 512 +: 8] == 8'hBE);
      span[p+1] = {1'b0, start_length[p]} + 3'd1;
    end
  end

  always_comb begin
    for (int u = 0; u < SLOTS; u++) begin
      if (kind[u] != KIND_CHAR) begin
        form[u] = {1'b0, kind[u]};
      end else if (growth[u]) begin
        form[u] = 3'b100;
      end else begin
        form[u] = {1'b1, length[u]};
      end
    end
  end

  // Own swing, |bound - span| plus the shrink allowance, bound - 1 for a
  // lookup unit in UTF-8. In UTF-8 the bound exceeds the span only for
  // ill-formed units, U+023A and U+023E with folding on, and the carried
  // unit. A two-byte U+023A or U+023E swings 1 by its bound and 2 by its
  // allowance, and its length field is 1, so setting bit 1 gives the 3.
  always_comb begin
    for (int u = 0; u < SLOTS; u++) begin
      own[u] = 3'd0;
      if (!utf16) begin
        case (kind[u])
          KIND_CHAR: begin
            own[u] = fold ? {1'b0, length[u] | {growth[u], 1'b0}} : 3'd0;
            if (u == 0) begin
              own[u] = own[u] + {1'b0, head_out} - 3'd1;
            end
          end
          KIND_BAD: own[u] = 3'd3 - span[u];
          default:  own[u] = 3'd0;
        endcase
      end else begin
        case (kind[u])
          KIND_ASCII: own[u] = 3'd1;
          KIND_CHAR: begin
            if (length[u] == 2'd3) begin
              own[u] = 3'd4 - span[u];
            end else if (span[u] > 3'd2) begin
              own[u] = span[u] - 3'd2;
            end else begin
              own[u] = 3'd2 - span[u];
            end
          end
          KIND_BAD: own[u] = span[u] == 3'd2 ? 3'd0 : 3'd1;
          default:  own[u] = 3'd0;
        endcase
      end
    end
  end

  // Every unit holds the swing of the unit prior it, so a slot that is
  // not a unit adds nothing to the sum. Only the carried unit can swing
  // more than 3, and then it has a byte in the beat: the excess goes to
  // slot 1, which the first pass always places with slot 0.
  always_comb begin
    for (int u = 0; u < SLOTS; u++) begin
      logic [2:0] prior;
      prior = 3'd0;
      for (int back = 1; back <= 4; back++) begin
        if (u >= back && kind[u] != KIND_NONE && kind[(u + SLOTS - back) % SLOTS] != KIND_NONE
            && span[(u + SLOTS - back) % SLOTS] == 3'(back)) begin
          prior = prior | own[(u + SLOTS - back) % SLOTS];
        end
      end
      swing[u] = prior > 3'd3 ? 2'd3 : prior[1:0];
    end
    if (own[0] > 3'd3) begin
      swing[1] = own[0][1:0] + 2'd1;
    end
  end

  // Lane totals let the next stage start its sums from each lane.
  oncilla_front_bound u_bound (
    .form  (form),
    .fold  (fold),
    .utf16 (utf16),
    .bound (bound)
  );

  // Each lane total is a balanced tree over slots 8i + 1 to 8i + 8, and
  // lane 0 takes slot 0 into its last pair.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0][5:0] bound_pair;
      logic [3:0][4:0] swing_pair;
      for (int pair = 0; pair < 4; pair++) begin
        bound_pair[pair] = 6'(bound[8*lane + 2*pair + 1]) + 6'(bound[8*lane + 2*pair + 2]);
        swing_pair[pair] = 5'(swing[8*lane + 2*pair + 1]) + 5'(swing[8*lane + 2*pair + 2]);
      end
      if (lane == 0) begin
        bound_pair[3] = bound_pair[3] + 6'(bound[0]);
        swing_pair[3] = swing_pair[3] + 5'(swing[0]);
      end
      lane_bound[lane] = (bound_pair[0] + bound_pair[1]) + (bound_pair[2] + bound_pair[3]);
      lane_swing[lane] = (swing_pair[0] + swing_pair[1]) + (swing_pair[2] + swing_pair[3]);
    end
  end

endmodule
