// ==============================================================
// oncilla_utx.sv  Oncilla-UTX top level
// ==============================================================

module oncilla_utx import oncilla_pkg::*; (
  input          clk,
  input          clk_phase,
  input          rst_n,
  input          cfg_rst_n,
  input          scan_en,
  input          test_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,

  // input stream
  input          in_tvalid,
  output         in_tready,
  input  [511:0] in_tdata,
  input  [63:0]  in_tkeep,
  input          in_tlast,

  // output stream
  output         out_tvalid,
  input          out_tready,
  output [511:0] out_tdata,
  output [63:0]  out_tkeep,
  output         out_tlast,
  output [32:0]  out_tuser,

  // configuration
  input          cfg_awvalid,
  output         cfg_awready,
  input  [11:0]  cfg_awaddr,
  input          cfg_wvalid,
  output         cfg_wready,
  input  [31:0]  cfg_wdata,
  input  [3:0]   cfg_wstrb,
  output         cfg_bvalid,
  input          cfg_bready,
  output [1:0]   cfg_bresp,
  input          cfg_arvalid,
  output         cfg_arready,
  input  [11:0]  cfg_araddr,
  output         cfg_rvalid,
  input          cfg_rready,
  output [31:0]  cfg_rdata,
  output [1:0]   cfg_rresp,
  output         sts_busy,
  output         sts_irq
);

  // Scan chains are stitched in the layout, which drives scan_out and
  // takes scan_in.
  assign scan_out = '0;

  // --------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------

  logic cfg_clk;
  logic rst_core;
  logic rst_cfg;

  oncilla_clocking u_clocking (
    .clk       (clk),
    .clk_phase (clk_phase),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .test_mode (test_mode),
    .cfg_clk   (cfg_clk),
    .rst_core  (rst_core),
    .rst_cfg   (rst_cfg)
  );

  // --------------------------------------------------------------
  // Stream pipeline
  // --------------------------------------------------------------

  logic                   mode_fold;
  logic                   mode_utf16;
  logic [7:0]             buffer_free;
  logic                   record_done;
  logic                   beat_retired;
  logic                   gap_request;
  logic                   pass_valid;
  pass_t                  pass;
  unit_t [SLOTS-1:0]      units;
  logic [7:0]             cycle_stamp;
  logic                   front_busy;
  logic                   count_in_beat;
  logic                   count_in_record;

  logic                   table_valid;
  table_cmd_t             table_cmd;
  logic                   table_done;
  logic [127:0]           table_rdata;

  logic [1:0]             wr_valid;
  logic [1:0][511:0]      wr_data;
  logic [1:0][6:0]        wr_count;
  logic [1:0]             wr_last;
  logic [32:0]            wr_user;
  logic [1:0]             next_writes;
  logic                   output_idle;

  oncilla_front u_front (
    .clk             (clk),
    .rst             (rst_core),
    .in_tvalid       (in_tvalid),
    .in_tready       (in_tready),
    .in_tdata        (in_tdata),
    .in_tkeep        (in_tkeep),
    .in_tlast        (in_tlast),
    .mode_fold       (mode_fold),
    .mode_utf16      (mode_utf16),
    .buffer_free     (buffer_free),
    .record_done     (record_done),
    .beat_retired    (beat_retired),
    .gap_request     (gap_request),
    .pass_valid      (pass_valid),
    .pass            (pass),
    .units           (units),
    .cycle_stamp     (cycle_stamp),
    .busy            (front_busy),
    .count_in_beat   (count_in_beat),
    .count_in_record (count_in_record)
  );

  oncilla_back u_back (
    .clk          (clk),
    .rst          (rst_core),
    .pass_valid   (pass_valid),
    .pass         (pass),
    .units        (units),
    .cycle_stamp  (cycle_stamp),
    .table_valid  (table_valid),
    .table_cmd    (table_cmd),
    .table_done   (table_done),
    .table_rdata  (table_rdata),
    .gap_request  (gap_request),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_count     (wr_count),
    .wr_last      (wr_last),
    .wr_user      (wr_user),
    .next_writes  (next_writes),
    .output_idle  (output_idle),
    .beat_retired (beat_retired)
  );

  // --------------------------------------------------------------
  // Elastic buffer and output
  // --------------------------------------------------------------

  logic [1:0]   out_room;
  logic         land_valid;
  logic [511:0] land_data;
  logic [6:0]   land_count;
  logic         land_last;
  logic [32:0]  land_user;
  logic         buffer_busy;
  logic         out_busy;
  logic         sent_beat;
  logic         sent_record;
  logic         sent_error;

  // Nothing waits in the elastic buffer or its output queue, for staging's
  // flush of bytes that are not a beat's first.
  assign output_idle = ~buffer_busy & (out_room == 2'd3);

  oncilla_elastic_buffer u_buffer (
    .clk         (clk),
    .rst         (rst_core),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_count    (wr_count),
    .wr_last     (wr_last),
    .wr_user     (wr_user),
    .next_writes (next_writes),
    .out_room    (out_room),
    .land_valid  (land_valid),
    .land_data   (land_data),
    .land_count  (land_count),
    .land_last   (land_last),
    .land_user   (land_user),
    .buffer_free (buffer_free),
    .buffer_busy (buffer_busy)
  );

  oncilla_stream_out u_stream_out (
    .clk         (clk),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .land_valid  (land_valid),
    .land_data   (land_data),
    .land_count  (land_count),
    .land_last   (land_last),
    .land_user   (land_user),
    .out_room    (out_room),
    .out_tvalid  (out_tvalid),
    .out_tready  (out_tready),
    .out_tdata   (out_tdata),
    .out_tkeep   (out_tkeep),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser),
    .record_done (record_done),
    .sent_beat   (sent_beat),
    .sent_record (sent_record),
    .sent_error  (sent_error),
    .out_busy    (out_busy)
  );

  // --------------------------------------------------------------
  // Counters and registers
  // --------------------------------------------------------------

  logic [31:0] cnt_in_beats;
  logic [31:0] cnt_in_records;
  logic [31:0] cnt_out_beats;
  logic [31:0] cnt_out_records;
  logic [31:0] cnt_error_records;
  logic [31:0] cnt_extra_passes;
  logic        extra_pass;

  // Extra passes are taken from the decoder's pass register, a cycle
  // after stage 3 issues them, so that the pass decision gets no load.
  assign extra_pass = pass_valid & ~pass.beat_first_pass;

  oncilla_counters u_counters (
    .clk           (clk),
    .rst           (rst_core),
    .in_beat       (count_in_beat),
    .in_record     (count_in_record),
    .out_beat      (sent_beat),
    .out_record    (sent_record),
    .error_record  (sent_error),
    .extra_pass    (extra_pass),
    .in_beats      (cnt_in_beats),
    .in_records    (cnt_in_records),
    .out_beats     (cnt_out_beats),
    .out_records   (cnt_out_records),
    .error_records (cnt_error_records),
    .extra_passes  (cnt_extra_passes)
  );

  oncilla_regs u_regs (
    .cfg_clk           (cfg_clk),
    .rst_cfg           (rst_cfg),
    .rst_core          (rst_core),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_bresp         (cfg_bresp),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_araddr        (cfg_araddr),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .sts_busy          (sts_busy),
    .sts_irq           (sts_irq),
    .mode_fold         (mode_fold),
    .mode_utf16        (mode_utf16),
    .table_valid       (table_valid),
    .table_cmd         (table_cmd),
    .table_done        (table_done),
    .table_rdata       (table_rdata),
    .core_busy         (front_busy | buffer_busy | out_busy),
    .cnt_in_beats      (cnt_in_beats),
    .cnt_in_records    (cnt_in_records),
    .cnt_out_beats     (cnt_out_beats),
    .cnt_out_records   (cnt_out_records),
    .cnt_error_records (cnt_error_records),
    .cnt_extra_passes  (cnt_extra_passes)
  );

endmodule
