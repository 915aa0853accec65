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
  input  logic                         in_one,
  input  logic [2:0]                   in_open,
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
  logic [2:0]                wait_left;

  logic                      active;
  logic                      final_pass;
  logic [9:0]                hold_bytes;
  logic [3:0]                hold;
  logic [3:0]                cycles;
  logic [3:0]                wait_after;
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
  logic [SLOTS-1:0][6:0]     bound_inner;
  logic [SLOTS-1:0][5:0]     swing_inner;
  logic [SLOTS-1:0]          fits;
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
    .sum       (bound_sum),
    .inner     (bound_inner)
  );

  oncilla_front_prefix #(.PART(2)) u_swing_sum (
    .part      (in_swing),
    .lane_base (in_swing_base[LANES-1:0]),
    .sum       (swing_sum),
    .inner     (swing_inner)
  );

  oncilla_pass_segment u_segment (
    .bound_sum  (bound_sum),
    .swing_sum  (swing_sum),
    .bound_inner (bound_inner),
    .swing_inner (swing_inner),
    .bound_lane (in_bound_base[LANES-1:0]),
    .swing_lane (in_swing_base[LANES-1:0]),
    .held       (held),
    .base_bound (base_bound[0]),
    .base_swing (base_swing[0]),
    .next_bound (next_bound),
    .next_swing (next_swing),
    .next_start (next_start),
    .last_slot  (last_slot),
    .fits       (fits)
  );

  // The segment tests the inner sums against the room left in each lane.
  // That equals the test on the whole sums as long as no sum wraps.
  always_ff @(posedge clk) begin
    if (!rst && active) begin
      for (int u = 0; u < SLOTS; u++) begin
        segment_test_exact: assert (fits[u] == ({1'b0, bound_sum[u]} < {1'b0, base_bound[0]} + 9'(PASS_BYTES + 1)
                                                && {1'b0, swing_sum[u]} < {1'b0, base_swing[0]} + 9'(WINDOW)
                                                && !held[u]));
        sums_do_not_wrap: assert ({1'b0, in_bound_base[u == 0 ? 0 : (u - 1) / 8]} + 9'(bound_inner[u]) < 9'd256
                                  && {1'b0, in_swing_base[u == 0 ? 0 : (u - 1) / 8]} + 9'(swing_inner[u]) < 9'd256);
      end
    end
  end

  // The last pass places every unit left, tested on the sums of the beat.
  assign final_pass = {1'b0, in_bound_base[LANES]} < {1'b0, base_bound[1]} + 9'(PASS_BYTES + 1)
                   && {1'b0, in_swing_base[LANES]} < {1'b0, base_swing[1]} + 9'(WINDOW)
                   && in_rank_top <= rank_copy;

  assign rank_next = final_pass ? 3'd1 : rank == 3'd7 ? rank : rank + 3'd1;

  // A beat leaves with its last pass, so the next beat's first pass
  // follows in the next cycle, unless stage 3 still waits for the beat
  // before (below). Every stage before takes its own step from pass_final,
  // not from the stage after it, to keep the take short; the wait reaches
  // it from a register.
  assign active = in_valid && wait_left == 3'd0;
  assign pass_final = final_pass && wait_left == 3'd0;

  // A beat that is not proven to take one pass holds stage 3 for a cycle
  // for every 64 bytes of its bound length, plus the bytes of a unit left
  // open into the next beat less those of the unit carried in (in_open,
  // section 4.5): when its last pass comes earlier, stage 3 issues no pass
  // for the cycles left. rank counts the beat's passes up to its last one.
  assign hold_bytes = {2'b00, in_bound_base[LANES]} + {{7{in_open[2]}}, in_open} + 10'd63;
  assign hold = in_one ? 4'd1 : hold_bytes[9:6];
  assign cycles = hold > in_estimate ? hold : in_estimate;
  assign wait_after = hold > {1'b0, rank} ? hold - {1'b0, rank} : 4'd0;

  // Extra cycles paid back to the input throttle: one for every extra
  // pass and every cycle of the wait, or the rest of the count less the
  // wait with the last pass. All are ready early, and the input side picks
  // by pass_final.
  assign owed_now = fresh ? cycles - 4'd1 : owed;
  assign paid_last = active ? owed_now - wait_after : 4'd0;
  assign paid_other = (active && !fresh) || wait_left != 3'd0;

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
      fresh <= final_pass;
      rank <= rank_next;
      rank_copy <= rank_next;
      base_bound <= {COPIES{next_bound}};
      base_swing <= {COPIES{next_swing}};
      start <= next_start;
      owed <= owed_now - {3'd0, !fresh};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_left <= 3'd0;
    end else if (wait_left != 3'd0) begin
      wait_left <= wait_left - 3'd1;
    end else if (active && final_pass) begin
      wait_left <= wait_after[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && active && !fresh) begin
      estimate_covers: assert (owed != 4'd0);
    end
    if (!rst && active) begin
      last_pass_places_all: assert (final_pass == (next_start == 7'd0));
    end
    if (!rst && active && final_pass) begin
      wait_covered: assert (wait_after <= owed_now && wait_after < 4'd4);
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
    pass_next.beat_last_pass = final_pass;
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
