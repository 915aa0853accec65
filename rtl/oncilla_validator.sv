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
  output logic [3:0]                   out_estimate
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

  // lane bases and ranks
  logic [LANES:0][7:0]   bound_base;
  logic [LANES:0][7:0]   swing_base;
  logic [LANES-1:0][3:0] lane_lookups;
  logic [2:0]            rank_top;

  // record state
  logic [32:0]           record_bytes;
  logic                  record_error;
  logic [31:0]           record_offset;
  logic [32:0]           base;
  logic [32:0]           bytes_after;
  logic                  beat_bad;
  logic [63:0]           bad_start;
  logic                  bad_found;
  logic [5:0]            bad_position;
  logic [32:0]           beat_offset;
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
    end
  end

  // ------------------------------------------------------------
  // Lane bases
  // ------------------------------------------------------------

  // Sums of the lanes before each lane, and in entry 8 of the whole beat.
  always_comb begin
    for (int lane = 0; lane <= LANES; lane++) begin
      bound_base[lane] = 8'd0;
      swing_base[lane] = 8'd0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        bound_base[lane] = bound_base[lane] + 8'(lane_bound[earlier]);
        swing_base[lane] = swing_base[lane] + 8'(lane_swing[earlier]);
      end
    end
  end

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
  // Record byte count and first error
  // ------------------------------------------------------------

  assign base = first ? 33'd0 : record_bytes;

  always_comb begin
    bytes_after = base + {26'd0, count};
    if (bytes_after < base) begin
      bytes_after = COUNT_MAX;
    end
  end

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

  always_comb begin
    beat_bad = form[0] == FORM_BAD || bad_found;
    if (form[0] == FORM_BAD) begin
      beat_offset = base - {31'd0, head_out};
    end else begin
      beat_offset = base + {27'd0, bad_position};
    end
  end

  always_comb begin
    if (!first && record_error) begin
      error_now = 1'b1;
      offset_now = record_offset;
    end else begin
      error_now = beat_bad;
      offset_now = !beat_bad ? 32'd0 : beat_offset > {1'b0, OFFSET_MAX} ? OFFSET_MAX : beat_offset[31:0];
    end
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
    end
  end

endmodule
