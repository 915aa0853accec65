// ==============================================================
// oncilla_validator.sv  Lane sums, lane ranks and record errors
// ==============================================================

module oncilla_validator
  import oncilla_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         in_valid,
  input  logic [511:0]                 in_data,
  input  logic [6:0]                   in_count,
  input  logic                         in_first,
  input  logic                         in_last,
  input  logic                         in_fold,
  input  logic                         in_utf16,
  input  logic [7:0]                   in_stamp,
  input  logic [23:0]                  in_tail,
  input  logic [SLOTS-1:0][2:0]        in_form,
  input  logic [SLOTS-1:0][1:0]        in_swing,
  input  logic [LANES-1:0][5:0]        in_lane_bound,
  input  logic [LANES-1:0][4:0]        in_lane_swing,
  input  logic [1:0]                   in_head_out,
  input  logic [3:0]                   in_estimate,
  input  logic                         in_one,
  input  logic [2:0]                   in_open,
  output logic                         out_valid,
  input  logic                         next_final,
  output logic [511:0]                 out_data,
  output logic [23:0]                  out_tail,
  output logic [7:0]                   out_stamp,
  output record_t                      out_record,
  output logic [1:0]                   out_head_out,
  output logic [SLOTS-1:0][2:0]        out_form,
  output logic [SLOTS-1:0][1:0]        out_swing,
  output logic [LANES:0][7:0]          out_bound_base,
  output logic [LANES:0][7:0]          out_swing_base,
  output logic [2:0]                   out_rank_top,
  output logic [3:0]                   out_estimate,
  output logic                         out_one,
  output logic [2:0]                   out_open
);

  localparam logic [32:0] COUNT_MAX  = '1;
  localparam logic [31:0] OFFSET_MAX = '1;
  localparam logic [2:0]  FORM_BAD   = 3'b011;

  // takes
  logic                  in_take;
  logic                  out_take;
  logic                  out_valid_copy;

  // stage register
  logic                  valid;
  logic [511:0]          data;
  logic [6:0]            count;
  logic                  first;
  logic                  last;
  logic                  fold;
  logic                  utf16;
  logic [7:0]            stamp;
  logic [23:0]           tail;
  logic [SLOTS-1:0][2:0] form;
  logic [SLOTS-1:0][1:0] swing;
  logic [LANES-1:0][5:0] lane_bound;
  logic [LANES-1:0][4:0] lane_swing;
  logic [1:0]            head_out;
  logic [3:0]            estimate;
  logic                  beat_one;
  logic [2:0]            beat_open;

  // lane bases and ranks
  logic [3:0][LANES-1:0][7:0] bound_scan;
  logic [3:0][LANES-1:0][7:0] swing_scan;
  logic [LANES:0][7:0]   bound_base;
  logic [LANES:0][7:0]   swing_base;
  logic [LANES-1:0][3:0] lane_lookups;
  logic [2:0]            rank_top;

  // record state
  logic [32:0]           record_bytes;
  logic                  record_error;
  logic [31:0]           record_offset;
  logic                  keep_record;
  logic [25:0]           record_high;
  logic [5:0][25:0]      high_ones;
  logic [5:0][25:0]      high_zeros;
  logic [25:0]           record_high_up;
  logic [25:0]           record_high_down;
  logic [6:0]            base_low;
  logic [25:0]           base_high;
  logic [25:0]           base_high_up;
  logic [25:0]           base_high_down;
  logic [7:0]            count_low;
  logic [32:0]           bytes_after;

  // first error
  logic                  head_bad;
  logic                  beat_bad;
  logic [63:0]           bad_start;
  logic                  bad_found;
  logic [5:0]            bad_position;
  logic [7:0]            low_up;
  logic [7:0]            low_down;
  logic [63:0]           wraps;
  logic                  carry;
  logic [32:0]           offset_plain;
  logic [32:0]           offset_carry;
  logic [31:0]           offset_plain_now;
  logic [31:0]           offset_carry_now;
  logic                  error_now;
  logic [31:0]           offset_now;

  // A stage with an empty place takes a beat whatever stage 3 does. The
  // input side reads its own copy of the output valid, so that its take
  // is not built on top of the output register's take.
  assign in_take = !valid || !out_valid_copy || next_final;
  assign out_take = !out_valid || next_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else if (in_take) begin
      valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      data <= in_data;
      count <= in_count;
      first <= in_first;
      last <= in_last;
      fold <= in_fold;
      utf16 <= in_utf16;
      stamp <= in_stamp;
      tail <= in_tail;
      form <= in_form;
      swing <= in_swing;
      lane_bound <= in_lane_bound;
      lane_swing <= in_lane_swing;
      head_out <= in_head_out;
      estimate <= in_estimate;
      beat_one <= in_one;
      beat_open <= in_open;
    end
  end

  // ------------------------------------------------------------
  // Lane bases
  // ------------------------------------------------------------

  // Sums of the lanes before each lane, and in entry 8 of the whole beat,
  // from a Sklansky scan of the lane totals.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_scan_leaf
    assign bound_scan[0][lane] = 8'(lane_bound[lane]);
    assign swing_scan[0][lane] = 8'(lane_swing[lane]);
  end

  for (genvar level = 0; level < 3; level++) begin : g_scan_level
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      if (((lane >> level) & 1) == 1) begin : g_join
        assign bound_scan[level+1][lane] = bound_scan[level][lane] + bound_scan[level][((lane >> level) << level) - 1];
        assign swing_scan[level+1][lane] = swing_scan[level][lane] + swing_scan[level][((lane >> level) << level) - 1];
      end else begin : g_keep
        assign bound_scan[level+1][lane] = bound_scan[level][lane];
        assign swing_scan[level+1][lane] = swing_scan[level][lane];
      end
    end
  end

  assign bound_base = {bound_scan[3], 8'd0};
  assign swing_base = {swing_scan[3], 8'd0};

  // ------------------------------------------------------------
  // Largest lookup rank
  // ------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_lookups[lane] = 4'd0;
      for (int member = (lane == 0 ? 0 : 1); member <= 8; member++) begin
        lane_lookups[lane] = lane_lookups[lane] + {3'd0, fold && form[8*lane + member][2]};
      end
    end
    rank_top = 3'd0;
    for (int level = 1; level <= 5; level++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_lookups[lane] >= 4'(level)) begin
          rank_top = 3'(level);
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Record byte count
  // ------------------------------------------------------------

  // Counts are split at bit 7. The upper part and its two neighbours come
  // from the registered count alone, and a carry or borrow out of the low
  // part picks one of them.

  // Bit i flips in the increment when every bit below it is one, and in the
  // decrement when every bit below it is zero.
  assign record_high = record_bytes[32:7];
  assign high_ones[0] = record_high;
  assign high_zeros[0] = ~record_high;

  for (genvar level = 0; level < 5; level++) begin : g_high_level
    for (genvar b = 0; b < 26; b++) begin : g_bit
      if (((b >> level) & 1) == 1) begin : g_join
        assign high_ones[level+1][b] = high_ones[level][b] & high_ones[level][((b >> level) << level) - 1];
        assign high_zeros[level+1][b] = high_zeros[level][b] & high_zeros[level][((b >> level) << level) - 1];
      end else begin : g_keep
        assign high_ones[level+1][b] = high_ones[level][b];
        assign high_zeros[level+1][b] = high_zeros[level][b];
      end
    end
  end

  assign record_high_up = record_high ^ {high_ones[5][24:0], 1'b1};
  assign record_high_down = record_high ^ {high_zeros[5][24:0], 1'b1};

  // a record's first beat counts from zero
  assign base_low = first ? 7'd0 : record_bytes[6:0];
  assign base_high = first ? 26'd0 : record_high;
  assign base_high_up = first ? 26'd1 : record_high_up;
  assign base_high_down = first ? '1 : record_high_down;

  // saturates at 2^33 - 1
  assign count_low = {1'b0, base_low} + {1'b0, count};

  always_comb begin
    if (count_low[7] && base_high == '1) begin
      bytes_after = COUNT_MAX;
    end else begin
      bytes_after = {count_low[7] ? base_high_up : base_high, count_low[6:0]};
    end
  end

  // ------------------------------------------------------------
  // First error
  // ------------------------------------------------------------

  // Offsets are taken on 33 bits, so a unit carried across 2^32 keeps its
  // own start before the result saturates.
  always_comb begin
    for (int p = 0; p < BEAT_BYTES; p++) begin
      bad_start[p] = form[p+1] == FORM_BAD;
    end
  end

  oncilla_front_first #(.WIDTH(BEAT_BYTES)) u_first_bad (
    .request (bad_start),
    .found   (bad_found),
    .index   (bad_position)
  );

  assign head_bad = form[0] == FORM_BAD;
  assign beat_bad = head_bad || bad_found;
  assign keep_record = !first && record_error;
  assign low_up = {1'b0, base_low} + {2'd0, bad_position};
  assign low_down = {1'b0, base_low} - {6'd0, head_out};

  // The first bad start carries out of the low part when it lies at or
  // above 128 - base_low, so a mask of those positions gives the carry
  // without the encoder. A first beat starts from zero and never carries.
  always_comb begin
    for (int p = 0; p < BEAT_BYTES; p++) begin
      wraps[p] = {1'b0, record_bytes[6:0]} >= 8'(128 - p);
    end
  end

  assign carry = !first && !head_bad && bad_found && (bad_start & ~wraps) == '0;

  always_ff @(posedge clk) begin
    if (!rst && valid && !head_bad && bad_found) begin
      carry_agrees: assert (carry == low_up[7]);
    end
  end

  // Both results are finished before the carry, which picks one last.
  // Bit 32 of an offset marks one past the 32-bit range.
  assign offset_plain = head_bad ? {low_down[7] ? base_high_down : base_high, low_down[6:0]}
                                 : {base_high, low_up[6:0]};
  assign offset_carry = {base_high_up, low_up[6:0]};

  always_comb begin
    error_now = keep_record || beat_bad;
    if (keep_record) begin
      offset_plain_now = record_offset;
      offset_carry_now = record_offset;
    end else begin
      offset_plain_now = !beat_bad ? 32'd0 : offset_plain[32] ? OFFSET_MAX : offset_plain[31:0];
      offset_carry_now = offset_carry[32] ? OFFSET_MAX : offset_carry[31:0];
    end
    offset_now = carry ? offset_carry_now : offset_plain_now;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_bytes <= '0;
      record_error <= 1'b0;
      record_offset <= '0;
    end else if (valid && out_take) begin
      record_bytes <= bytes_after;
      record_error <= error_now;
      record_offset <= offset_now;
    end
  end

  // ------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_valid_copy <= 1'b0;
    end else if (out_take) begin
      out_valid <= valid;
      out_valid_copy <= valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      valid_copy_agrees: assert (out_valid_copy == out_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (out_take) begin
      out_data <= data;
      out_tail <= tail;
      out_stamp <= stamp;
      out_record.first <= first;
      out_record.last <= last;
      out_record.fold <= fold;
      out_record.utf16 <= utf16;
      out_record.error <= error_now;
      out_record.error_offset <= offset_now;
      out_head_out <= head_out;
      out_form <= form;
      out_swing <= swing;
      out_bound_base <= bound_base;
      out_swing_base <= swing_base;
      out_rank_top <= rank_top;
      out_estimate <= estimate;
      out_one <= beat_one;
      out_open <= beat_open;
    end
  end

endmodule
