// ==============================================================
// oncilla_back.sv  Back end: fold lanes to output staging
// ==============================================================

module oncilla_back
  import oncilla_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   pass_valid,
  input  pass_t                  pass,
  input  unit_t [SLOTS-1:0]      units,
  input  logic [7:0]             cycle_stamp,
  input  logic                   table_valid,
  input  table_cmd_t             table_cmd,
  output logic                   table_done,
  output logic [127:0]           table_rdata,
  output logic                   gap_request,
  output logic [1:0]             wr_valid,
  output logic [1:0][511:0]      wr_data,
  output logic [1:0][6:0]        wr_count,
  output logic [1:0]             wr_last,
  output logic [32:0]            wr_user,
  output logic [1:0]             next_writes,
  input  logic                   output_idle,
  output logic                   beat_retired
);

  localparam int BASE_BITS = $clog2(WINDOW);

  // --------------------------------------------------------------
  // Pass pipeline, stages 5 to 10
  // --------------------------------------------------------------

  logic  stage_valid [5:10];
  pass_t stage_pass  [5:10];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 5; stage <= 10; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[5] <= pass_valid;
      for (int stage = 6; stage <= 10; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_valid) begin
      stage_pass[5] <= pass;
    end
    for (int stage = 6; stage <= 10; stage++) begin
      if (stage_valid[stage - 1]) begin
        stage_pass[stage] <= stage_pass[stage - 1];
      end
    end
  end

  // --------------------------------------------------------------
  // Beat units, stages 5 and 6
  // --------------------------------------------------------------

  // Loaded at a beat's first pass only. Every later pass of the beat finds
  // them unchanged, because the next beat's first pass comes after it.
  logic [SLOTS-1:0]       unit_used_s5;
  logic [SLOTS-1:0][20:0] unit_code_s5;
  logic [SLOTS-1:0]       unit_used_s6;
  logic [SLOTS-1:0][20:0] unit_code_s6;

  always_ff @(posedge clk) begin
    if (pass_valid && pass.beat_first_pass) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        unit_used_s5[slot] <= units[slot].kind != KIND_NONE;
        unit_code_s5[slot] <= (units[slot].kind == KIND_BAD) ? 21'h00FFFD : units[slot].code;
      end
    end
    if (stage_valid[5] && stage_pass[5].beat_first_pass) begin
      unit_used_s6 <= unit_used_s5;
      unit_code_s6 <= unit_code_s5;
    end
  end

  // --------------------------------------------------------------
  // Fold lanes and table arbiter
  // --------------------------------------------------------------

  logic [LANES-1:0]         lane_busy;
  logic [LANES-1:0]         lane_access;
  logic                     lane_write;
  logic [7:0]               lane_set;
  logic [127:0]             lane_data;
  logic [LANES-1:0][127:0]  lane_read_data;
  logic [LANES-1:0]         result_valid;
  logic [LANES-1:0][3:0]    result_index;
  logic [LANES-1:0][20:0]   result_code;
  logic                     table_settled;
  logic                     settled;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0]  index;
    logic [20:0] code;
    logic [2:0]  bound;

    // Lane i serves slots 8i + 1 to 8i + 8, and lane 0 also slot 0.
    always_comb begin
      index = 4'(pass.lookup_slot[lane] - 7'(8 * lane));
      code  = '0;
      bound = '0;
      for (int member = 0; member <= 8; member++) begin
        if (pass.lookup_slot[lane] == 7'(8 * lane + member)) begin
          code  = code | units[8 * lane + member].code;
          bound = bound | units[8 * lane + member].bound;
        end
      end
    end

    assign lane_busy[lane] = pass_valid & pass.lookup_valid[lane];

    always_ff @(posedge clk) begin
      if (!rst && settled && lane_busy[lane]) begin
        slot_in_lane: assert (pass.lookup_slot[lane] <= 7'(8 * lane + 8)
                              && (pass.lookup_slot[lane] > 7'(8 * lane) || lane == 0));
      end
    end

    oncilla_fold_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .lookup_valid  (lane_busy[lane]),
      .lookup_code   (code),
      .lookup_bound  (bound),
      .lookup_index  (index),
      .utf16         (pass.record.utf16),
      .table_access  (lane_access[lane]),
      .table_write   (lane_write),
      .table_set     (lane_set),
      .table_data    (lane_data),
      .result_valid  (result_valid[lane]),
      .result_index  (result_index[lane]),
      .result_code   (result_code[lane]),
      .read_data     (lane_read_data[lane])
    );
  end

  oncilla_table_arbiter u_table (
    .clk            (clk),
    .rst            (rst),
    .table_valid    (table_valid),
    .table_cmd      (table_cmd),
    .lane_busy      (lane_busy),
    .lane_read_data (lane_read_data),
    .lane_access    (lane_access),
    .lane_write     (lane_write),
    .lane_set       (lane_set),
    .lane_data      (lane_data),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .gap_request    (gap_request),
    .settled        (table_settled)
  );

  // --------------------------------------------------------------
  // Fold results by slot, stage 6
  // --------------------------------------------------------------

  // The whole beat's code points, loaded at its first pass and updated by
  // each lookup pass, so placing passes read every fold.
  logic [SLOTS-1:0]       fold_used;
  logic [SLOTS-1:0][20:0] fold_code;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      int   lane;
      logic hit;
      lane = (slot == 0) ? 0 : (slot - 1) / 8;
      hit  = result_valid[lane] & (result_index[lane] == 4'(slot - 8 * lane));
      if (stage_valid[6] && (hit || stage_pass[6].beat_first_pass)) begin
        fold_used[slot] <= hit | unit_used_s6[slot];
        fold_code[slot] <= hit ? result_code[lane] : unit_code_s6[slot];
      end
    end
  end

  // --------------------------------------------------------------
  // Window base, stages 4 to 7
  // --------------------------------------------------------------

  logic [BASE_BITS-1:0] first_candidate;
  logic [6:0]           window_top;

  oncilla_back_window u_window (
    .clk             (clk),
    .pass_valid      (pass_valid),
    .pass            (pass),
    .units           (units),
    .first_candidate (first_candidate),
    .window_top      (window_top)
  );

  // --------------------------------------------------------------
  // Prefix sums, stages 7 and 8
  // --------------------------------------------------------------

  logic [SLOTS-1:0]                slot_valid;
  logic [SLOTS-1:0][BASE_BITS-1:0] slot_candidate;
  logic [6:0]                      pass_total;
  logic [6:0]                      pass_total_s10;

  oncilla_prefix u_prefix (
    .clk             (clk),
    .rst             (rst),
    .settled         (settled),
    .pass_valid      (stage_valid[7]),
    .place           (stage_pass[7].place),
    .segment_first   (stage_pass[7].segment_first),
    .segment_last    (stage_pass[7].segment_last),
    .utf16           (stage_pass[7].record.utf16),
    .used            (fold_used),
    .code            (fold_code),
    .first_candidate (first_candidate),
    .slot_valid      (slot_valid),
    .slot_candidate  (slot_candidate),
    .pass_total      (pass_total)
  );

  always_ff @(posedge clk) begin
    if (stage_valid[9]) begin
      pass_total_s10 <= pass_total;
    end
  end

  // code points follow the offsets to the crossbar
  logic [SLOTS-1:0][20:0] code_s8;

  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      code_s8 <= fold_code;
    end
  end

  // --------------------------------------------------------------
  // Crossbar, stages 8 and 9
  // --------------------------------------------------------------

  logic [PASS_BYTES-1:0]       unit_valid;
  logic [PASS_BYTES-1:0][20:0] unit_code;

  oncilla_crossbar u_crossbar (
    .clk            (clk),
    .rst            (rst),
    .settled        (settled),
    .shift_valid    (stage_valid[8]),
    .code           (code_s8),
    .slot_valid     (slot_valid),
    .slot_candidate (slot_candidate),
    .window_top     (window_top),
    .pass_valid     (stage_valid[9]),
    .unit_valid     (unit_valid),
    .unit_code      (unit_code)
  );

  // --------------------------------------------------------------
  // Encoder and staging, stage 10
  // --------------------------------------------------------------

  logic [PASS_BYTES-1:0][7:0] pass_bytes;

  oncilla_encoder u_encoder (
    .utf16      (stage_pass[10].record.utf16),
    .unit_valid (unit_valid),
    .unit_code  (unit_code),
    .pass_bytes (pass_bytes)
  );

  oncilla_staging u_staging (
    .clk          (clk),
    .rst          (rst),
    .settled      (settled),
    .pass_valid   (stage_valid[10]),
    .pass_total   (pass_total_s10),
    .pass_bytes   (pass_bytes),
    .record_end   (stage_pass[10].beat_last_pass & stage_pass[10].record.last),
    .first_pass   (stage_pass[10].beat_first_pass),
    .accept_stamp (stage_pass[10].accept_stamp),
    .output_idle  (output_idle),
    .record_user  ({stage_pass[10].record.error, stage_pass[10].record.error_offset}),
    .cycle_stamp  (cycle_stamp),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_count     (wr_count),
    .wr_last      (wr_last),
    .wr_user      (wr_user),
    .next_writes  (next_writes)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_retired <= 1'b0;
    end else begin
      beat_retired <= stage_valid[10] & stage_pass[10].beat_last_pass;
    end
  end

  // --------------------------------------------------------------
  // Settled state, for assertions only
  // --------------------------------------------------------------

  // Each lane's lookup pipeline moves beside stage_valid from a reset on,
  // and a valid result, pass total or beat count is in range. With the
  // table arbiter's own check this keeps the assertions quiet while a
  // power-up state of all ones, or most random ones, waits for the reset.
  always_comb begin
    settled = table_settled
            & (~stage_valid[9] | (pass_total <= 7'(PASS_BYTES)))
            & (~stage_valid[10] | (pass_total_s10 <= 7'(PASS_BYTES)))
            & (wr_count[0] <= 7'd64)
            & (wr_count[1] <= 7'd64);
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_valid[lane] && (!stage_valid[6] || result_index[lane] > 4'd8)) begin
        settled = 1'b0;
      end
    end
  end

endmodule
