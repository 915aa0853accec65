// ==============================================================
// oncilla_decoder.sv  Code points, unit slots and pass issue
// ==============================================================

module oncilla_decoder
  import oncilla_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         in_valid,
  input  logic [511:0]                 in_data,
  input  logic [23:0]                  in_tail,
  input  logic [7:0]                   in_stamp,
  input  record_t                      in_record,
  input  logic [1:0]                   in_head_out,
  input  logic [SLOTS-1:0][2:0]        in_form,
  input  logic [SLOTS-1:0][1:0]        in_swing,
  input  logic [LANES:0][7:0]          in_bound_base,
  input  logic [LANES:0][7:0]          in_swing_base,
  input  logic [2:0]                   in_rank_top,
  input  logic [3:0]                   in_estimate,
  output logic                         pass_final,
  output logic [3:0]                   paid_last,
  output logic                         paid_other,
  output logic                         pass_valid,
  output pass_t                        pass,
  output unit_t [SLOTS-1:0]            units
);

  // Copy 1 of the sums at the segment start serves the test for the last
  // pass, so that the take reaches the stages before without the fan-out
  // of the search.
  localparam int COPIES = 2;

  // pass state
  logic                      fresh;
  logic [2:0]                rank;
  logic [2:0]                rank_copy;
  logic [2:0]                rank_next;
  logic [COPIES-1:0][7:0]    base_bound;
  logic [COPIES-1:0][7:0]    base_swing;
  logic [6:0]                start;
  logic [3:0]                owed;

  logic                      active;
  logic [3:0]                owed_now;
  logic [7:0]                next_bound;
  logic [7:0]                next_swing;
  logic [6:0]                next_start;
  logic [6:0]                last_slot;
  pass_t                     pass_next;

  logic [SLOTS-1:0][1:0]     kind;
  logic [SLOTS-1:0][1:0]     length;
  logic [SLOTS-1:0][2:0]     bound;
  logic [SLOTS-1:0][7:0]     bound_sum;
  logic [SLOTS-1:0][7:0]     swing_sum;
  logic [SLOTS-1:0]          lookup;
  logic [SLOTS-1:0][2:0]     lane_rank;
  logic [LANES-1:0]          lane_over;
  logic [SLOTS-1:0]          held;
  logic [LANES-1:0]          pick_valid;
  logic [LANES-1:0][6:0]     pick_slot;

  unit_t [SLOTS-1:0]         units_next;
  logic [SLOTS-1:0][3:0][7:0] unit_bytes;

  // ------------------------------------------------------------
  // Code points and bounds
  // ------------------------------------------------------------

  // the bytes of each unit, the carried unit joined from the tail
  always_comb begin
    case (in_head_out)
      2'd1:    unit_bytes[0] = {in_data[23:0], in_tail[7:0]};
      2'd2:    unit_bytes[0] = {in_data[15:0], in_tail[7:0], in_tail[15:8]};
      default: unit_bytes[0] = {in_data[7:0], in_tail[7:0], in_tail[15:8], in_tail[23:16]};
    endcase
    for (int p = 0; p < BEAT_BYTES; p++) begin
      for (int k = 0; k < 4; k++) begin
        unit_bytes[p+1][k] = p + k < BEAT_BYTES ? in_data[8*((p+k) % BEAT_BYTES) +: 8] : 8'h00;
      end
    end
  end

  // kind and length from the form
  always_comb begin
    for (int u = 0; u < SLOTS; u++) begin
      if (in_form[u][2]) begin
        kind[u] = KIND_CHAR;
        length[u] = in_form[u][1:0] == 2'd0 ? 2'd1 : in_form[u][1:0];
      end else begin
        kind[u] = in_form[u][1:0];
        length[u] = 2'd0;
      end
    end
  end

  oncilla_front_bound u_bound (
    .form  (in_form),
    .fold  (in_record.fold),
    .utf16 (in_record.utf16),
    .bound (bound)
  );

  always_comb begin
    for (int u = 0; u < SLOTS; u++) begin
      lookup[u] = in_record.fold && kind[u] == KIND_CHAR;
      units_next[u].kind = kind[u];
      units_next[u].lookup = lookup[u];
      units_next[u].bound = bound[u];
      case (kind[u])
        KIND_ASCII: begin
          units_next[u].code = {14'd0, unit_bytes[u][0][6:0]};
          if (in_record.fold && unit_bytes[u][0] >= 8'h41 && unit_bytes[u][0] <= 8'h5A) begin
            units_next[u].code[5] = 1'b1;
          end
        end
        KIND_CHAR: begin
          case (length[u])
            2'd1:    units_next[u].code = {10'd0, unit_bytes[u][0][4:0], unit_bytes[u][1][5:0]};
            2'd2:    units_next[u].code = {5'd0, unit_bytes[u][0][3:0], unit_bytes[u][1][5:0], unit_bytes[u][2][5:0]};
            default: units_next[u].code = {unit_bytes[u][0][2:0], unit_bytes[u][1][5:0], unit_bytes[u][2][5:0], unit_bytes[u][3][5:0]};
          endcase
        end
        KIND_BAD: units_next[u].code = 21'h00FFFD;
        default:  units_next[u].code = 21'd0;
      endcase
    end
  end

  // ------------------------------------------------------------
  // Lookup ranks
  // ------------------------------------------------------------

  // Lane i holds slots 8i + 1 to 8i + 8, and lane 0 also slot 0.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] count;
      count = 3'd0;
      for (int member = (lane == 0 ? 0 : 1); member <= 8; member++) begin
        count = count + {2'd0, lookup[8*lane + member]};
        lane_rank[8*lane + member] = count;
      end
      lane_over[lane] = count > rank;
    end
  end

  // A slot is held back when it or a slot before it ranks above the pass.
  always_comb begin
    logic earlier;
    earlier = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int member = (lane == 0 ? 0 : 1); member <= 8; member++) begin
        held[8*lane + member] = earlier || lane_rank[8*lane + member] > rank;
      end
      earlier = earlier || lane_over[lane];
    end
  end

  // the unit of each lane whose rank is the pass number
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pick_valid[lane] = 1'b0;
      pick_slot[lane] = 7'd0;
      for (int member = (lane == 0 ? 0 : 1); member <= 8; member++) begin
        if (lookup[8*lane + member] && lane_rank[8*lane + member] == rank) begin
          pick_valid[lane] = 1'b1;
          pick_slot[lane] = pick_slot[lane] | 7'(8*lane + member);
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Segment
  // ------------------------------------------------------------

  oncilla_front_prefix u_bound_sum (
    .part      (bound),
    .lane_base (in_bound_base[LANES-1:0]),
    .sum       (bound_sum)
  );

  oncilla_front_prefix #(.PART(2)) u_swing_sum (
    .part      (in_swing),
    .lane_base (in_swing_base[LANES-1:0]),
    .sum       (swing_sum)
  );

  oncilla_pass_segment u_segment (
    .bound_sum  (bound_sum),
    .swing_sum  (swing_sum),
    .held       (held),
    .base_bound (base_bound[0]),
    .base_swing (base_swing[0]),
    .next_bound (next_bound),
    .next_swing (next_swing),
    .next_start (next_start),
    .last_slot  (last_slot)
  );

  // The last pass places every unit left, tested on the sums of the beat.
  assign pass_final = {1'b0, in_bound_base[LANES]} < {1'b0, base_bound[1]} + 9'(PASS_BYTES + 1)
                   && {1'b0, in_swing_base[LANES]} < {1'b0, base_swing[1]} + 9'(WINDOW)
                   && in_rank_top <= rank_copy;

  assign rank_next = pass_final ? 3'd1 : rank == 3'd7 ? rank : rank + 3'd1;

  // A beat leaves with its last pass, so the next beat's first pass
  // follows in the next cycle. Every stage before takes its own step from
  // this signal, not from the stage after it, to keep the take short.
  assign active = in_valid;

  // Extra passes paid back to the input throttle: one for every extra
  // pass, or the whole rest of the estimate with the last pass. Both are
  // ready early, and the input side picks one by pass_final.
  assign owed_now = fresh ? in_estimate - 4'd1 : owed;
  assign paid_last = active ? owed_now : 4'd0;
  assign paid_other = active && !fresh;

  // ------------------------------------------------------------
  // Pass state
  // ------------------------------------------------------------

  // The start sums come back to zero with a beat's last pass, because no
  // slot is cut then, so the take never reaches them.
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 1'b1;
      rank <= 3'd1;
      rank_copy <= 3'd1;
      base_bound <= '0;
      base_swing <= '0;
      start <= 7'd0;
      owed <= 4'd0;
    end else if (active) begin
      fresh <= pass_final;
      rank <= rank_next;
      rank_copy <= rank_next;
      base_bound <= {COPIES{next_bound}};
      base_swing <= {COPIES{next_swing}};
      start <= next_start;
      owed <= owed_now - {3'd0, !fresh};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && active && !fresh) begin
      estimate_covers: assert (owed != 4'd0);
    end
    if (!rst && active) begin
      last_pass_places_all: assert (pass_final == (next_start == 7'd0));
    end
  end

  // ------------------------------------------------------------
  // Pass and units out
  // ------------------------------------------------------------

  always_comb begin
    pass_next.lookup = pick_valid != '0;
    pass_next.lookup_valid = pick_valid;
    pass_next.lookup_slot = pick_slot;
    pass_next.place = 1'b1;
    pass_next.segment_first = fresh ? {6'd0, in_form[0] == 3'b000} : start;
    pass_next.segment_last = last_slot;
    pass_next.beat_first_pass = fresh;
    pass_next.beat_last_pass = pass_final;
    pass_next.accept_stamp = in_stamp;
    pass_next.record = in_record;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= active;
    end
  end

  // pass_valid qualifies the pass, so it loads every cycle
  always_ff @(posedge clk) begin
    pass <= pass_next;
  end

  always_ff @(posedge clk) begin
    if (active && fresh) begin
      units <= units_next;
    end
  end

endmodule
