// ==============================================================
// oncilla_front.sv  Front end, stream input to pass issue
// ==============================================================

module oncilla_front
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
  output logic                   pass_valid,
  output pass_t                  pass,
  output unit_t [SLOTS-1:0]      units,
  output logic [7:0]             cycle_stamp,
  output logic                   busy,
  output logic                   count_in_beat,
  output logic                   count_in_record
);

  // stage 1 to stage 2
  logic                    beat_valid;
  logic [511:0]            beat_data;
  logic [6:0]              beat_count;
  logic                    beat_first;
  logic                    beat_last;
  logic                    beat_fold;
  logic                    beat_utf16;
  logic [7:0]              beat_stamp;
  logic [23:0]             beat_tail;
  logic [SLOTS-1:0][2:0]   beat_form;
  logic [SLOTS-1:0][1:0]   beat_swing;
  logic [LANES-1:0][5:0]   beat_lane_bound;
  logic [LANES-1:0][4:0]   beat_lane_swing;
  logic [1:0]              beat_head_out;
  logic [3:0]              beat_estimate;
  logic                    beat_one;
  logic [2:0]              beat_open;

  // stage 2 to stage 3
  logic                    slot_valid;
  logic [511:0]            slot_data;
  logic [23:0]             slot_tail;
  logic [7:0]              slot_stamp;
  record_t                 slot_record;
  logic [1:0]              slot_head_out;
  logic [SLOTS-1:0][2:0]   slot_form;
  logic [SLOTS-1:0][1:0]   slot_swing;
  logic [LANES:0][7:0]     slot_bound_base;
  logic [LANES:0][7:0]     slot_swing_base;
  logic [2:0]              slot_rank_top;
  logic [3:0]              slot_estimate;
  logic                    slot_one;
  logic [2:0]              slot_open;

  // stage 3 to the stages before
  logic [3:0]              paid_last;
  logic                    paid_other;
  logic                    pass_final;

  // stage 1
  oncilla_stream_in u_stream_in (
    .clk               (clk),
    .rst               (rst),
    .in_tvalid         (in_tvalid),
    .in_tready         (in_tready),
    .in_tdata          (in_tdata),
    .in_tkeep          (in_tkeep),
    .in_tlast          (in_tlast),
    .mode_fold         (mode_fold),
    .mode_utf16        (mode_utf16),
    .buffer_free       (buffer_free),
    .record_done       (record_done),
    .beat_retired      (beat_retired),
    .gap_request       (gap_request),
    .pass_final        (pass_final),
    .paid_last         (paid_last),
    .paid_other        (paid_other),
    .cycle_stamp       (cycle_stamp),
    .busy              (busy),
    .count_in_beat     (count_in_beat),
    .count_in_record   (count_in_record),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_count        (beat_count),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_fold         (beat_fold),
    .beat_utf16        (beat_utf16),
    .beat_stamp        (beat_stamp),
    .beat_tail         (beat_tail),
    .beat_form         (beat_form),
    .beat_swing        (beat_swing),
    .beat_lane_bound   (beat_lane_bound),
    .beat_lane_swing   (beat_lane_swing),
    .beat_head_out     (beat_head_out),
    .beat_estimate     (beat_estimate),
    .beat_one          (beat_one),
    .beat_open         (beat_open)
  );

  // stage 2
  oncilla_validator u_validator (
    .clk               (clk),
    .rst               (rst),
    .in_valid          (beat_valid),
    .in_data           (beat_data),
    .in_count          (beat_count),
    .in_first          (beat_first),
    .in_last           (beat_last),
    .in_fold           (beat_fold),
    .in_utf16          (beat_utf16),
    .in_stamp          (beat_stamp),
    .in_tail           (beat_tail),
    .in_form           (beat_form),
    .in_swing          (beat_swing),
    .in_lane_bound     (beat_lane_bound),
    .in_lane_swing     (beat_lane_swing),
    .in_head_out       (beat_head_out),
    .in_estimate       (beat_estimate),
    .in_one            (beat_one),
    .in_open           (beat_open),
    .out_valid         (slot_valid),
    .next_final        (pass_final),
    .out_data          (slot_data),
    .out_tail          (slot_tail),
    .out_stamp         (slot_stamp),
    .out_record        (slot_record),
    .out_head_out      (slot_head_out),
    .out_form          (slot_form),
    .out_swing         (slot_swing),
    .out_bound_base    (slot_bound_base),
    .out_swing_base    (slot_swing_base),
    .out_rank_top      (slot_rank_top),
    .out_estimate      (slot_estimate),
    .out_one           (slot_one),
    .out_open          (slot_open)
  );

  // stage 3
  oncilla_decoder u_decoder (
    .clk              (clk),
    .rst              (rst),
    .in_valid         (slot_valid),
    .pass_final       (pass_final),
    .in_data          (slot_data),
    .in_tail          (slot_tail),
    .in_stamp         (slot_stamp),
    .in_record        (slot_record),
    .in_head_out      (slot_head_out),
    .in_form          (slot_form),
    .in_swing         (slot_swing),
    .in_bound_base    (slot_bound_base),
    .in_swing_base    (slot_swing_base),
    .in_rank_top      (slot_rank_top),
    .in_estimate      (slot_estimate),
    .in_one           (slot_one),
    .in_open          (slot_open),
    .paid_last        (paid_last),
    .paid_other       (paid_other),
    .pass_valid       (pass_valid),
    .pass             (pass),
    .units            (units)
  );

endmodule
