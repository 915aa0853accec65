// ==============================================================
// oncilla_prefix.sv  Output offsets and crossbar candidates
// ==============================================================

module oncilla_prefix
  import oncilla_pkg::*;
#(
  parameter int WIDTH = WINDOW
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                settled,

  // stage 7
  input  logic                                pass_valid,
  input  logic                                place,
  input  logic [6:0]                          segment_first,
  input  logic [6:0]                          segment_last,
  input  logic                                utf16,
  input  logic [SLOTS-1:0]                    used,
  input  logic [SLOTS-1:0][20:0]              code,

  // stage 8
  input  logic [$clog2(WIDTH)-1:0]            first_candidate,
  output logic [SLOTS-1:0]                    slot_valid,
  output logic [SLOTS-1:0][$clog2(WIDTH)-1:0] slot_candidate,

  // stage 9
  output logic [6:0]                          pass_total
);

  // A unit's candidate index is c = i - o(u), where i is its position in
  // the crossbar's shifted slot array and o(u) its output offset. Written
  // with the step 1 - length of every slot of the segment,
  //   c(u) = WIDTH - 1 - B + sum of steps of the segment's slots before u,
  // so one signed prefix sum gives it. Groups of eight slots are scanned in
  // stage 7, and stage 8 adds the group offsets. The candidates leave in
  // stage 8, so that the crossbar can shift them into place before its
  // register.

  localparam int BASE_BITS = $clog2(WIDTH);
  localparam int GROUPS    = (SLOTS + 7) / 8;

  function automatic logic [2:0] output_length(input logic [20:0] value, input logic wide);
    if (value[20:16] != '0) begin
      return 3'd4;
    end
    if (wide) begin
      return 3'd2;
    end
    if (value[15:11] != '0) begin
      return 3'd3;
    end
    if (value[10:7] != '0) begin
      return 3'd2;
    end
    return 3'd1;
  endfunction

  // --------------------------------------------------------------
  // Stage 7: steps and group sums
  // --------------------------------------------------------------

  logic [SLOTS-1:0][2:0]    length;
  logic [SLOTS-1:0]         in_segment;
  logic [SLOTS-1:0]         placed;
  logic [GROUPS*8-1:0][5:0] step;
  logic [GROUPS*8-1:0][5:0] preceding;
  logic [GROUPS-1:0][5:0]   group_step;
  logic [GROUPS-1:0][5:0]   group_bytes;

  always_comb begin
    step = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      length[slot]     = used[slot] ? output_length(code[slot], utf16) : 3'd0;
      in_segment[slot] = place & (7'(slot) >= segment_first) & (7'(slot) <= segment_last);
      placed[slot]     = in_segment[slot] & used[slot];
      step[slot]       = in_segment[slot] ? (6'd1 - {3'd0, length[slot]}) : 6'd0;
    end

    // exclusive scan within each group of eight
    for (int group = 0; group < GROUPS; group++) begin
      logic [7:0][5:0] scan;
      for (int member = 0; member < 8; member++) begin
        scan[member] = step[8 * group + member];
      end
      for (int distance = 1; distance < 8; distance = distance * 2) begin
        for (int member = 7; member >= 0; member--) begin
          if (member >= distance) begin
            scan[member] = scan[member] + scan[member - distance];
          end
        end
      end
      for (int member = 0; member < 8; member++) begin
        preceding[8 * group + member] = scan[member] - step[8 * group + member];
      end
      group_step[group] = scan[7];
    end

    for (int group = 0; group < GROUPS; group++) begin
      logic [5:0] bytes;
      bytes = '0;
      for (int member = 0; member < 8; member++) begin
        if (8 * group + member < SLOTS) begin
          bytes = bytes + (in_segment[8 * group + member] ? {3'd0, length[8 * group + member]} : 6'd0);
        end
      end
      group_bytes[group] = bytes;
    end
  end

  logic                      valid_s8;
  logic [SLOTS-1:0]          placed_s8;
  logic [SLOTS-1:0][5:0]     preceding_s8;
  logic [GROUPS-1:0][5:0]    group_step_s8;
  logic [GROUPS-1:0][5:0]    group_bytes_s8;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s8 <= 1'b0;
    end else begin
      valid_s8 <= pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_valid) begin
      placed_s8      <= placed;
      preceding_s8      <= preceding[SLOTS-1:0];
      group_step_s8  <= group_step;
      group_bytes_s8 <= group_bytes;
    end
  end

  // --------------------------------------------------------------
  // Stage 8: group offsets and candidates
  // --------------------------------------------------------------

  // Only the low BASE_BITS of a candidate reach the crossbar, so the group
  // offsets are scanned on that width. Entry 0 of the scan is the window's
  // first candidate and entry g + 1 the step of group g.
  localparam int SCAN_LEVELS = $clog2(GROUPS);

  logic [SCAN_LEVELS:0][GROUPS-1:0][BASE_BITS-1:0] offset_scan;
  logic [GROUPS-1:0][BASE_BITS-1:0]                group_offset;
  logic [GROUPS-1:0][7:0]                          wide_offset;
  logic [SLOTS-1:0][7:0]                           wide_candidate;
  logic [7:0]                                      total;

  assign offset_scan[0][0] = first_candidate;

  for (genvar group = 1; group < GROUPS; group++) begin : g_scan_leaf
    assign offset_scan[0][group] = group_step_s8[group - 1][BASE_BITS-1:0];
  end

  for (genvar level = 0; level < SCAN_LEVELS; level++) begin : g_scan_level
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      if (((group >> level) & 1) == 1) begin : g_join
        assign offset_scan[level+1][group] = offset_scan[level][group] + offset_scan[level][((group >> level) << level) - 1];
      end else begin : g_keep
        assign offset_scan[level+1][group] = offset_scan[level][group];
      end
    end
  end

  assign group_offset = offset_scan[SCAN_LEVELS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_candidate[slot] = group_offset[slot / 8] + preceding_s8[slot][BASE_BITS-1:0];
    end
    slot_valid = placed_s8;

    total = '0;
    for (int group = 0; group < GROUPS; group++) begin
      total = total + {2'd0, group_bytes_s8[group]};
    end
  end

  // full-width candidates for the range check
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [7:0] offset;
      offset = {{(8 - BASE_BITS){1'b0}}, first_candidate};
      for (int earlier = 0; earlier < group; earlier++) begin
        offset = offset + {{2{group_step_s8[earlier][5]}}, group_step_s8[earlier]};
      end
      wide_offset[group] = offset;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      wide_candidate[slot] = wide_offset[slot / 8] + {{2{preceding_s8[slot][5]}}, preceding_s8[slot]};
    end
  end

  // every unit must lie among the crossbar's candidates
  always_ff @(posedge clk) begin
    if (!rst && settled && valid_s8) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (placed_s8[slot]) begin
          assert (int'($signed(wide_candidate[slot])) >= 0 && int'($signed(wide_candidate[slot])) < WIDTH);
          assert (wide_candidate[slot][BASE_BITS-1:0] == slot_candidate[slot]);
        end
      end
      total_in_pass: assert (total <= 8'(PASS_BYTES));
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s8) begin
      pass_total <= total[6:0];
    end
  end

endmodule
