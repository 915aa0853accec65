// ==============================================================
// oncilla_stream_in.sv  Input skid buffer, register and throttle
// ==============================================================

module oncilla_stream_in
  import oncilla_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_tvalid,
  output logic                   in_tready,
  input  logic [511:0]           in_tdata,
  input  logic [63:0]            in_tkeep,
  input  logic                   in_tlast,
  input  logic                   mode_fold,
  input  logic                   mode_utf16,
  input  logic [7:0]             buffer_free,
  input  logic                   record_done,
  input  logic                   beat_retired,
  input  logic                   gap_request,
  input  logic                   pass_final,
  input  logic [3:0]             paid_last,
  input  logic                   paid_other,
  output logic [7:0]             cycle_stamp,
  output logic                   busy,
  output logic                   count_in_beat,
  output logic                   count_in_record,
  output logic                   beat_valid,
  output logic [511:0]           beat_data,
  output logic [6:0]             beat_count,
  output logic                   beat_first,
  output logic                   beat_last,
  output logic                   beat_fold,
  output logic                   beat_utf16,
  output logic [7:0]             beat_stamp,
  output logic [23:0]            beat_tail,
  output logic [SLOTS-1:0][2:0]  beat_form,
  output logic [SLOTS-1:0][1:0]  beat_swing,
  output logic [LANES-1:0][5:0]  beat_lane_bound,
  output logic [LANES-1:0][4:0]  beat_lane_swing,
  output logic [1:0]             beat_head_out,
  output logic [3:0]             beat_estimate,
  output logic                   beat_one,
  output logic [2:0]             beat_open
);

  // one buffered beat as it arrives
  localparam int ENTRY = 512 + 64 + 1 + 1 + 1 + 1 + 1 + 8;
  localparam int EXTENT_BYTES = 128;
  localparam int LANE_BYTES = BEAT_BYTES / LANES;

  logic              accept;
  logic [ENTRY-1:0]  port_entry;
  logic [ENTRY-1:0]  skid_entry [2];
  logic [ENTRY-1:0]  load_entry;
  logic              skid_read;
  logic              skid_write;
  logic [1:0]        skid_count;
  logic              skid_push;
  logic              skid_pop;
  logic              input_free;
  logic [1:0]        ahead_valid;
  logic [1:0]        ahead_take;

  logic [63:0]       input_keep;
  logic              input_new;
  logic              record_open;
  logic              record_fold;
  logic              record_utf16;
  logic              entry_first;
  logic              entry_fold;
  logic              entry_utf16;

  logic [23:0]       tail;
  logic [23:0]       tail_next;
  logic [EXTENT_BYTES-1:0][7:0] byte_x;

  logic [63:0][1:0]  start_kind;
  logic [63:0][1:0]  start_length;
  logic [1:0]        head_kind;
  logic [1:0]        head_in;
  logic              head_open;
  logic              estimate_one;
  logic              beat_long;
  logic [4:0]        owed;
  logic [4:0]        owed_added;
  logic [4:0]        owed_next;
  logic [4:0]        owed_paid;
  logic              estimate_late_new;
  logic [3:0]        estimate_late;
  logic              one_late;
  logic [2:0]        open_late;
  logic [1:0]        open_in;
  logic [1:0]        open_out;
  logic [LANES-1:0][5:0] bound_late;
  logic [8:0]        bound_total;
  logic [9:0]        hold_bytes;
  logic [3:0]        hold_late;
  logic [3:0]        cycles_late;
  logic [5:0]        records;
  logic [5:0]        records_next;
  logic [5:0]        records_taken;
  logic              busy_next;
  logic [8:0]        reserve;
  logic [8:0]        reserve_next;
  logic [8:0]        reserve_taken;
  logic [8:0]        reserve_kept;
  logic              record_open_next;
  logic [5:0]        records_left;
  logic [9:0]        room_left;
  logic              ready_held;
  logic [3:0]        late_extra;
  logic [2:0]        new_extra;
  logic [5:0]        owed_ahead;
  logic              idle_final;
  logic              idle_other;
  logic              ahead_final;
  logic              ahead_other;
  logic              ready_taken;
  logic              ready_idle;
  logic              ready_next;
  logic [LANES-1:0]  port_lane_full;
  logic [2:0]        port_lane_high;
  logic              port_heavy;
  logic              port_fold;
  logic              port_long;
  logic              backlog_ok;

  // ------------------------------------------------------------
  // Acceptance and record state
  // ------------------------------------------------------------

  assign accept = in_tvalid && in_tready;
  assign entry_first = !record_open;
  assign entry_fold = entry_first ? mode_fold : record_fold;
  assign entry_utf16 = entry_first ? mode_utf16 : record_utf16;
  assign port_entry = {port_long, cycle_stamp, entry_utf16, entry_fold, entry_first, in_tlast, in_tkeep, in_tdata};
  assign record_open_next = accept ? !in_tlast : record_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_open <= 1'b0;
      record_fold <= 1'b0;
      record_utf16 <= 1'b0;
    end else if (accept) begin
      record_open <= record_open_next;
      if (entry_first) begin
        record_fold <= mode_fold;
        record_utf16 <= mode_utf16;
      end
    end
  end

  // cycle stamp
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_stamp <= 8'd0;
    end else begin
      cycle_stamp <= cycle_stamp + 8'd1;
    end
  end

  // ------------------------------------------------------------
  // Skid buffer
  // ------------------------------------------------------------

  // The input register is free when it is empty or its beat moves on.
  // Copies of the valid bits of stages 2 and 3 keep this take apart from
  // theirs, so the three takes are built side by side from pass_final.
  assign input_free = !beat_valid || !ahead_valid[0] || !ahead_valid[1] || pass_final;
  assign ahead_take[1] = !ahead_valid[1] || pass_final;
  assign ahead_take[0] = !ahead_valid[0] || ahead_take[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_valid <= 2'b00;
    end else begin
      if (ahead_take[0]) begin
        ahead_valid[0] <= beat_valid;
      end
      if (ahead_take[1]) begin
        ahead_valid[1] <= ahead_valid[0];
      end
    end
  end

  assign skid_pop = skid_count != 2'd0 && input_free;
  assign skid_push = accept && (skid_count != 2'd0 || !input_free);

  // Entries are written whenever in_tready is high, into the free entry
  // that the write pointer names, so neither the port's valid nor the
  // pipeline's take reaches their enables.
  always_ff @(posedge clk) begin
    if (in_tready) begin
      skid_entry[skid_write] <= port_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      if (skid_push) begin
        skid_write <= !skid_write;
      end
      if (skid_pop) begin
        skid_read <= !skid_read;
      end
    end
  end

  // ------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------

  assign load_entry = skid_count != 2'd0 ? skid_entry[skid_read] : port_entry;

  always_ff @(posedge clk) begin
    if (input_free) begin
      {beat_long, beat_stamp, beat_utf16, beat_fold, beat_first, beat_last, input_keep, beat_data} <= load_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      input_new <= 1'b0;
    end else begin
      if (input_free) begin
        beat_valid <= skid_count != 2'd0 || accept;
      end
      input_new <= input_free && (skid_count != 2'd0 || accept);
    end
  end

  // kept byte count
  always_comb begin
    beat_count = 7'd0;
    for (int p = 0; p < BEAT_BYTES; p++) begin
      if (input_keep[p] && (p == BEAT_BYTES - 1 || !input_keep[p+1])) begin
        beat_count = beat_count | 7'(p + 1);
      end
    end
  end

  // ------------------------------------------------------------
  // Record tail
  // ------------------------------------------------------------

  // The last three bytes of the record so far, byte -1 in the low bits.
  assign beat_tail = beat_first ? 24'd0 : tail;

  // The byte array is padded to 128 entries, so every index of the count
  // reads a defined byte.
  always_comb begin
    byte_x = '0;
    byte_x[0] = beat_tail[23:16];
    byte_x[1] = beat_tail[15:8];
    byte_x[2] = beat_tail[7:0];
    for (int p = 0; p < BEAT_BYTES; p++) begin
      byte_x[p+3] = beat_data[8*p +: 8];
    end
    tail_next = {byte_x[beat_count], byte_x[beat_count+7'd1], byte_x[beat_count+7'd2]};
  end

  always_ff @(posedge clk) begin
    if (beat_valid && input_free) begin
      tail <= tail_next;
    end
  end

  // ------------------------------------------------------------
  // Unit split and pass estimate
  // ------------------------------------------------------------

  oncilla_front_scan u_scan (
    .data         (beat_data),
    .keep         (input_keep),
    .tail         (beat_tail),
    .first        (beat_first),
    .last         (beat_last),
    .start_kind   (start_kind),
    .start_length (start_length),
    .head_kind    (head_kind),
    .head_out     (beat_head_out),
    .head_in      (head_in),
    .head_open    (head_open)
  );

  oncilla_front_slots u_slots (
    .data         (beat_data),
    .tail_last    (beat_tail[7:0]),
    .fold         (beat_fold),
    .utf16        (beat_utf16),
    .start_kind   (start_kind),
    .start_length (start_length),
    .head_kind    (head_kind),
    .head_out     (beat_head_out),
    .head_in      (head_in),
    .form         (beat_form),
    .swing        (beat_swing),
    .lane_bound   (beat_lane_bound),
    .lane_swing   (beat_lane_swing)
  );

  oncilla_front_estimate u_estimate (
    .data         (beat_data),
    .keep         (input_keep),
    .tail_last    (beat_tail[7:0]),
    .first        (beat_first),
    .fold         (beat_fold),
    .utf16        (beat_utf16),
    .start_kind   (start_kind),
    .head_kind    (head_kind),
    .head_open    (head_open),
    .lane_bound   (beat_lane_bound),
    .lane_swing   (beat_lane_swing),
    .half_swing   (beat_swing[33]),
    .one          (estimate_one),
    .estimate     (beat_estimate)
  );

  // ------------------------------------------------------------
  // Stage 3 hold of a beat
  // ------------------------------------------------------------

  // A beat that is not proven to take one pass holds stage 3 for at least
  // one cycle for each 64 bytes of its bound length, plus the bytes of a
  // unit that it leaves open into the next beat of the record, less those
  // of the unit carried into it, which the beat before counted
  // (specification, section 4.5). Stage 3 finds it from the lane bases
  // (oncilla_decoder); the throttle adds it up from registered copies a
  // cycle after the beat enters stage 1.

  // Bytes of the unit that the record's last three bytes leave open, 0 to
  // 3, byte -1 in the low bits: a lead byte last, a three- or four-byte
  // lead and a valid second byte, or a four-byte lead and two bytes after
  // it. The scan finds the unit carried into the next beat by the same
  // rule.
  function automatic logic [1:0] open_length(input logic [23:0] last3);
    logic [2:0][7:0] b;
    logic [2:0]      lead;
    logic [2:0]      need2;
    logic [2:0]      need3;
    logic [2:1]      second;
    b = {last3[7:0], last3[15:8], last3[23:16]};
    for (int e = 0; e < 3; e++) begin
      need2[e] = b[e][7:4] == 4'hE || (b[e] >= 8'hF0 && b[e] <= 8'hF4);
      need3[e] = b[e] >= 8'hF0 && b[e] <= 8'hF4;
      lead[e]  = (b[e] >= 8'hC2 && b[e] <= 8'hDF) || need2[e];
    end
    for (int e = 1; e < 3; e++) begin
      case (b[e-1])
        8'hE0:   second[e] = b[e][7:5] == 3'b101;
        8'hED:   second[e] = b[e][7:5] == 3'b100;
        8'hF0:   second[e] = b[e][7:6] == 2'b10 && b[e][5:4] != 2'b00;
        8'hF4:   second[e] = b[e][7:4] == 4'h8;
        default: second[e] = b[e][7:6] == 2'b10 && lead[e-1];
      endcase
    end
    if (lead[2]) begin
      return 2'd1;
    end else if (second[2] && need2[1]) begin
      return 2'd2;
    end else if (b[2][7:6] == 2'b10 && second[1] && need3[0]) begin
      return 2'd3;
    end else begin
      return 2'd0;
    end
  endfunction

  assign open_in = head_open ? beat_head_out : 2'd0;
  assign open_out = beat_last ? 2'd0 : open_length(tail_next);
  assign beat_open = {1'b0, open_out} - {1'b0, open_in};
  assign beat_one = estimate_one;

  // ------------------------------------------------------------
  // Long beats at the port
  // ------------------------------------------------------------

  // in_tready falls at once behind a folded beat with three kept lead bytes
  // in a lane (a kept continuation byte at byte 0 counts for lane 0). Such a
  // beat can take up to 8 passes, and its estimate reaches the throttle a
  // cycle late. It falls too behind the heavy beats flagged below.
  // The count is a tree of thermometer codes that stop at three, because
  // in_tdata arrives late in the cycle and adders were too deep.
  function automatic logic [2:0] count_join(input logic [2:0] a, input logic [2:0] b);
    return {a[2] || b[2] || (a[1] && b[0]) || (a[0] && b[1]),
            a[1] || b[1] || (a[0] && b[0]),
            a[0] || b[0]};
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [8:0]      lead;
      logic [4:0][2:0] pair;
      logic [2:0]      count;
      for (int k = 0; k < LANE_BYTES; k++) begin
        logic [7:0] value;
        value = in_tdata[8*(LANE_BYTES*lane+k) +: 8];
        lead[k] = in_tkeep[LANE_BYTES*lane+k] && value >= 8'hC2 && value <= 8'hF4;
      end
      lead[8] = lane == 0 && in_tkeep[0] && in_tdata[7:6] == 2'b10;

      for (int k = 0; k < 4; k++) begin
        pair[k] = count_join({2'b00, lead[2*k]}, {2'b00, lead[2*k+1]});
      end
      pair[4] = {2'b00, lead[8]};
      count = count_join(count_join(pair[0], pair[1]), count_join(pair[2], count_join(pair[3], pair[4])));
      port_lane_full[lane] = count[2];
    end
  end

  // A UTF-8 beat is flagged too when one of lanes 0 to 2 holds eight kept
  // bytes of 80 or above none of which starts a sequence with its next
  // byte. Its bound length can exceed 192 bytes only when at most two of its
  // bytes lie outside ill-formed units of one byte (bound 3; any other unit
  // bounds at most 1.5 bytes for each of its bytes, and a carried unit 4
  // more), and such two bytes touch two lanes at most. Well-formed text
  // never leaves such a lane. Below 193 bytes of bound length a beat writes
  // four output beats at most (specification, section 4.6).
  always_comb begin
    logic [3*LANE_BYTES:0][7:0] value;
    logic [3*LANE_BYTES-1:0]    starts;
    for (int p = 0; p <= 3 * LANE_BYTES; p++) begin
      value[p] = in_tdata[8*p +: 8];
    end
    for (int p = 0; p < 3 * LANE_BYTES; p++) begin
      case (value[p])
        8'hE0:   starts[p] = value[p+1][7:5] == 3'b101;
        8'hED:   starts[p] = value[p+1][7:5] == 3'b100;
        8'hF0:   starts[p] = value[p+1][7:6] == 2'b10 && value[p+1][5:4] != 2'b00;
        8'hF4:   starts[p] = value[p+1][7:4] == 4'h8;
        default: starts[p] = value[p] >= 8'hC2 && value[p] <= 8'hF3 && value[p+1][7:6] == 2'b10;
      endcase
    end
    for (int lane = 0; lane < 3; lane++) begin
      port_lane_high[lane] = in_tkeep[LANE_BYTES*lane+LANE_BYTES-1];
      for (int k = 0; k < LANE_BYTES; k++) begin
        port_lane_high[lane] = port_lane_high[lane] && value[LANE_BYTES*lane+k][7]
                            && !starts[LANE_BYTES*lane+k];
      end
      if (lane > 0) begin
        port_lane_high[lane] = port_lane_high[lane] && !starts[LANE_BYTES*lane-1];
      end
    end
    port_heavy = !entry_utf16 && port_lane_high[2:0] != 3'b000;
  end

  assign port_fold = entry_fold && port_lane_full != '0;
  assign port_long = port_fold || port_heavy;

  // ------------------------------------------------------------
  // Throttle and room checks
  // ------------------------------------------------------------

  // Extra stage 3 cycles owed by accepted beats. A beat adds its own in the
  // cycle after it enters the input register, from registered copies of
  // its estimate and its hold (the larger), and stage 3 pays them back as
  // it spends them, on passes and on the wait after the last pass. What the
  // count exceeded the real cycles by is paid off with the beat's last pass.
  // The beat reaches stage 3 two cycles after it enters the input
  // register at the earliest, so its own passes are on the count before
  // the first of them is paid. Until its estimate is added the throttle
  // below reads it from the copy: in that cycle the count is met only if
  // the estimate is 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      estimate_late_new <= 1'b0;
    end else begin
      estimate_late_new <= input_new;
    end
  end

  always_ff @(posedge clk) begin
    estimate_late <= beat_estimate;
    one_late <= estimate_one;
    open_late <= beat_open;
    bound_late <= beat_lane_bound;
  end

  // The stage 3 cycles of a beat are its estimate, or its hold when that
  // is larger.
  always_comb begin
    bound_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      bound_total = bound_total + 9'(bound_late[lane]);
    end
  end

  assign hold_bytes = {1'b0, bound_total} + {{7{open_late[2]}}, open_late} + 10'd63;
  assign hold_late = one_late ? 4'd1 : hold_bytes[9:6];
  assign cycles_late = hold_late > estimate_late ? hold_late : estimate_late;

  always_ff @(posedge clk) begin
    if (!rst && estimate_late_new) begin
      hold_within: assert (hold_late <= 4'd4);
    end
  end

  assign owed_added = owed + (estimate_late_new ? {1'b0, cycles_late} - 5'd1 : 5'd0);
  assign owed_paid = pass_final ? owed - {1'b0, paid_last} : owed - {4'd0, paid_other};
  assign owed_next = owed_paid + (estimate_late_new ? {1'b0, cycles_late} - 5'd1 : 5'd0);

  always_ff @(posedge clk) begin
    if (!rst) begin
      owed_covers: assert (owed_added >= (pass_final ? {1'b0, paid_last} : {4'd0, paid_other}));
    end
  end

  // The port's valid arrives late, so both counts are made for both
  // outcomes of the handshake and accept picks one.
  assign records_taken = entry_first ? records_left + 6'd1 : records_left;
  assign records_next = accept ? records_taken : records_left;
  assign reserve_taken = beat_retired ? reserve : reserve + 9'd5;
  assign reserve_kept = beat_retired ? reserve - 9'd5 : reserve;
  assign reserve_next = accept ? reserve_taken : reserve_kept;
  assign busy_next = accept ? (records_taken != 6'd0) : (records_left != 6'd0);

  // Stage 3 cycles still owed after this cycle, from the estimates and
  // holds. A beat that entered stage 1 this cycle counts at its most, 8
  // when the port flagged it and 5 otherwise, unless it is proven to take
  // one: its estimate is not ready in time. A cycle in which stage 3 would
  // wait for the beat in stage 1 counts too. A beat accepted in the next
  // cycle then waits at most 5 cycles behind them and the beat accepted in
  // this one, which holds stage 3 for 5 cycles at most or drops in_tready.
  assign late_extra = estimate_late_new ? cycles_late - 4'd1 : 4'd0;
  assign new_extra = !input_new ? 3'd0 : beat_long ? 3'd7 : estimate_one ? 3'd0 : 3'd4;
  assign owed_ahead = {1'b0, owed} + {2'b00, late_extra} + {3'b000, new_extra}
                    + {5'd0, beat_valid} + {5'd0, ahead_valid[0]};
  assign idle_final = beat_valid && !ahead_valid[0];
  assign idle_other = beat_valid && !ahead_valid[0] && !ahead_valid[1];

  // stage 3's last pass of a beat arrives late, so both outcomes are built
  assign ahead_final = owed_ahead + {5'd0, idle_final} <= {2'b00, paid_last} + 6'd3;
  assign ahead_other = owed_ahead + {5'd0, idle_other} <= {5'd0, paid_other} + 6'd3;

  // The port's valid arrives late, so the room checks are made for both
  // outcomes and it picks one. The skid count is taken before this
  // cycle's push, which is why the buffer has two entries.
  assign ready_held = skid_count == 2'd0
                   && (pass_final ? ahead_final : ahead_other)
                   && !gap_request;

  assign records_left = records - {5'd0, record_done};
  assign room_left = {2'b00, buffer_free} - {1'b0, reserve} + (beat_retired ? 10'd5 : 10'd0);

  assign ready_taken = (!in_tlast || (record_open ? records_left < 6'(RECORD_SLOTS) : records_left < 6'(RECORD_SLOTS - 1)))
                    && !room_left[9] && room_left >= 10'd12;

  assign ready_idle = (record_open || records_left < 6'(RECORD_SLOTS))
                   && !room_left[9] && room_left >= 10'd7;

  // A backlog in the elastic buffer drains before more input is taken: with
  // more than one beat buffered, in_tready is low in the next cycle.
  assign backlog_ok = buffer_free >= 8'(BUFFER_BEATS - 1);

  // The port's flags arrive last, so each closes the branch of an accepted
  // beat on its own.
  assign ready_next = ready_held && backlog_ok
                   && (accept ? ready_taken && !port_fold && !port_heavy : ready_idle);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_tready <= 1'b0;
      owed <= 5'd0;
      records <= 6'd0;
      reserve <= 9'd0;
      busy <= 1'b0;
      count_in_beat <= 1'b0;
      count_in_record <= 1'b0;
    end else begin
      in_tready <= ready_next;
      owed <= owed_next;
      records <= records_next;
      reserve <= reserve_next;
      busy <= busy_next;
      count_in_beat <= accept;
      count_in_record <= accept && in_tlast;
    end
  end

endmodule
