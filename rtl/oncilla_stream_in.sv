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
  output logic [3:0]             beat_estimate
);

  // one buffered beat as it arrives
  localparam int ENTRY = 512 + 64 + 1 + 1 + 1 + 1 + 8;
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
  logic [4:0]        owed;
  logic [4:0]        owed_added;
  logic [4:0]        owed_next;
  logic [4:0]        owed_paid;
  logic              estimate_late_new;
  logic [3:0]        estimate_late;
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
  logic              ready_taken;
  logic              ready_idle;
  logic              ready_next;
  logic [LANES-1:0]  port_lane_full;
  logic              port_long;

  // ------------------------------------------------------------
  // Acceptance and record state
  // ------------------------------------------------------------

  assign accept = in_tvalid && in_tready;
  assign entry_first = !record_open;
  assign entry_fold = entry_first ? mode_fold : record_fold;
  assign entry_utf16 = entry_first ? mode_utf16 : record_utf16;
  assign port_entry = {cycle_stamp, entry_utf16, entry_fold, entry_first, in_tlast, in_tkeep, in_tdata};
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

  // in_tready rises only when no accepted beat owes a pass, and then every
  // stage moves on, so the buffer never takes a beat.
  always_ff @(posedge clk) begin
    if (!rst) begin
      skid_unused: assert (!skid_push);
    end
  end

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
      {beat_stamp, beat_utf16, beat_fold, beat_first, beat_last, input_keep, beat_data} <= load_entry;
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
    .one          (estimate_one),
    .estimate     (beat_estimate)
  );

  // ------------------------------------------------------------
  // Long beats at the port
  // ------------------------------------------------------------

  // in_tready falls at once behind a folded beat with three lead bytes in a
  // lane (a continuation byte at byte 0 counts for lane 0). Such a beat can
  // take up to 8 passes, and its estimate reaches the throttle a cycle late.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] leads;
      leads = {3'd0, lane == 0 && in_tdata[7:6] == 2'b10};
      for (int k = 0; k < LANE_BYTES; k++) begin
        logic [7:0] value;
        value = in_tdata[8*(LANE_BYTES*lane+k) +: 8];
        leads = leads + {3'd0, value >= 8'hC2 && value <= 8'hF4};
      end
      port_lane_full[lane] = leads >= 4'd3;
    end
  end

  assign port_long = entry_fold && port_lane_full != '0;

  // ------------------------------------------------------------
  // Throttle and room checks
  // ------------------------------------------------------------

  // Extra passes owed by accepted beats. A beat adds its own in the cycle
  // after it enters the input register, from a registered copy of its
  // estimate, and stage 3 pays them back as it issues them. An estimate
  // above the real count is paid off with the beat's last pass.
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
  end

  assign owed_added = owed + (estimate_late_new ? {1'b0, estimate_late} - 5'd1 : 5'd0);
  assign owed_paid = pass_final ? owed - {1'b0, paid_last} : owed - {4'd0, paid_other};
  assign owed_next = owed_paid + (estimate_late_new ? {1'b0, estimate_late} - 5'd1 : 5'd0);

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

  // The port's valid arrives late, so the room checks are made for both
  // outcomes and it picks one. The skid count is taken before this
  // cycle's push, which is why the buffer has two entries.
  assign ready_held = skid_count == 2'd0
                   && (pass_final ? owed == {1'b0, paid_last} : owed == {4'd0, paid_other})
                   && (!input_new || estimate_one)
                   && (!estimate_late_new || estimate_late == 4'd1)
                   && !gap_request;

  assign records_left = records - {5'd0, record_done};
  assign room_left = {2'b00, buffer_free} - {1'b0, reserve} + (beat_retired ? 10'd5 : 10'd0);

  assign ready_taken = (!in_tlast || (record_open ? records_left < 6'(RECORD_SLOTS) : records_left < 6'(RECORD_SLOTS - 1)))
                    && !room_left[9] && room_left >= 10'd12;

  assign ready_idle = (record_open || records_left < 6'(RECORD_SLOTS))
                   && !room_left[9] && room_left >= 10'd7;

  assign ready_next = ready_held && (accept ? ready_taken && !port_long : ready_idle);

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
