// ==============================================================
// oncilla_utx_tb.sv  Self-checking top-level testbench
// ==============================================================

`timescale 1ns/1ps

module oncilla_utx_tb;

  // ============================================================
  // Sizes, limits and register map
  // ============================================================

  localparam int MAX_BEATS     = 32768;
  localparam int MAX_CHUNKS    = 65536;
  localparam int MAX_RECORDS   = 16384;
  localparam int TABLE_SETS    = 256;
  localparam int LATENCY_LIMIT = 18;

  localparam int RUN_CYCLE_LIMIT  = 4000000;
  localparam int PROGRESS_LIMIT   = 50000;
  localparam int INPUT_WAIT_LIMIT = 20000;
  localparam int AXI_WAIT_LIMIT   = 4000;
  localparam int TABLE_POLL_LIMIT = 500;

  localparam int BACKLOG_STREAMS = 8;
  localparam int BACKLOG_BEATS   = 3000;
  localparam int BACKLOG_WARM    = 64;
  localparam int BACKLOG_SETTLE  = 500;
  localparam int BACKLOG_WINDOW  = 2000;

  localparam int LATENCY_STREAMS      = 4;
  localparam int LATENCY_STREAM_BEATS = 3000;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] ADDR_TABLE_DATA0  = 12'h020;
  localparam logic [11:0] ADDR_TABLE_ADDR   = 12'h030;
  localparam logic [11:0] ADDR_TABLE_CMD    = 12'h034;
  localparam logic [11:0] ADDR_TABLE_RESULT = 12'h038;
  localparam logic [11:0] ADDR_TABLE_RDATA0 = 12'h040;
  localparam logic [11:0] ADDR_CNT_IN_BEATS = 12'h080;
  localparam logic [11:0] ADDR_CNT_IN_RECS  = 12'h084;
  localparam logic [11:0] ADDR_CNT_OUT_BEATS = 12'h088;
  localparam logic [11:0] ADDR_CNT_OUT_RECS = 12'h08C;
  localparam logic [11:0] ADDR_CNT_ERR_RECS = 12'h090;
  localparam logic [11:0] ADDR_CNT_EXTRA_PASSES = 12'h094;

  localparam logic [31:0] ID_VALUE       = 32'h5554_5802;
  localparam logic [31:0] STATUS_BUSY    = 32'h1;
  localparam logic [31:0] STATUS_RESET   = 32'h2;
  localparam logic [31:0] STATUS_TABLE   = 32'h4;
  localparam logic [31:0] TABLE_ALL      = 32'h0001_0000;
  localparam logic [31:0] CMD_WRITE      = 32'h1;
  localparam logic [31:0] CMD_READ       = 32'h2;

  localparam logic [1:0] RECORD_WAITING = 2'd0;
  localparam logic [1:0] RECORD_OPEN    = 2'd1;
  localparam logic [1:0] RECORD_DONE    = 2'd2;
  localparam logic [1:0] RECORD_DROPPED = 2'd3;

  // ============================================================
  // Design under test
  // ============================================================

  logic         clk         = 1'b0;
  logic         clk_phase   = 1'b0;
  logic         rst_n       = 1'b0;
  logic         cfg_rst_n   = 1'b0;
  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [15:0]  scan_in     = '0;
  wire  [15:0]  scan_out;

  logic         in_tvalid   = 1'b0;
  wire          in_tready;
  logic [511:0] in_tdata    = '0;
  logic [63:0]  in_tkeep    = '0;
  logic         in_tlast    = 1'b0;

  wire          out_tvalid;
  logic         out_tready  = 1'b1;
  wire  [511:0] out_tdata;
  wire  [63:0]  out_tkeep;
  wire          out_tlast;
  wire  [32:0]  out_tuser;

  logic         cfg_awvalid = 1'b0;
  wire          cfg_awready;
  logic [11:0]  cfg_awaddr  = '0;
  logic         cfg_wvalid  = 1'b0;
  wire          cfg_wready;
  logic [31:0]  cfg_wdata   = '0;
  logic [3:0]   cfg_wstrb   = '0;
  wire          cfg_bvalid;
  logic         cfg_bready  = 1'b0;
  wire  [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  wire          cfg_arready;
  logic [11:0]  cfg_araddr  = '0;
  wire          cfg_rvalid;
  logic         cfg_rready  = 1'b0;
  wire  [31:0]  cfg_rdata;
  wire  [1:0]   cfg_rresp;
  wire          sts_busy;
  wire          sts_irq;

  oncilla_utx dut (
    .in_tvalid   (in_tvalid),
    .in_tready   (in_tready),
    .in_tdata    (in_tdata),
    .in_tkeep    (in_tkeep),
    .in_tlast    (in_tlast),
    .out_tvalid  (out_tvalid),
    .out_tready  (out_tready),
    .out_tdata   (out_tdata),
    .out_tkeep   (out_tkeep),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .sts_busy    (sts_busy),
    .sts_irq     (sts_irq),
    .clk         (clk),
    .clk_phase   (clk_phase),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ============================================================
  // Run settings
  // ============================================================

  string  test_name      = "";
  string  case_dir       = "tests/cases";
  int     seed           = 1;
  real    period_ns      = 0.941;
  real    half_high_ns   = 0.470;
  real    half_low_ns    = 0.471;
  real    drive_ns       = 0.050;
  bit     latency_checked = 1'b1;
  int     ready_mode     = 0;
  bit     failed         = 1'b0;
  bit     live           = 1'b0;

  // ============================================================
  // Clocks
  // ============================================================

  longint cycle              = -1;
  logic   fabric_clk         = 1'b0;
  real    last_fabric_rise_ns = 0.0;
  bit     phase_specified    = 1'b1;

  // Edge 0 is a fabric rising edge, so even cycle numbers are fabric edges.
  task automatic run_clock();
    forever begin
      #(half_low_ns);
      cycle = cycle + 1;
      if (cycle % 2 == 0) last_fabric_rise_ns = $realtime;
      clk = 1'b1;
      fabric_clk = (cycle % 2 == 0);
      #(half_high_ns);
      clk = 1'b0;
    end
  endtask

  // The divider launches clk_phase high after every fabric rising edge.
  always @(posedge clk) begin
    #(drive_ns);
    clk_phase = phase_specified ? fabric_clk : !fabric_clk;
  end

  // ============================================================
  // Failure and random numbers
  // ============================================================

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d)", message, cycle);
      $finish;
    end
  endtask

  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // ============================================================
  // Case files
  // ============================================================

  logic [599:0] beat_mem  [MAX_BEATS];
  logic [559:0] chunk_mem [MAX_CHUNKS];
  logic [63:0]  first_mem [MAX_BEATS + 1];
  logic [127:0] table_mem [TABLE_SETS];
  logic [127:0] image_mem [TABLE_SETS];

  int          beat_count   = 0;
  int          chunk_count  = 0;
  int          record_count = 0;
  int          beat_record   [MAX_BEATS];
  bit          beat_starts   [MAX_BEATS];
  logic [31:0] first_offset  [MAX_BEATS];
  int          beat_estimate [MAX_BEATS];
  bit          beat_one      [MAX_BEATS];
  int          beat_hold     [MAX_BEATS];
  int          beat_passes   [MAX_BEATS];
  int          model_passes  [MAX_BEATS];
  int          record_first_beat [MAX_RECORDS];
  int          record_last_beat  [MAX_RECORDS];
  logic [1:0]  record_mode       [MAX_RECORDS];
  int          record_chunk      [MAX_RECORDS];
  int          record_length     [MAX_RECORDS];
  logic [32:0] record_tuser      [MAX_RECORDS];
  logic [1:0]  record_state      [MAX_RECORDS];
  bit          any_fold = 1'b0;
  int          image_loads = 0;

  function automatic bit beat_last(input int i);
    return beat_mem[i][576];
  endfunction

  function automatic int beat_gap(input int i);
    return int'(beat_mem[i][586:579]);
  endfunction

  // the run's own fold image is loaded before this beat's record
  function automatic bit beat_load(input int i);
    return beat_mem[i][588];
  endfunction

  function automatic int beat_stall(input int i);
    return int'(beat_mem[i][596:589]);
  endfunction

  // the record is a template of a latency stream, repeated in random order
  // when bit 598 is set and in its order otherwise
  function automatic bit beat_stream(input int i);
    return beat_mem[i][597];
  endfunction

  function automatic bit beat_stream_random(input int i);
    return beat_mem[i][598];
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("case file %s is missing", path));
    else $fclose(handle);
  endtask

  task automatic load_cases();
    string base;
    bit    open;
    bit    new_record;
    int    position;
    int    record;
    int    count;

    base = {case_dir, "/", test_name};
    require_file({base, ".beats.hex"});
    require_file({base, ".expect.hex"});
    require_file({base, ".first.hex"});
    require_file({case_dir, "/fold_table.hex"});
    if (failed) return;

    for (int i = 0; i < MAX_BEATS; i++) beat_mem[i] = '0;
    for (int i = 0; i < MAX_CHUNKS; i++) chunk_mem[i] = '0;
    for (int i = 0; i <= MAX_BEATS; i++) first_mem[i] = '0;
    for (int i = 0; i < TABLE_SETS; i++) table_mem[i] = '1;
    $readmemh({base, ".beats.hex"}, beat_mem);
    $readmemh({base, ".expect.hex"}, chunk_mem);
    $readmemh({base, ".first.hex"}, first_mem);
    $readmemh({case_dir, "/fold_table.hex"}, table_mem);

    // input beats and records
    beat_count = -1;
    for (int i = 0; i < MAX_BEATS; i++) begin
      if (beat_mem[i][599] === 1'b1) begin
        beat_count = i;
        break;
      end
    end
    if (beat_count < 0) begin
      fail("beats file has no end marker within the bench's size");
      return;
    end
    open = 1'b0;
    record_count = 0;
    for (int i = 0; i < beat_count; i++) begin
      if ($isunknown(beat_mem[i])) fail($sformatf("beats line %0d is not hexadecimal", i));
      if ((beat_mem[i][575:512] & (beat_mem[i][575:512] + 64'd1)) != 64'd0)
        fail($sformatf("beats line %0d has a tkeep that is not contiguous", i));
      beat_estimate[i] = 0;
      beat_one[i] = 1'b0;
      beat_hold[i] = 0;
      beat_passes[i] = 0;
      model_passes[i] = 0;
      beat_starts[i] = !open;
      if (!open) begin
        if (record_count >= MAX_RECORDS) begin
          fail("more records than the bench holds");
          return;
        end
        record_first_beat[record_count] = i;
        record_mode[record_count] = {beat_mem[i][578], beat_mem[i][577]};
        if (beat_mem[i][577]) any_fold = 1'b1;
        open = 1'b1;
      end
      beat_record[i] = record_count;
      if (beat_last(i)) begin
        record_last_beat[record_count] = i;
        record_state[record_count] = RECORD_WAITING;
        record_count++;
        open = 1'b0;
      end
    end
    if (open) fail("the last input record has no tlast");

    // the run's own fold image
    image_loads = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (beat_load(i)) begin
        if (!beat_starts[i]) fail($sformatf("beats line %0d loads an image inside a record", i));
        image_loads++;
      end
    end
    if (image_loads > 1) fail($sformatf("beats file loads an image %0d times, the bench holds one", image_loads));
    if (image_loads > 0) begin
      require_file({base, ".image.hex"});
      if (failed) return;
      for (int s = 0; s < TABLE_SETS; s++) image_mem[s] = '1;
      $readmemh({base, ".image.hex"}, image_mem);
      for (int s = 0; s < TABLE_SETS; s++)
        if ($isunknown(image_mem[s]) || image_mem[s] == '1) fail($sformatf("run's image line %0d is missing", s));
    end

    // expected output chunks
    chunk_count = -1;
    record = 0;
    position = 0;
    new_record = 1'b1;
    for (int c = 0; c < MAX_CHUNKS - 1; c++) begin
      if (chunk_mem[c][559] === 1'b1) begin
        chunk_count = c;
        break;
      end
      if ($isunknown(chunk_mem[c])) fail($sformatf("expect line %0d is not hexadecimal", c));
      if (record >= record_count) begin
        fail("expect file has more records than the beats file");
        return;
      end
      count = int'(chunk_mem[c][518:512]);
      if (new_record) record_chunk[record] = c;
      if (count > 64 || (!chunk_mem[c][519] && count != 64))
        fail($sformatf("expect line %0d has a byte count of %0d", c, count));
      position += count;
      new_record = chunk_mem[c][519];
      if (chunk_mem[c][519]) begin
        record_length[record] = position;
        record_tuser[record] = chunk_mem[c][552:520];
        record++;
        position = 0;
      end
    end
    if (chunk_count < 0) fail("expect file has no end marker within the bench's size");
    if (record != record_count || !new_record)
      fail($sformatf("expect file holds %0d records, beats file %0d", record, record_count));

    // first output byte of every beat
    for (int i = 0; i < beat_count; i++) begin
      if ($isunknown(first_mem[i]) || first_mem[i] == '1) begin
        fail($sformatf("first file ends early at line %0d", i));
        return;
      end
      if (int'(first_mem[i][51:32]) != beat_record[i])
        fail($sformatf("first file gives record %0d for beat %0d, beats file %0d",
                       first_mem[i][51:32], i, beat_record[i]));
      first_offset[i] = first_mem[i][31:0];
      model_passes[i] = int'(first_mem[i][59:56]);

      // a stated input estimate lets the throttle model follow the beat
      if (first_mem[i][62:60] != 3'd0) begin
        beat_estimate[i] = int'(first_mem[i][62:60]);
        beat_passes[i] = model_passes[i];
        beat_one[i] = first_mem[i][63];
        beat_hold[i] = int'(first_mem[i][55:52]);
      end
      if (first_offset[i] != 32'hFFFF_FFFF && first_offset[i] >= record_length[beat_record[i]])
        fail($sformatf("first file gives offset %0d for beat %0d beyond its record", first_offset[i], i));
    end
    if (first_mem[beat_count] != '1) fail("first file has no end marker after the last beat");

    for (int s = 0; s < TABLE_SETS; s++)
      if ($isunknown(table_mem[s]) || table_mem[s] == '1) fail($sformatf("fold table line %0d is missing", s));

    $display("CASES    %s: %0d beats, %0d records, %0d expected bytes in %0d chunks",
             test_name, beat_count, record_count, total_expected_bytes(), chunk_count);
  endtask

  function automatic longint total_expected_bytes();
    longint total = 0;
    for (int r = 0; r < record_count; r++) total += record_length[r];
    return total;
  endfunction

  // ============================================================
  // Records built by the bench
  // ============================================================

  localparam int BUILT_BYTES = 256;

  logic [7:0]  built_text   [BUILT_BYTES];
  logic [7:0]  built_output [3 * BUILT_BYTES];
  logic [31:0] built_first  [BUILT_BYTES / 64 + 1];
  int          built_size         = 0;
  int          built_records      = 0;
  int          built_first_record = -1;

  // Appended after the model's records. The text holds ASCII, two-byte
  // characters and lone ill-formed bytes only, so its output follows from the
  // unit and encoding rules without the fold table.
  task automatic add_built_record(input logic [1:0] mode, input int estimate, input int passes);
    int          beats;
    int          chunks;
    int          out_size;
    int          first_error;
    int          p;
    int          count;
    int          index;
    logic [7:0]  value;
    logic [20:0] code;
    logic [63:0] keep;

    if (built_first_record < 0) built_first_record = record_count;
    for (int b = 0; b <= BUILT_BYTES / 64; b++) built_first[b] = 32'hFFFF_FFFF;

    // units and their output
    out_size = 0;
    first_error = -1;
    p = 0;
    while (p < built_size) begin
      value = built_text[p];
      if (built_first[p / 64] == 32'hFFFF_FFFF) built_first[p / 64] = 32'(out_size);
      if (value < 8'h80) begin
        code = 21'(value);
        if (mode[0] && value >= 8'h41 && value <= 8'h5A) code = code + 21'h20;
        p += 1;
      end else if (value >= 8'hC2 && value <= 8'hDF && p + 1 < built_size && built_text[p + 1][7:6] == 2'b10) begin
        if (mode[0] || p % 64 == 63) fail("a bench record has a character that the bench cannot model");
        code = {10'd0, value[4:0], built_text[p + 1][5:0]};
        p += 2;
      end else begin
        if (value >= 8'hC2 && value <= 8'hF4) fail("a bench record has a lead byte that the bench cannot model");
        if (first_error < 0) first_error = p;
        code = 21'h00FFFD;
        p += 1;
      end
      if (mode[1]) begin
        built_output[out_size]     = code[7:0];
        built_output[out_size + 1] = code[15:8];
        out_size += 2;
      end else if (code < 21'h80) begin
        built_output[out_size] = code[7:0];
        out_size += 1;
      end else if (code < 21'h800) begin
        built_output[out_size]     = {3'b110, code[10:6]};
        built_output[out_size + 1] = {2'b10, code[5:0]};
        out_size += 2;
      end else begin
        built_output[out_size]     = {4'b1110, code[15:12]};
        built_output[out_size + 1] = {2'b10, code[11:6]};
        built_output[out_size + 2] = {2'b10, code[5:0]};
        out_size += 3;
      end
    end

    beats = (built_size == 0) ? 1 : (built_size + 63) / 64;
    chunks = (out_size == 0) ? 1 : (out_size + 63) / 64;
    if (beat_count + beats >= MAX_BEATS || chunk_count + chunks + 1 >= MAX_CHUNKS || record_count >= MAX_RECORDS) begin
      fail("bench records overflow the bench's arrays");
      return;
    end

    // input beats
    for (int b = 0; b < beats; b++) begin
      index = beat_count + b;
      count = built_size - 64 * b;
      if (count > 64) count = 64;
      keep = (count == 64) ? '1 : ((64'd1 << count) - 64'd1);
      beat_mem[index] = '0;
      for (int k = 0; k < count; k++) beat_mem[index][8*k +: 8] = built_text[64*b + k];
      beat_mem[index][575:512] = keep;
      beat_mem[index][576] = (b == beats - 1);
      beat_mem[index][577] = mode[0];
      beat_mem[index][578] = mode[1];
      beat_record[index] = record_count;
      beat_starts[index] = (b == 0);
      first_offset[index] = built_first[b];
      beat_estimate[index] = estimate;
      beat_one[index] = (estimate == 1);
      beat_hold[index] = beat_one[index] ? 1 : (out_size + 63) / 64;
      beat_passes[index] = passes;
      model_passes[index] = passes;
    end

    // expected chunks
    for (int c = 0; c < chunks; c++) begin
      index = chunk_count + c;
      count = out_size - 64 * c;
      if (count > 64) count = 64;
      chunk_mem[index] = '0;
      for (int k = 0; k < count; k++) chunk_mem[index][8*k +: 8] = built_output[64*c + k];
      chunk_mem[index][518:512] = 7'(count);
      if (c == chunks - 1) begin
        chunk_mem[index][519] = 1'b1;
        if (first_error >= 0) chunk_mem[index][552:520] = {1'b1, 32'(first_error)};
      end
    end

    record_first_beat[record_count] = beat_count;
    record_last_beat[record_count]  = beat_count + beats - 1;
    record_mode[record_count]       = mode;
    record_chunk[record_count]      = chunk_count;
    record_length[record_count]     = out_size;
    record_tuser[record_count]      = (first_error >= 0) ? {1'b1, 32'(first_error)} : 33'd0;
    record_state[record_count]      = RECORD_WAITING;
    if (mode[0]) any_fold = 1'b1;
    beat_count += beats;
    chunk_count += chunks;
    record_count++;
    built_records++;
  endtask

  function automatic logic [7:0] filler(input int k);
    return 8'h61 + 8'(k % 26);
  endfunction

  function automatic int built_total();
    case (test_name)
      "illformed":    return 70;
      "utf16_ascii":  return 80;
      "backpressure": return 320;
      default:        return 0;
    endcase
  endfunction

  task automatic make_built_text(input int number, output logic [1:0] mode, output int estimate, output int passes);
    int count;
    int step;
    int k;
    mode = 2'b00;
    estimate = 0;
    passes = 0;
    if (test_name == "illformed" && number < 64) begin
      // the first ill-formed byte at each position of a beat
      built_size = 64;
      for (int b = 0; b < 64; b++) built_text[b] = filler(b + number);
      built_text[number] = 8'hFF;
      if (number + 9 < 64) built_text[number + 9] = 8'hC0;
    end else if (test_name == "illformed") begin
      // and in a second beat, in both encodings
      k = number - 64;
      built_size = 128;
      for (int b = 0; b < 128; b++) built_text[b] = filler(3 * b + k);
      built_text[64 + 27 + 6 * k] = 8'h80 + 8'(k);
      built_text[127] = 8'hFE;
      mode = {k[0], 1'b0};
    end else if (test_name == "utf16_ascii" && number < 48) begin
      // UTF-16LE ASCII of 1 to 32 bytes, folding on: one pass, estimated exactly
      built_size = 1 + (13 * number) % 32;
      for (int b = 0; b < built_size; b++)
        built_text[b] = (b % 3 == 0) ? 8'h41 + 8'((b + number) % 26) : filler(b + number);
      mode = 2'b11;
      estimate = 1;
      passes = 1;
    end else if (test_name == "utf16_ascii") begin
      // 33 units in one segment (66 bytes of bound, swings adding up to 31), estimated at two
      k = number - 48;
      built_size = 34;
      for (int b = 0; b < 34; b++) built_text[b] = filler(b + k);
      built_text[k] = 8'hC3;
      built_text[k + 1] = 8'hA9;
      mode = 2'b10;
      estimate = 2;
      passes = 1;
    end else begin
      // one-beat records whose partial output beats have bit 4 of the count clear, then set
      k = number % 160;
      step = (7 * k) % 31;
      if (number < 160) count = (step < 15) ? step + 1 : step + 17;
      else count = (step < 16) ? step + 16 : step + 32;
      built_size = count;
      if (k % 3 == 0 && count >= 3) built_size = count - 2;
      for (int b = 0; b < built_size; b++) built_text[b] = filler(b + k);
      if (built_size < count) built_text[(k / 3) % built_size] = 8'hFF;
    end
  endtask

  // ============================================================
  // Stall streams
  // ============================================================

  int    backlog_count  = 0;
  int    backlog_first  [BACKLOG_STREAMS];
  int    backlog_beats  [BACKLOG_STREAMS];
  int    backlog_stall  [BACKLOG_STREAMS];
  int    backlog_next   = 0;
  int    backlog_now    = 0;
  int    backlog_done   = 0;
  int    backlog_misses = 0;
  string backlog_miss   = "";

  // A record whose first beat gives a stall is repeated into a stream of
  // BACKLOG_BEATS beats at least, appended after the model's records.
  task automatic copy_record(input int source);
    int beats;
    int chunks;
    int index;
    beats = record_last_beat[source] - record_first_beat[source] + 1;
    chunks = (record_length[source] == 0) ? 1 : (record_length[source] + 63) / 64;
    if (beat_count + beats >= MAX_BEATS || chunk_count + chunks + 1 >= MAX_CHUNKS || record_count >= MAX_RECORDS) begin
      fail("repeated records overflow the bench's arrays");
      return;
    end
    for (int b = 0; b < beats; b++) begin
      index = beat_count + b;
      beat_mem[index] = beat_mem[record_first_beat[source] + b];
      beat_mem[index][596:589] = '0;
      beat_record[index] = record_count;
      beat_starts[index] = (b == 0);
      first_offset[index] = first_offset[record_first_beat[source] + b];
      beat_estimate[index] = beat_estimate[record_first_beat[source] + b];
      beat_one[index] = beat_one[record_first_beat[source] + b];
      beat_hold[index] = beat_hold[record_first_beat[source] + b];
      beat_passes[index] = beat_passes[record_first_beat[source] + b];
      model_passes[index] = model_passes[record_first_beat[source] + b];
    end
    for (int c = 0; c < chunks; c++) chunk_mem[chunk_count + c] = chunk_mem[record_chunk[source] + c];
    chunk_mem[chunk_count + chunks] = '0;
    record_first_beat[record_count] = beat_count;
    record_last_beat[record_count]  = beat_count + beats - 1;
    record_mode[record_count]       = record_mode[source];
    record_chunk[record_count]      = chunk_count;
    record_length[record_count]     = record_length[source];
    record_tuser[record_count]      = record_tuser[source];
    record_state[record_count]      = RECORD_WAITING;
    beat_count += beats;
    chunk_count += chunks;
    record_count++;
  endtask

  task automatic build_backlog_streams();
    int records;
    int start;
    records = record_count;
    for (int r = 0; r < records && !failed; r++) begin
      if (beat_stall(record_first_beat[r]) == 0) continue;
      if (backlog_count >= BACKLOG_STREAMS) begin
        fail("more stall records than the bench holds");
        return;
      end
      start = beat_count;
      backlog_first[backlog_count] = record_count;
      backlog_stall[backlog_count] = beat_stall(record_first_beat[r]);
      while (beat_count - start < BACKLOG_BEATS && !failed) copy_record(r);
      backlog_beats[backlog_count] = beat_count - start;
      backlog_count++;
    end
    if (backlog_count > 0)
      $display("CASES    %0d stall streams of %0d beats or more follow, %0d beats and %0d records in all",
               backlog_count, BACKLOG_BEATS, beat_count, record_count);
  endtask

  // Each run of consecutive template records with the same order flag and
  // CTRL is repeated into a stream of LATENCY_STREAM_BEATS beats or more,
  // appended after the run's own records and stall streams.
  int          stream_count = 0;
  int          stream_first_record [LATENCY_STREAMS];
  int          stream_end_record   [LATENCY_STREAMS];
  int          stream_beats        [LATENCY_STREAMS];
  bit          stream_random       [LATENCY_STREAMS];
  logic [1:0]  stream_mode         [LATENCY_STREAMS];
  int          stream_worst        [LATENCY_STREAMS];
  longint      stream_samples      [LATENCY_STREAMS];

  task automatic build_latency_streams();
    int records;
    int r;
    int first;
    int count;
    int start;
    int pick;
    records = record_count;
    r = 0;
    while (r < records && !failed) begin
      if (!beat_stream(record_first_beat[r])) begin
        r++;
        continue;
      end
      first = r;
      while (r < records && beat_stream(record_first_beat[r])
             && beat_stream_random(record_first_beat[r]) == beat_stream_random(record_first_beat[first])
             && record_mode[r] == record_mode[first]) r++;
      if (stream_count >= LATENCY_STREAMS) begin
        fail("more latency streams than the bench holds");
        return;
      end
      count = r - first;
      start = beat_count;
      pick = 0;
      stream_first_record[stream_count] = record_count;
      stream_random[stream_count] = beat_stream_random(record_first_beat[first]);
      stream_mode[stream_count] = record_mode[first];
      stream_worst[stream_count] = -1;
      stream_samples[stream_count] = 0;
      while (beat_count - start < LATENCY_STREAM_BEATS && !failed) begin
        if (stream_random[stream_count]) begin
          copy_record(first + random_range(0, count - 1));
        end else begin
          copy_record(first + pick);
          pick = (pick + 1) % count;
        end
      end
      stream_end_record[stream_count] = record_count;
      stream_beats[stream_count] = beat_count - start;
      stream_count++;
    end
    if (stream_count > 0)
      $display("CASES    %0d latency streams of %0d beats or more follow, %0d beats and %0d records in all",
               stream_count, LATENCY_STREAM_BEATS, beat_count, record_count);
  endtask

  task automatic build_records();
    logic [1:0] mode;
    int estimate;
    int passes;
    for (int number = 0; number < built_total(); number++) begin
      make_built_text(number, mode, estimate, passes);
      add_built_record(mode, estimate, passes);
    end
  endtask

  // ============================================================
  // Bench state shared by the monitors and the sequences
  // ============================================================

  int          offer_index      = 0;
  bit          driver_done      = 1'b0;
  int          jobs             = 0;
  int          open_records     = 0;
  int          out_record       = 0;
  int          out_position     = 0;
  logic [1:0]  ctrl_belief      = 2'b00;
  bit          table_loaded     = 1'b0;
  int          table_activity   = 0;
  bit          cfg_reset_busy   = 1'b0;
  bit          cfg_reset_acted  = 1'b0;

  // counts since the last core reset, compared with the counters
  longint      seen_in_beats    = 0;
  longint      seen_in_records  = 0;
  longint      seen_out_beats   = 0;
  longint      seen_out_records = 0;
  longint      seen_error_records = 0;

  // extra passes of the model's beats accepted, and of the records sent
  longint      seen_extra_passes  = 0;
  longint      sent_extra_passes  = 0;
  bit          extra_passes_known = 1'b1;

  // whole-run statistics
  longint      total_in_beats   = 0;
  longint      first_accept_cycle = -1;
  longint      last_accept_cycle  = -1;
  longint      records_checked  = 0;
  longint      records_dropped  = 0;
  longint      bytes_checked    = 0;
  longint      beats_checked    = 0;
  longint      flush_beats      = 0;
  longint      empty_last_beats = 0;
  longint      stalled_cycles   = 0;
  longint      error_records    = 0;
  longint      last_progress    = 0;
  int          worst_latency    = -1;
  longint      latency_samples  = 0;
  int          core_resets      = 0;
  int          cfg_resets       = 0;
  int          mode_writes      = 0;
  longint      core_release_cycle = -1;

  // input throttle counter, followed for the bench's own beats
  localparam int THROTTLE_BEATS = 16;

  bit          throttle_on        = 1'b0;
  bit          throttle_ready     = 1'b0;
  longint      throttle_counter   = 0;
  longint      throttle_checks    = 0;
  longint      throttle_low_checks = 0;
  int          throttle_count     = 0;
  longint      throttle_accept [THROTTLE_BEATS];
  longint      throttle_stage1 [THROTTLE_BEATS];
  longint      throttle_stage2 [THROTTLE_BEATS];
  longint      throttle_first  [THROTTLE_BEATS];
  longint      throttle_end    [THROTTLE_BEATS];
  int          throttle_cost   [THROTTLE_BEATS];
  int          throttle_est    [THROTTLE_BEATS];
  int          throttle_passes [THROTTLE_BEATS];

  // Input rate of the spans of beats that the case files mark. A span
  // starts at a marked beat that follows a quiet input or an unmarked
  // beat and ends before the next such start; it must be accepted in at
  // most as many cycles a beat as its beats' stated estimate, with four
  // cycles to spare in all.
  longint      rate_start   = 0;
  int          rate_beats   = 0;
  int          rate_records = 0;
  int          rate_cost    = 0;
  int          rate_spans   = 0;

  function automatic bit rate_span_start(input int i);
    return beat_mem[i][587] && (i == 0 || !beat_mem[i - 1][587] || beat_gap(i) != 0);
  endfunction

  function automatic bit rate_span_end(input int i);
    return beat_mem[i][587] && (i + 1 >= MAX_BEATS || rate_span_start(i + 1) || !beat_mem[i + 1][587]);
  endfunction

  // the beat accepted last, for the checks on the beat behind it
  longint      ahead_accept_cycle = -2;
  int          ahead_index        = 0;
  bit          ahead_long         = 1'b0;
  longint      back_to_back       = 0;
  longint      long_beats         = 0;

  // first-byte latency queue, in acceptance order
  int          latency_record [MAX_BEATS];
  logic [31:0] latency_offset [MAX_BEATS];
  longint      latency_accept [MAX_BEATS];
  int          latency_beat   [MAX_BEATS];
  int          latency_head   = 0;
  int          latency_tail   = 0;

  // Bytes held with the input quiet (specification, sections 2.1 and 4.6).
  // Once no beat has been accepted for SETTLE_LIMIT cycles, with out_tready
  // high in each and no reset, every output byte of the beats accepted has
  // left: the record of the last beat is finished, or has sent every byte
  // before the first byte of the record's next beat that brings one. Open
  // bytes carried into the next beat are that beat's (the model puts a unit
  // in the beat that closes it). A window settles in the cycle in which
  // its last byte is taken; a window that a beat, a reset or out_tready low
  // cuts before it settles is counted as cut. The limit is above a count by
  // hand of the cycles to the last flush (specification, section 6).
  localparam int SETTLE_LIMIT = 40;

  bit          settle_open    = 1'b0;
  int          settle_beat    = 0;
  longint      settle_accept  = 0;
  int          settle_worst   = -1;
  longint      settle_windows = 0;
  longint      settle_cut     = 0;

  // output bytes of the record up to the end of beat i's units
  function automatic longint settle_end(input int i);
    int record;
    record = beat_record[i];
    for (int j = i + 1; j <= record_last_beat[record]; j++)
      if (first_offset[j] != 32'hFFFF_FFFF) return longint'(first_offset[j]);
    return longint'(record_length[record]);
  endfunction

  function automatic bit settled(input int i);
    int record;
    longint sent;
    record = beat_record[i];
    if (record_state[record] == RECORD_DONE) return 1'b1;
    if (beat_last(i)) return 1'b0;
    sent = (out_record == record) ? longint'(out_position) : 0;
    if (sent >= settle_end(i) && sent > 0) return 1'b1;
    if (settle_end(i) == 0)
      return record == 0 || record_state[record - 1] == RECORD_DONE || record_state[record - 1] == RECORD_DROPPED;
    return 1'b0;
  endfunction

  task automatic settle_step(input bit accepted);
    int held;
    if (accepted) begin
      if (settle_open) settle_cut++;
      settle_open   = 1'b1;
      settle_beat   = ahead_index;
      settle_accept = cycle;
    end
    if (!settle_open) return;
    if (out_tready !== 1'b1 || !rst_n || !cfg_rst_n) begin
      settle_open = 1'b0;
      settle_cut++;
      return;
    end
    if (settled(settle_beat)) begin
      settle_open = 1'b0;
      settle_windows++;
      if (int'(cycle - settle_accept) > settle_worst) settle_worst = int'(cycle - settle_accept);
      return;
    end
    if (cycle - settle_accept >= SETTLE_LIMIT) begin
      held = int'(settle_end(settle_beat)) - ((out_record == beat_record[settle_beat]) ? out_position : 0);
      fail($sformatf("%0d cycles after input beat %0d (record %0d) with the input quiet and out_tready high, %0d of its record's output bytes before offset %0d have not left",
                     cycle - settle_accept, settle_beat, beat_record[settle_beat], held, settle_end(settle_beat)));
    end
  endtask

  // ============================================================
  // Stream monitor
  // ============================================================

  int          core_low_run   = 0;
  int          core_high_run  = 0;
  int          core_last_low  = 0;
  int          cfg_low_run    = -1;
  int          quiet_run      = 0;
  int          inflight_run   = 0;
  int          idle_run       = 0;
  longint      busy_high_checks = 0;
  longint      busy_low_checks  = 0;

  // interrupt line against the enables the bench wrote and the events it saw
  logic [1:0]  irq_enable_belief = 2'b00;
  longint      irq_enable_stamp  = 0;
  longint      irq_error_stamp   = -1;
  longint      irq_checks        = 0;
  bit          previous_stalled = 1'b0;
  logic [511:0] previous_data;
  logic [63:0]  previous_keep;
  logic         previous_last;
  logic [32:0]  previous_user;

  task automatic check_output_beat();
    int           record;
    int           count;
    int           chunk;
    int           shift;
    logic [1023:0] pair;
    logic [511:0]  expected;
    logic [511:0]  mask;
    int           latency;

    while (out_record < record_count &&
           (record_state[out_record] == RECORD_DONE || record_state[out_record] == RECORD_DROPPED))
      out_record++;
    if (out_record >= record_count || record_state[out_record] != RECORD_OPEN) begin
      fail("output beat with no record in flight");
      return;
    end
    record = out_record;

    if ((out_tkeep & (out_tkeep + 64'd1)) != 64'd0) begin
      fail($sformatf("record %0d: out_tkeep %h is not contiguous from byte 0", record, out_tkeep));
      return;
    end
    count = $countones(out_tkeep);
    if (out_position + count > record_length[record]) begin
      fail($sformatf("record %0d: beat brings %0d bytes at offset %0d, record has %0d",
                     record, count, out_position, record_length[record]));
      return;
    end

    // bytes
    if (count > 0) begin
      chunk = record_chunk[record] + out_position / 64;
      shift = out_position % 64;
      pair = {chunk_mem[chunk + 1][511:0], chunk_mem[chunk][511:0]};
      expected = 512'(pair >> (8 * shift));
      mask = (count == 64) ? '1 : ((512'd1 << (8 * count)) - 512'd1);
      if (((out_tdata ^ expected) & mask) != '0) begin
        for (int b = 0; b < count; b++) begin
          if (out_tdata[8*b +: 8] !== expected[8*b +: 8]) begin
            int low;
            int high;
            string seen_text;
            string expected_text;
            low = (b < 8) ? 0 : b - 8;
            high = (b + 8 > count) ? count : b + 8;
            seen_text = "";
            expected_text = "";
            for (int k = low; k < high; k++) begin
              seen_text = {seen_text, $sformatf(" %h", out_tdata[8*k +: 8])};
              expected_text = {expected_text, $sformatf(" %h", expected[8*k +: 8])};
            end
            $display("DETAIL   record %0d has FOLD_EN %0d UTF16 %0d, input beats %0d to %0d, %0d output bytes",
                     record, record_mode[record][0], record_mode[record][1], record_first_beat[record],
                     record_last_beat[record], record_length[record]);
            $display("DETAIL   output bytes %0d to %0d expected%s", out_position + low, out_position + high - 1,
                     expected_text);
            $display("DETAIL   output bytes %0d to %0d seen    %s", out_position + low, out_position + high - 1,
                     seen_text);
            fail($sformatf("record %0d byte %0d (beat byte %0d): expected %h, seen %h",
                           record, out_position + b, b, expected[8*b +: 8], out_tdata[8*b +: 8]));
            return;
          end
        end
      end
    end

    // sideband and beat rules
    if (out_tlast) begin
      if (out_position + count != record_length[record]) begin
        fail($sformatf("record %0d: out_tlast after %0d bytes, expected %0d",
                       record, out_position + count, record_length[record]));
        return;
      end
      if (out_tuser !== record_tuser[record]) begin
        fail($sformatf("record %0d: out_tuser %h, expected %h", record, out_tuser, record_tuser[record]));
        return;
      end
      if (count == 0 && record_length[record] != 0) empty_last_beats++;
    end else begin
      if (out_tuser !== '0) begin
        fail($sformatf("record %0d: out_tuser %h on a beat without out_tlast", record, out_tuser));
        return;
      end
      if (count == 0) begin
        fail($sformatf("record %0d: empty beat without out_tlast", record));
        return;
      end
      if (count < 64) flush_beats++;
    end

    // first-byte latency
    while (latency_head != latency_tail) begin
      if (latency_record[latency_head] < record) begin
        fail($sformatf("first byte of input beat %0d never left", latency_beat[latency_head]));
        return;
      end
      if (latency_record[latency_head] > record) break;
      if (latency_offset[latency_head] >= out_position + count) break;
      if (latency_offset[latency_head] < out_position) begin
        fail($sformatf("first byte of input beat %0d left before the beat was accepted",
                       latency_beat[latency_head]));
        return;
      end
      latency = int'(cycle - latency_accept[latency_head]);
      latency_samples++;
      if (latency > worst_latency) worst_latency = latency;
      for (int s = 0; s < stream_count; s++) begin
        if (record >= stream_first_record[s] && record < stream_end_record[s]) begin
          stream_samples[s]++;
          if (latency > stream_worst[s]) stream_worst[s] = latency;
        end
      end
      if (latency_checked && latency > LATENCY_LIMIT) begin
        $display("DETAIL   record %0d has FOLD_EN %0d UTF16 %0d, input beats %0d to %0d; beat %0d accepted at cycle %0d, its byte left in a %0d-byte beat at cycle %0d",
                 record, record_mode[record][0], record_mode[record][1], record_first_beat[record],
                 record_last_beat[record], latency_beat[latency_head], latency_accept[latency_head],
                 count, cycle);
        fail($sformatf("latency %0d cycles for input beat %0d (record %0d, byte %0d), limit %0d",
                       latency, latency_beat[latency_head], record,
                       latency_offset[latency_head], LATENCY_LIMIT));
        return;
      end
      latency_head = (latency_head + 1) % MAX_BEATS;
    end

    out_position += count;
    bytes_checked += count;
    beats_checked++;
    seen_out_beats++;
    if (out_tlast) begin
      record_state[record] = RECORD_DONE;
      open_records--;
      records_checked++;
      seen_out_records++;
      sent_extra_passes += record_extra_passes(record);
      if (out_tuser[32]) begin
        seen_error_records++;
        error_records++;
        if (irq_error_stamp < 0) irq_error_stamp = cycle;
      end
      out_position = 0;
    end
  endtask

  // The bench's own records in the illformed and backpressure runs have no
  // pass count, and count as none here.
  function automatic longint record_extra_passes(input int record);
    longint total = 0;
    for (int i = record_first_beat[record]; i <= record_last_beat[record]; i++)
      if (model_passes[i] > 0) total += model_passes[i] - 1;
    return total;
  endfunction

  // A folded beat with three lead bytes in a lane, a continuation byte at
  // byte 0 counting for lane 0, as the input port finds it, or a UTF-8
  // beat in which one of lanes 0 to 2 holds eight kept bytes of 80 or above
  // none of which starts a sequence with its next byte (specification,
  // section 4.5). Bytes beyond in_tkeep carry no data and do not count.
  function automatic bit second_byte(input logic [7:0] lead, input logic [7:0] next);
    case (lead)
      8'hE0:   return next >= 8'hA0 && next <= 8'hBF;
      8'hED:   return next >= 8'h80 && next <= 8'h9F;
      8'hF0:   return next >= 8'h90 && next <= 8'hBF;
      8'hF4:   return next >= 8'h80 && next <= 8'h8F;
      default: return lead >= 8'hC2 && lead <= 8'hF3 && next >= 8'h80 && next <= 8'hBF;
    endcase
  endfunction

  function automatic bit long_beat(input int i);
    int          leads;
    bit          clean;
    logic [7:0]  value;
    logic [63:0] keep;
    keep = beat_mem[i][575:512];
    if (!record_mode[beat_record[i]][1]) begin
      for (int lane = 0; lane < 3; lane++) begin
        clean = keep[8*lane+7];
        for (int p = (lane == 0 ? 0 : 8 * lane - 1); p < 8 * lane + 8; p++) begin
          if (p >= 8 * lane && !beat_mem[i][8*p+7]) clean = 1'b0;
          if (second_byte(beat_mem[i][8*p +: 8], beat_mem[i][8*(p+1) +: 8])) clean = 1'b0;
        end
        if (clean) return 1'b1;
      end
    end
    if (!record_mode[beat_record[i]][0]) return 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      leads = (lane == 0 && keep[0] && beat_mem[i][7:6] == 2'b10) ? 1 : 0;
      for (int k = 0; k < 8; k++) begin
        value = beat_mem[i][8*(8*lane+k) +: 8];
        if (keep[8*lane+k] && value >= 8'hC2 && value <= 8'hF4) leads++;
      end
      if (leads >= 3) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic take_input_beat();
    int index;
    int record;

    index = offer_index;
    record = beat_record[index];

    // back to back only behind a beat of 5 passes at most
    if (cycle == ahead_accept_cycle + 1) begin
      if (ahead_long)
        fail($sformatf("input beat %0d accepted in the cycle after beat %0d, which has three lead bytes in a lane",
                       index, ahead_index));
      else if (model_passes[ahead_index] > 5)
        fail($sformatf("input beat %0d accepted right behind beat %0d of %0d passes, so it waits for more than 4",
                       index, ahead_index, model_passes[ahead_index]));
      back_to_back++;
    end
    ahead_accept_cycle = cycle;
    ahead_index = index;
    ahead_long = long_beat(index);
    if (ahead_long) long_beats++;
    if (beat_starts[index]) begin
      if (record_state[record] != RECORD_WAITING) begin
        fail($sformatf("record %0d started twice", record));
        return;
      end
      record_state[record] = RECORD_OPEN;
      open_records++;
    end
    if (first_offset[index] != 32'hFFFF_FFFF) begin
      latency_record[latency_tail] = record;
      latency_offset[latency_tail] = first_offset[index];
      latency_accept[latency_tail] = cycle;
      latency_beat[latency_tail]   = index;
      latency_tail = (latency_tail + 1) % MAX_BEATS;
    end
    if (beat_mem[index][587]) begin
      if (rate_span_start(index)) begin
        rate_start = cycle;
        rate_beats = 0;
        rate_records = 0;
        rate_cost = 0;
      end
      rate_beats++;
      if (beat_last(index)) rate_records++;
      if (beat_estimate[index] > rate_cost) rate_cost = beat_estimate[index];
      if (rate_span_end(index)) begin
        rate_spans++;
        $display("RATE     span %0d: %0d beats of %0d passes estimated, %0d records, accepted in %0d cycles",
                 rate_spans, rate_beats, rate_cost, rate_records, cycle - rate_start + 1);
        if (cycle - rate_start + 1 > rate_cost * rate_beats + 4)
          fail($sformatf("rate span %0d (input beat %0d, record %0d): %0d beats of %0d passes estimated took %0d cycles, more than %0d a beat",
                         rate_spans, index, record, rate_beats, rate_cost, cycle - rate_start + 1, rate_cost));
      end
    end
    seen_in_beats++;
    total_in_beats++;
    if (beat_last(index)) seen_in_records++;
    if (model_passes[index] > 0) seen_extra_passes += model_passes[index] - 1;
    else extra_passes_known = 1'b0;
    if (first_accept_cycle < 0) first_accept_cycle = cycle;
    last_accept_cycle = cycle;
  endtask

  // Each beat moves from the port to stage 1, 2 and 3 as soon as the stage
  // ahead frees, and stays in stage 3 for its passes, and after its last
  // pass until it has held stage 3 for its hold. The cycles owed after a
  // cycle count each beat in stage 1 or later at the larger of its estimate
  // and its hold less the cycles spent, until its last one; a beat that
  // reached stage 1 in that cycle counts 8 when flagged at the port, 1 when
  // proven to take one pass and 5 otherwise; and a cycle in which stage 3
  // would wait for a beat in stage 1 counts one more. in_tready is high in
  // the next cycle when no beat is in the skid buffer, at most 3 cycles are
  // owed, and no flagged beat was accepted in this one.
  task automatic throttle_step(input bit accepted, input int index);
    longint owed;
    bit     waiting;
    bit     skid;
    bit     issue;
    bit     flagged;
    int     at;
    owed = 0;
    waiting = 1'b0;
    skid = 1'b0;
    issue = 1'b0;
    for (int k = 0; k < throttle_count; k++) begin
      if (throttle_stage1[k] > cycle) skid = 1'b1;
      else if (throttle_stage1[k] == cycle) owed += throttle_cost[k];
      else if (throttle_end[k] - 1 > cycle) begin
        at = cycle - throttle_first[k] + 1;
        if (at < 0) at = 0;
        if (at > throttle_passes[k]) at = throttle_passes[k];
        owed += throttle_est[k] - at;
      end
      if (throttle_stage1[k] <= cycle && cycle < throttle_stage2[k]) waiting = 1'b1;
      if (throttle_first[k] <= cycle + 1 && cycle + 1 < throttle_end[k]) issue = 1'b1;
    end
    if (waiting && !issue) owed++;
    flagged = accepted && long_beat(index);
    throttle_counter = owed;
    throttle_ready = !skid && owed <= 3 && !flagged;

    // this cycle's beat joins the model after the decision
    if (accepted && beat_passes[index] > 0) begin
      if (throttle_count == THROTTLE_BEATS) begin
        for (int k = 1; k < THROTTLE_BEATS; k++) begin
          throttle_accept[k - 1] = throttle_accept[k];
          throttle_stage1[k - 1] = throttle_stage1[k];
          throttle_stage2[k - 1] = throttle_stage2[k];
          throttle_first[k - 1]  = throttle_first[k];
          throttle_end[k - 1]    = throttle_end[k];
          throttle_cost[k - 1]   = throttle_cost[k];
          throttle_est[k - 1]    = throttle_est[k];
          throttle_passes[k - 1] = throttle_passes[k];
        end
        throttle_count--;
      end
      at = throttle_count;
      throttle_accept[at] = cycle;
      throttle_stage1[at] = cycle + 1;
      throttle_stage2[at] = cycle + 2;
      throttle_first[at]  = cycle + 3;
      if (at > 0) begin
        if (throttle_stage2[at - 1] > throttle_stage1[at]) throttle_stage1[at] = throttle_stage2[at - 1];
        throttle_stage2[at] = throttle_stage1[at] + 1;
        if (throttle_first[at - 1] > throttle_stage2[at]) throttle_stage2[at] = throttle_first[at - 1];
        throttle_first[at] = throttle_stage2[at] + 1;
        if (throttle_end[at - 1] > throttle_first[at]) throttle_first[at] = throttle_end[at - 1];
      end
      throttle_passes[at] = (beat_hold[index] > beat_passes[index]) ? beat_hold[index] : beat_passes[index];
      throttle_end[at]    = throttle_first[at] + throttle_passes[at];
      throttle_est[at]    = (beat_hold[index] > beat_estimate[index]) ? beat_hold[index] : beat_estimate[index];
      throttle_cost[at]   = long_beat(index) ? 8 : (beat_one[index] ? 1 : 5);
      throttle_count++;
    end
  endtask

  task automatic start_throttle_model();
    throttle_count = 0;
    throttle_counter = 0;
    throttle_ready = 1'b1;
    throttle_on = 1'b1;
  endtask

  always @(posedge clk) begin
    // reset windows, counted in sampled edges of the pins
    if (!rst_n) begin
      core_low_run++;
      core_high_run = 0;
      core_last_low = core_low_run;
    end else begin
      core_low_run = 0;
      core_high_run++;
    end
    if (!cfg_rst_n) cfg_low_run++;
    else cfg_low_run = 0;
    if (!rst_n || !cfg_rst_n) quiet_run = 0;
    else quiet_run++;

    // The synchronized core reset acts on the third edge, so the fourth sees its outputs.
    if (core_low_run >= 4) begin
      if (in_tready !== 1'b0) fail("in_tready not low during the core reset");
      if (out_tvalid !== 1'b0) fail("out_tvalid not low during the core reset");
    end
    if (core_high_run >= 1 && core_high_run <= 3 && core_last_low >= 4) begin
      if (in_tready !== 1'b0) fail($sformatf("in_tready high %0d cycles after the core reset pin rose",
                                             core_high_run));
    end
    if (cfg_low_run >= 7) begin
      if ({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid} !== 5'b0)
        fail("an AXI4-Lite ready or valid is high during the configuration reset");
    end

    if (live && !failed) begin
      if ($isunknown({in_tready, out_tvalid}))
        fail("in_tready or out_tvalid unknown after reset");
      if (out_tvalid === 1'b1 && $isunknown({out_tkeep, out_tlast}))
        fail("out_tkeep or out_tlast unknown on a valid beat");

      // output held while stalled
      if (previous_stalled && core_low_run == 0) begin
        if (out_tvalid !== 1'b1) fail("out_tvalid fell before the beat was taken");
        else if (out_tdata !== previous_data || out_tkeep !== previous_keep ||
                 out_tlast !== previous_last || out_tuser !== previous_user)
          fail("output beat changed while out_tready was low");
      end

      // in_tready against the throttle model
      if (throttle_on && in_tvalid === 1'b1 && beat_passes[offer_index] > 0 && throttle_ready) begin
        throttle_checks++;
        if (in_tready !== 1'b1)
          fail($sformatf("in_tready low for input beat %0d (record %0d) with at most 3 stage 3 cycles owed",
                         offer_index, beat_record[offer_index]));
      end

      // and low while it is not, including the cycle in which a new
      // estimate is read from its registered copy
      if (throttle_on && !throttle_ready) begin
        throttle_low_checks++;
        if (in_tready !== 1'b0)
          fail($sformatf("in_tready high with %0d stage 3 cycles owed or a beat in the skid buffer", throttle_counter));
      end

      if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
        check_output_beat();
        last_progress = cycle;
      end
      if (in_tvalid === 1'b1 && in_tready === 1'b1) begin
        take_input_beat();
        last_progress = cycle;
      end
      if (throttle_on) throttle_step(in_tvalid === 1'b1 && in_tready === 1'b1, offer_index);
      settle_step(in_tvalid === 1'b1 && in_tready === 1'b1);

      previous_stalled = (out_tvalid === 1'b1) && (out_tready !== 1'b1);
      if (previous_stalled) stalled_cycles++;
      previous_data = out_tdata;
      previous_keep = out_tkeep;
      previous_last = out_tlast;
      previous_user = out_tuser;

      // sts_busy against the records and table commands in flight
      if (open_records > 0) inflight_run++;
      else inflight_run = 0;
      if (open_records == 0 && table_activity == 0) idle_run++;
      else idle_run = 0;
      if (quiet_run >= 16 && inflight_run >= 8) begin
        busy_high_checks++;
        if (sts_busy !== 1'b1) fail("sts_busy low while a record is in flight");
      end
      if (quiet_run >= 16 && idle_run >= 16) begin
        busy_low_checks++;
        if (sts_busy !== 1'b0) fail("sts_busy high with no record or table command in flight");
      end

      // Responses are always OKAY, and sts_irq follows IRQ_STATUS & IRQ_ENABLE.
      if ({cfg_bresp, cfg_rresp} !== 4'b0) fail("cfg_bresp or cfg_rresp not OKAY");
      if (quiet_run >= 16 && cycle - irq_enable_stamp >= 8) begin
        if (irq_enable_belief == 2'b00) begin
          irq_checks++;
          if (sts_irq !== 1'b0) fail("sts_irq high with IRQ_ENABLE clear");
        end
        if (irq_enable_belief == 2'b01 && irq_error_stamp < 0) begin
          irq_checks++;
          if (sts_irq !== 1'b0) fail("sts_irq high before any record left with the error flag");
        end
        if (irq_enable_belief == 2'b01 && irq_error_stamp >= 0 && cycle - irq_error_stamp >= 8) begin
          irq_checks++;
          if (sts_irq !== 1'b1) fail("sts_irq low after a record left with the error flag");
        end
      end

      if (cycle - last_progress > PROGRESS_LIMIT) fail("no handshake for too long, the bench or design hangs");
    end
    if (cycle > RUN_CYCLE_LIMIT) fail("watchdog: run cycle limit reached");
  end

  // ============================================================
  // Output ready patterns
  // ============================================================

  int          ready_kind      = 0;
  int          ready_left      = 0;
  int          ready_stall     = 0;
  int          longest_stall   = 0;
  longint      ready_low_pulses  = 0;
  longint      ready_high_pulses = 0;
  logic        ready_previous  = 1'b1;
  logic        ready_before    = 1'b1;
  int          ready_force     = 0;
  int          ready_hold      = 0;

  // Kinds: 0 random, 1 single-cycle lows, 2 single-cycle highs, 3 long stall.
  function automatic logic next_ready();
    logic ready;
    logic [31:0] draw;
    if (ready_mode == 0) return 1'b1;
    if (ready_left == 0) begin
      ready_kind = (ready_kind + 1) % 4;
      case (ready_kind)
        0: ready_left = random_range(40, 160);
        1: ready_left = random_range(40, 160);
        2: ready_left = random_range(40, 160);
        default: ready_left = (ready_mode == 1) ? random_range(200, 320) : random_range(8, 40);
      endcase
    end
    ready_left--;
    draw = random32();
    case (ready_kind)
      0: ready = (ready_mode == 1) ? draw[0] : (draw[1:0] != 2'b00);
      1: ready = !ready_previous ? 1'b1 : (draw[1:0] != 2'b00);
      2: ready = ready_previous ? 1'b0 : (draw[1:0] == 2'b00);
      default: ready = 1'b0;
    endcase
    return ready;
  endfunction

  always @(posedge clk) begin
    logic ready;
    #(drive_ns);
    ready = next_ready();
    if (ready_mode != 0) begin
      if (!ready) ready_stall++;
      else begin
        if (ready_stall > longest_stall) longest_stall = ready_stall;
        ready_stall = 0;
      end
      if (ready_before && !ready_previous && ready) ready_low_pulses++;
      if (!ready_before && ready_previous && !ready) ready_high_pulses++;
    end
    ready_before = ready_previous;
    ready_previous = ready;
    if (ready_hold > 0) begin
      out_tready = 1'b0;
      ready_hold--;
    end else case (ready_force)
      1: out_tready = 1'b0;
      2: out_tready = 1'b1;
      default: out_tready = ready;
    endcase
  end

  // ============================================================
  // Configuration clock alignment
  // ============================================================

  bit     phase_check_on       = 1'b0;
  bit     phase_expect_skew    = 1'b0;
  longint phase_changes        = 0;
  longint phase_misaligned     = 0;

  always @(cfg_awready or cfg_wready or cfg_bvalid or cfg_arready or cfg_rvalid) begin
    real offset;
    if (phase_check_on && !failed) begin
      offset = $realtime - last_fabric_rise_ns;
      phase_changes++;
      if (offset < 0.0 || offset >= period_ns / 2.0) begin
        phase_misaligned++;
        if (!phase_expect_skew)
          fail($sformatf("AXI4-Lite handshake output changed %.3f ns after a fabric rising edge", offset));
      end
    end
  end

  // ============================================================
  // AXI4-Lite master on the fabric clock
  // ============================================================

  longint axi_aw_cycle      = -1;
  longint axi_w_cycle       = -1;
  longint axi_ar_cycle      = -1;
  longint axi_w_accepts     = 0;
  longint axi_transactions  = 0;
  bit     axi_ready_always  = 1'b0;
  int     axi_wait_limit    = AXI_WAIT_LIMIT;

  task automatic wait_clock(input int count);
    repeat (count) @(posedge clk);
    #(drive_ns);
  endtask

  task automatic align_fabric();
    real offset;
    offset = $realtime - last_fabric_rise_ns;
    if (!(cycle % 2 == 0 && offset > drive_ns - 0.0005 && offset < drive_ns + 0.0005)) begin
      @(posedge fabric_clk);
      #(drive_ns);
    end
  endtask

  // Tickets keep the port fair between the driver and the side sequences.
  int     axi_ticket_next    = 0;
  int     axi_ticket_serving = 0;

  task automatic axi_lock();
    int ticket;
    ticket = axi_ticket_next;
    axi_ticket_next++;
    while (axi_ticket_serving != ticket) begin
      @(posedge fabric_clk);
      #(drive_ns);
    end
  endtask

  task automatic axi_unlock();
    axi_ticket_serving++;
  endtask

  // One write, one read, or both offered together in the same cycle.
  task automatic axi_access(input bit do_write, input logic [11:0] write_address,
                            input logic [31:0] write_data, input logic [3:0] strobes,
                            input bit do_read, input logic [11:0] read_address,
                            output logic [31:0] read_data, input bit strict, output bit ok);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    int waited;

    align_fabric();
    aw_done = !do_write;
    w_done  = !do_write;
    b_done  = !do_write;
    ar_done = !do_read;
    r_done  = !do_read;
    read_data = '0;
    ok = 1'b1;
    waited = 0;
    cfg_awvalid = do_write;
    cfg_awaddr  = write_address;
    cfg_wvalid  = do_write;
    cfg_wdata   = write_data;
    cfg_wstrb   = strobes;
    cfg_bready  = axi_ready_always;
    cfg_arvalid = do_read;
    cfg_araddr  = read_address;
    cfg_rready  = axi_ready_always;

    while (!(b_done && r_done)) begin
      @(posedge fabric_clk);
      if (cfg_awvalid && cfg_awready === 1'b1) begin
        aw_done = 1'b1;
        axi_aw_cycle = cycle;
      end
      if (cfg_wvalid && cfg_wready === 1'b1) begin
        w_done = 1'b1;
        axi_w_cycle = cycle;
        axi_w_accepts++;
      end
      if (cfg_bready && cfg_bvalid === 1'b1) begin
        b_done = 1'b1;
        if (cfg_bresp !== 2'b00 && strict) fail($sformatf("write response %b at %h", cfg_bresp, write_address));
      end
      if (cfg_arvalid && cfg_arready === 1'b1) begin
        ar_done = 1'b1;
        axi_ar_cycle = cycle;
      end
      if (cfg_rready && cfg_rvalid === 1'b1) begin
        r_done = 1'b1;
        read_data = cfg_rdata;
        if (cfg_rresp !== 2'b00 && strict) fail($sformatf("read response %b at %h", cfg_rresp, read_address));
        if ($isunknown(cfg_rdata) && strict) fail($sformatf("read data unknown at %h", read_address));
      end
      if (cfg_bvalid === 1'b1 && !cfg_bready && strict && !(aw_done && w_done))
        fail("cfg_bvalid before the write was accepted");
      if (cfg_rvalid === 1'b1 && !cfg_rready && strict && !ar_done)
        fail("cfg_rvalid before the read was accepted");
      waited++;
      #(drive_ns);
      if (waited > axi_wait_limit) begin
        if (strict) fail($sformatf("AXI4-Lite access to %h/%h never completed", write_address, read_address));
        ok = 1'b0;
        break;
      end
      cfg_awvalid = do_write && !aw_done;
      cfg_wvalid  = do_write && !w_done;
      cfg_bready  = axi_ready_always || (do_write && aw_done && w_done && !b_done);
      cfg_arvalid = do_read && !ar_done;
      cfg_rready  = axi_ready_always || (do_read && ar_done && !r_done);
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_bready  = axi_ready_always;
    cfg_arvalid = 1'b0;
    cfg_rready  = axi_ready_always;
    axi_transactions++;
    last_progress = cycle;
  endtask

  task automatic raw_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobes = 4'hF);
    logic [31:0] unused;
    bit ok;
    axi_access(1'b1, address, data, strobes, 1'b0, 12'h0, unused, 1'b1, ok);
  endtask

  task automatic raw_read(input logic [11:0] address, output logic [31:0] data);
    bit ok;
    axi_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, address, data, 1'b1, ok);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobes = 4'hF);
    axi_lock();
    raw_write(address, data, strobes);
    axi_unlock();
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    axi_lock();
    raw_read(address, data);
    axi_unlock();
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic raw_expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    raw_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // ============================================================
  // Register checks
  // ============================================================

  logic [31:0] stage_shadow [4];
  logic [127:0] rdata_belief = '0;

  // The interrupt check rests from the start of the write until 8 cycles after its response.
  task automatic set_irq_enable(input logic [1:0] enable);
    irq_enable_stamp = RUN_CYCLE_LIMIT;
    reg_write(ADDR_IRQ_ENABLE, 32'(enable));
    irq_enable_belief = enable;
    irq_enable_stamp = cycle;
  endtask

  task automatic clear_irq_status(input logic [1:0] bits);
    irq_enable_stamp = RUN_CYCLE_LIMIT;
    reg_write(ADDR_IRQ_STATUS, 32'(bits));
    if (bits[0]) irq_error_stamp = -1;
    irq_enable_stamp = cycle;
  endtask

  task automatic forget_configuration();
    if (irq_enable_belief != 2'b00) irq_enable_stamp = cycle;
    irq_enable_belief = 2'b00;
    ctrl_belief = 2'b00;
    for (int w = 0; w < 4; w++) stage_shadow[w] = '0;
    rdata_belief = '0;
  endtask

  task automatic check_reset_values(input string when, input bit with_core);
    logic [31:0] data;
    raw_expect_reg(ADDR_CTRL, 32'h0, when);
    raw_expect_reg(ADDR_ID, ID_VALUE, when);
    raw_read(ADDR_IRQ_STATUS, data);
    if (data !== 32'h0 && !(data === 32'h1 && open_records > 0))
      fail($sformatf("%s: IRQ_STATUS reads %h", when, data));
    raw_expect_reg(ADDR_IRQ_ENABLE, 32'h0, when);
    for (int w = 0; w < 4; w++) raw_expect_reg(ADDR_TABLE_DATA0 + 12'(4 * w), 32'h0, when);
    raw_expect_reg(ADDR_TABLE_ADDR, 32'h0, when);
    raw_expect_reg(ADDR_TABLE_RESULT, 32'h0, when);
    for (int w = 0; w < 4; w++) raw_expect_reg(ADDR_TABLE_RDATA0 + 12'(4 * w), 32'h0, when);
    if (with_core) begin
      raw_expect_reg(ADDR_STATUS, 32'h0, when);
      raw_expect_reg(ADDR_CNT_IN_BEATS, 32'h0, when);
      raw_expect_reg(ADDR_CNT_IN_RECS, 32'h0, when);
      raw_expect_reg(ADDR_CNT_OUT_BEATS, 32'h0, when);
      raw_expect_reg(ADDR_CNT_OUT_RECS, 32'h0, when);
      raw_expect_reg(ADDR_CNT_ERR_RECS, 32'h0, when);
      raw_expect_reg(ADDR_CNT_EXTRA_PASSES, 32'h0, when);
    end
  endtask

  // A read while beats flow lies between the extra passes of the records
  // sent before it and those of the beats accepted by its response. The
  // upper bound holds only while every beat has a pass count.
  task automatic raw_check_extra_passes(input string when);
    logic [31:0] data;
    longint low;
    low = sent_extra_passes;
    raw_read(ADDR_CNT_EXTRA_PASSES, data);
    if (longint'(data) < low || (extra_passes_known && longint'(data) > seen_extra_passes))
      fail($sformatf("%s: CNT_EXTRA_PASSES reads %0d, expected %0d to %0d",
                     when, data, low, seen_extra_passes));
  endtask

  task automatic check_register_block();
    logic [31:0] data;
    logic [31:0] unused;
    bit ok;

    axi_lock();
    check_reset_values("reset value", 1'b1);

    // read-only, unmapped and write-only addresses
    raw_write(ADDR_ID, 32'h0);
    raw_expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
    raw_expect_reg(12'h014, 32'h0, "unmapped address");
    raw_expect_reg(12'hFFC, 32'h0, "unmapped address");
    raw_expect_reg(ADDR_TABLE_CMD, 32'h0, "TABLE_CMD read");

    // byte strobes
    raw_write(ADDR_TABLE_DATA0, 32'h1122_3344);
    raw_write(ADDR_TABLE_DATA0, 32'hAABB_CCDD, 4'b0101);
    raw_expect_reg(ADDR_TABLE_DATA0, 32'h11BB_33DD, "TABLE_DATA0 after a strobed write");
    raw_write(ADDR_TABLE_DATA0, 32'h0);

    // A command without cfg_wstrb[0] must not act.
    raw_write(ADDR_TABLE_CMD, CMD_READ, 4'b1110);
    wait_clock(16);
    raw_expect_reg(ADDR_TABLE_RESULT, 32'h0, "TABLE_RESULT after a command without strobe 0");
    raw_expect_reg(ADDR_STATUS, 32'h0, "STATUS after a command without strobe 0");

    // write and read offered together
    axi_access(1'b1, ADDR_TABLE_ADDR, 32'h0001_0305, 4'hF, 1'b1, ADDR_TABLE_ADDR, data, 1'b1, ok);
    if (data !== 32'h0001_0305) fail($sformatf("read offered with a write returned %h, expected 00010305", data));
    if (axi_ar_cycle <= axi_aw_cycle) fail("read offered with a write was accepted first");
    raw_write(ADDR_TABLE_ADDR, 32'h0);
    axi_unlock();
    forget_configuration();
    $display("CHECK    registers: reset values, ID, read-only, unmapped, strobes, write then read together");
  endtask

  // ============================================================
  // Fold table
  // ============================================================

  longint table_commands = 0;

  task automatic wait_table_idle(input string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      raw_read(ADDR_STATUS, status);
      polls++;
      if (polls > TABLE_POLL_LIMIT) begin
        fail($sformatf("%s: TABLE_BUSY never fell", what));
        return;
      end
    end while (status[2]);
  endtask

  task automatic stage_set(input logic [127:0] data);
    for (int w = 0; w < 4; w++) begin
      if (stage_shadow[w] !== data[32*w +: 32]) begin
        raw_write(ADDR_TABLE_DATA0 + 12'(4 * w), data[32*w +: 32]);
        stage_shadow[w] = data[32*w +: 32];
      end
    end
  endtask

  // Every step holds the AXI4-Lite port, so the staged set cannot be disturbed.
  task automatic table_write(input int set, input logic [127:0] data, input bit all_lanes, input int lane);
    axi_lock();
    table_activity++;
    stage_set(data);
    raw_write(ADDR_TABLE_ADDR, (all_lanes ? TABLE_ALL : 32'h0) | (32'(lane) << 8) | 32'(set));
    raw_write(ADDR_TABLE_CMD, CMD_WRITE);
    wait_table_idle($sformatf("table write of set %0d", set));
    table_commands++;
    table_activity--;
    axi_unlock();
  endtask

  task automatic table_read(input int set, input int lane, output logic [127:0] data);
    logic [31:0] word;
    axi_lock();
    table_activity++;
    raw_write(ADDR_TABLE_ADDR, (32'(lane) << 8) | 32'(set));
    raw_write(ADDR_TABLE_CMD, CMD_READ);
    wait_table_idle($sformatf("table read of set %0d", set));
    raw_expect_reg(ADDR_TABLE_RESULT, 32'h1, "TABLE_RESULT after a read");
    for (int w = 0; w < 4; w++) begin
      raw_read(ADDR_TABLE_RDATA0 + 12'(4 * w), word);
      data[32*w +: 32] = word;
    end
    rdata_belief = data;
    table_commands++;
    table_activity--;
    axi_unlock();
  endtask

  task automatic check_table_set(input int set, input int lane, input string what);
    logic [127:0] data;
    table_read(set, lane, data);
    if (data !== table_mem[set])
      fail($sformatf("%s: set %0d lane %0d reads %h, image %h", what, set, lane, data, table_mem[set]));
  endtask

  // The load of the fold-table format, step for step: all four ways of
  // every set, even where staging already holds them, and the result of
  // each command read before the next set.
  task automatic load_fold_table();
    logic [31:0] result;
    longint      start;
    longint      transfers;

    start = cycle;
    transfers = axi_transactions;
    axi_lock();
    table_activity++;
    for (int s = 0; s < TABLE_SETS; s++) begin
      for (int w = 0; w < 4; w++) begin
        raw_write(ADDR_TABLE_DATA0 + 12'(4 * w), table_mem[s][32*w +: 32]);
        stage_shadow[w] = table_mem[s][32*w +: 32];
      end
      raw_write(ADDR_TABLE_ADDR, TABLE_ALL | 32'(s));
      raw_write(ADDR_TABLE_CMD, CMD_WRITE);
      wait_table_idle($sformatf("image load, set %0d", s));
      raw_read(ADDR_TABLE_RESULT, result);
      if (result !== 32'h1) fail($sformatf("image load, set %0d: TABLE_RESULT reads %h, not DONE alone", s, result));
      table_commands++;
    end
    table_activity--;
    axi_unlock();

    reg_write(ADDR_IRQ_STATUS, 32'h3);
    table_loaded = 1'b1;
    $display("TABLE    loaded 256 sets into all lanes in %0d cycles and %0d AXI4-Lite transfers, each command DONE",
             cycle - start, axi_transactions - transfers);
  endtask

  // Set index of a code point as the fold-table format gives it.
  function automatic int set_of(input logic [20:0] code);
    logic [7:0] columns [11];
    logic [7:0] hash;
    columns = '{8'h3B, 8'hAF, 8'h04, 8'h48, 8'h79, 8'h4D, 8'h9D, 8'h45, 8'h08, 8'h49, 8'h2B};
    hash = '0;
    for (int b = 0; b < 11; b++) if (code[10 + b]) hash ^= columns[b];
    return int'(code[9:2] ^ hash);
  endfunction

  // Sets most used by the run's folded text, from a rough decode of its bytes.
  int set_uses [TABLE_SETS];
  int hot_sets [16];
  int hot_count = 0;

  // In the tables run a record starts only when a table step opens the gate.
  int tables_gates = 0;
  bit tables_job_done = 1'b0;
  int gate_record = -1;
  bit records_held = 1'b0;

  // A table command waits only while every lane looks up in every cycle, which needs
  // one-pass beats with one character unit in each 8-byte group.
  int record_full_run   [MAX_RECORDS];
  int record_full_start [MAX_RECORDS];
  int longest_full_run = 0;

  task automatic find_full_runs();
    int leads [8];
    int run;
    bit full;
    logic [7:0] value;
    for (int r = 0; r < record_count; r++) begin
      record_full_run[r] = 0;
      record_full_start[r] = 0;
      run = 0;
      for (int i = record_first_beat[r]; i <= record_last_beat[r]; i++) begin
        for (int l = 0; l < 8; l++) leads[l] = 0;
        for (int p = 0; p < 64; p++) begin
          value = beat_mem[i][8*p +: 8];
          if (beat_mem[i][512 + p] && value >= 8'hC2 && value <= 8'hF4) leads[p / 8]++;
        end
        full = record_mode[r][0] && beat_mem[i][575:512] == '1;
        for (int l = 0; l < 8; l++) if (leads[l] != 1) full = 1'b0;
        run = full ? run + 1 : 0;
        if (run > record_full_run[r]) begin
          record_full_run[r] = run;
          record_full_start[r] = i - record_first_beat[r] - run + 1;
        end
      end
      if (record_full_run[r] > longest_full_run) longest_full_run = record_full_run[r];
    end
  endtask

  task automatic open_gate(input int records);
    tables_gates += records;
  endtask

  task automatic find_hot_sets();
    logic [20:0] code;
    int need;
    logic [7:0] value;
    int best;

    for (int s = 0; s < TABLE_SETS; s++) set_uses[s] = 0;
    need = 0;
    code = '0;
    for (int i = 0; i < beat_count; i++) begin
      if (beat_load(i)) break;
      if (beat_starts[i]) need = 0;
      if (!record_mode[beat_record[i]][0]) continue;
      for (int p = 0; p < 64; p++) begin
        if (!beat_mem[i][512 + p]) break;
        value = beat_mem[i][8*p +: 8];
        if (need > 0 && value[7:6] == 2'b10) begin
          code = {code[14:0], value[5:0]};
          need--;
          if (need == 0) set_uses[set_of(code)]++;
        end else begin
          need = 0;
          if (value >= 8'hC2 && value <= 8'hDF) begin code = 21'(value[4:0]); need = 1; end
          else if (value >= 8'hE0 && value <= 8'hEF) begin code = 21'(value[3:0]); need = 2; end
          else if (value >= 8'hF0 && value <= 8'hF4) begin code = 21'(value[2:0]); need = 3; end
        end
      end
    end
    hot_count = 0;
    for (int k = 0; k < 16; k++) begin
      best = -1;
      for (int s = 0; s < TABLE_SETS; s++)
        if (set_uses[s] > 0 && table_mem[s] != '0 && (best < 0 || set_uses[s] > set_uses[best])) best = s;
      if (best < 0) break;
      hot_sets[hot_count] = best;
      hot_count++;
      set_uses[best] = 0;
    end
  endtask

  // ============================================================
  // Stream driver
  // ============================================================

  task automatic offer_beat(input int i);
    offer_index = i;
    in_tdata    = beat_mem[i][511:0];
    in_tkeep    = beat_mem[i][575:512];
    in_tlast    = beat_mem[i][576];
    in_tvalid   = 1'b1;
  endtask

  task automatic wait_accept(input int i);
    int waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > INPUT_WAIT_LIMIT) begin
        fail($sformatf("input beat %0d not accepted in %0d cycles", i, INPUT_WAIT_LIMIT));
        return;
      end
    end while (in_tready !== 1'b1);
    #(drive_ns);
  endtask

  task automatic set_mode(input logic [1:0] mode);
    if (mode != ctrl_belief) begin
      reg_write(ADDR_CTRL, 32'(mode));
      ctrl_belief = mode;
      mode_writes++;
    end
  endtask

  // Once the configuration reset has acted CTRL is 0, so a mode-0 record need not wait for it.
  task automatic wait_configuration_idle(input logic [1:0] mode = 2'b11);
    while (cfg_reset_busy && !(cfg_reset_acted && mode == 2'b00)) wait_clock(1);
  endtask

  task automatic wait_drain(input string what);
    longint start;
    start = cycle;
    while (open_records > 0) begin
      wait_clock(1);
      if (cycle - start > 200000) begin
        fail($sformatf("%s: records still in flight after 200000 cycles", what));
        return;
      end
    end
  endtask

  // A core reset drops every record in flight and clears the counters.
  task automatic drop_in_flight();
    for (int r = 0; r < record_count; r++) begin
      if (record_state[r] == RECORD_OPEN) begin
        record_state[r] = RECORD_DROPPED;
        records_dropped++;
      end
    end
    open_records = 0;
    out_position = 0;
    latency_head = latency_tail;
    previous_stalled = 1'b0;
    seen_in_beats = 0;
    seen_in_records = 0;
    seen_out_beats = 0;
    seen_out_records = 0;
    seen_error_records = 0;
    seen_extra_passes = 0;
    sent_extra_passes = 0;
    extra_passes_known = 1'b1;
  endtask

  task automatic drive_stream();
    int  i;
    int  next;
    bit  skip_gap;
    int  record;

    i = 0;
    skip_gap = 1'b0;
    wait_clock(1);
    while (i < beat_count && !failed) begin
      record = beat_record[i];
      if (beat_starts[i]) begin
        record_hook(record);
        if (beat_load(i)) load_run_image(record);
        wait_configuration_idle(record_mode[record]);
        set_mode(record_mode[record]);
        if (test_name == "tables") begin
          gate_record = record;
          while (tables_gates == 0 && !tables_job_done) wait_clock(1);
          if (tables_gates > 0) tables_gates--;
          gate_record = -1;
        end
      end
      if (!skip_gap) begin
        for (int g = 0; g < beat_gap(i); g++) wait_clock(1);
      end
      skip_gap = 1'b0;
      offer_beat(i);
      wait_accept(i);
      in_tvalid = 1'b0;
      next = i + 1;
      accept_hook(i, next, skip_gap);
      i = next;
    end
    driver_done = 1'b1;
  endtask

  // The sets in which the run's image differs are written to all lanes with
  // the input stopped, after the table sequence of the tables run has ended,
  // and read back from two lanes.
  task automatic load_run_image(input int record);
    int changed;
    records_held = 1'b1;
    while (test_name == "tables" && !tables_job_done && !failed) wait_clock(1);
    records_held = 1'b0;
    wait_drain("run's image load");
    changed = 0;
    for (int s = 0; s < TABLE_SETS; s++) begin
      if (image_mem[s] != table_mem[s]) begin
        table_write(s, image_mem[s], 1'b1, 0);
        table_mem[s] = image_mem[s];
        check_table_set(s, 0, "after the run's image was loaded");
        check_table_set(s, 7, "after the run's image was loaded");
        changed++;
      end
    end
    $display("TABLE    run's image: %0d sets written to all lanes before record %0d", changed, record);
  endtask

  // ============================================================
  // Resets
  // ============================================================

  task automatic power_up_reset(input int length);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    while (cycle < length - 1) @(posedge clk);
    #(drive_ns);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_clock(8);
    live = 1'b1;
    phase_check_on = 1'b1;
    last_progress = cycle;
    $display("RESET    both resets held for %0d cycles from power-up", length);
  endtask

  task automatic release_after(input int length);
    repeat (length) @(posedge clk);
    while (cycle % 2 != 0) @(posedge clk);
    #(drive_ns);
  endtask

  // Core reset in mid-traffic, with an AXI4-Lite request for a core resource offered during it.
  int  core_job_kind = 0;

  task automatic core_reset_job();
    logic [31:0] data;
    logic [127:0] set_data;
    int set;
    longint release_seen;
    jobs++;
    release_seen = core_release_cycle;
    wait_clock(6);
    axi_lock();
    if (core_job_kind == 1) begin
      // CTRL lives in the configuration domain, so its write must not wait.
      raw_write(ADDR_CTRL, 32'(ctrl_belief));
      if (core_release_cycle != release_seen) fail("CTRL write held until the core reset ended");
      raw_read(ADDR_STATUS, data);
      if (!data[1]) fail("STATUS.CORE_RESET low during the core reset");
      raw_read(ADDR_CNT_IN_BEATS, data);
      if (core_release_cycle == release_seen || axi_ar_cycle <= core_release_cycle)
        fail("counter read accepted during the core reset");
      if (longint'(data) > seen_in_beats) fail($sformatf("CNT_IN_BEATS %0d after the core reset", data));
      raw_check_extra_passes("first read after the core reset");
      raw_expect_reg(ADDR_CTRL, 32'(ctrl_belief), "CTRL after a core reset");
      $display("CHECK    core reset: CTRL write accepted during it, STATUS.CORE_RESET set, counter read held until the reset ended, CNT_EXTRA_PASSES cleared, CTRL kept");
    end else begin
      set = (hot_count > 0) ? hot_sets[0] : 1;
      raw_write(ADDR_TABLE_ADDR, (32'h5 << 8) | 32'(set));
      table_activity++;
      raw_write(ADDR_TABLE_CMD, CMD_READ);
      if (axi_w_cycle <= core_release_cycle || core_release_cycle == release_seen)
        fail("TABLE_CMD accepted during the core reset");
      wait_table_idle("table read after a core reset");
      raw_expect_reg(ADDR_TABLE_RESULT, 32'h1, "TABLE_RESULT after a core reset");
      for (int w = 0; w < 4; w++) begin
        raw_read(ADDR_TABLE_RDATA0 + 12'(4 * w), data);
        set_data[32*w +: 32] = data;
      end
      rdata_belief = set_data;
      table_activity--;
      if (table_loaded && set_data !== table_mem[set])
        fail($sformatf("set %0d lane 5 reads %h after a core reset, image %h", set, set_data, table_mem[set]));
      $display("CHECK    core reset: TABLE_CMD held until the reset ended, fold table kept");
    end
    axi_unlock();
    jobs--;
  endtask

  task automatic core_reset_in_traffic(input int length, input int kind);
    rst_n = 1'b0;
    core_resets++;
    core_job_kind = kind;
    if (kind != 0) begin
      fork
        core_reset_job();
      join_none
    end
    release_after(length);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    drop_in_flight();
    fork
      sample_offer(1'b1);
    join_none
  endtask

  // Configuration reset while the stream runs, then an access in the first cycle after it.
  int cfg_job_length = 16;
  bit offered_after_release = 1'b0;

  task automatic sample_offer(input bit report);
    @(posedge clk);
    offered_after_release = in_tvalid;
    if (report && offered_after_release)
      $display("RESET    input beat offered in the first cycle after the core reset");
    else if (report)
      $display("RESET    no input beat in the first cycle after the core reset, CTRL written first");
  endtask

  task automatic cfg_reset_job();
    logic [31:0] data;
    bit offered;
    jobs++;
    cfg_reset_busy = 1'b1;
    axi_lock();
    cfg_rst_n = 1'b0;
    cfg_resets++;
    wait_clock(7);
    ctrl_belief = 2'b00;
    cfg_reset_acted = 1'b1;
    release_after(cfg_job_length - 7);
    cfg_rst_n = 1'b1;
    forget_configuration();
    fork
      sample_offer(1'b0);
    join_none
    check_reset_values("after a configuration reset", 1'b0);
    axi_unlock();
    cfg_reset_acted = 1'b0;
    cfg_reset_busy = 1'b0;
    if (offered_after_release)
      $display("CHECK    configuration reset in traffic: CTRL reads 0 in the first access after it, registers at reset values, input beat offered in the first cycle after");
    else
      $display("CHECK    configuration reset in traffic: CTRL reads 0 in the first access after it, registers at reset values");
    jobs--;
  endtask

  // Both or either reset at a given length, from a fabric edge or the cycle after one.
  task automatic pulse_resets(input bit core, input bit configuration, input int length, input bit odd_start);
    logic [31:0] data;
    bit held;
    axi_lock();
    while ((cycle % 2 == 0) == odd_start) @(posedge clk);
    #(drive_ns);
    if (core) rst_n = 1'b0;
    if (configuration) cfg_rst_n = 1'b0;

    // With the core reset alone, CNT_EXTRA_PASSES is read from the fourth
    // cycle on, once the reset has acted, and must wait for its end.
    held = core && !configuration;
    fork
      begin
        repeat (length) @(posedge clk);
        #(drive_ns);
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        if (core) core_release_cycle = cycle;
      end
      if (held) begin
        wait_clock(4);
        raw_read(ADDR_CNT_EXTRA_PASSES, data);
      end
    join
    if (core) begin
      core_resets++;
      drop_in_flight();
    end
    if (configuration) begin
      cfg_resets++;
      forget_configuration();
    end
    if (held) begin
      if (axi_ar_cycle <= core_release_cycle) fail("CNT_EXTRA_PASSES read accepted during the core reset");
      if (data !== 32'h0) fail($sformatf("CNT_EXTRA_PASSES reads %h in the first access after a core reset", data));
    end
    raw_expect_reg(ADDR_CTRL, 32'(ctrl_belief), "CTRL in the first access after a reset");
    if (core && !held) raw_expect_reg(ADDR_CNT_EXTRA_PASSES, 32'h0, "after a core reset with the configuration reset");
    if (configuration) check_reset_values("after an 8-cycle configuration reset", 1'b0);
    axi_unlock();
  endtask

  // ============================================================
  // Run hooks
  // ============================================================

  int  core_first_beat   = -1;
  int  cfg_beat          = -1;
  int  core_second_beat  = -1;
  int  reset_min_step    = 0;

  // A core reset cut where the next record keeps the mode, so its first beat needs no CTRL write.
  function automatic int pick_core_beat(input int from);
    int record;
    for (int i = from; i < beat_count; i++) begin
      record = beat_record[i];
      if (!beat_last(i) && record + 1 < record_count && record_mode[record + 1] == record_mode[record])
        return i;
    end
    for (int i = from; i < beat_count; i++)
      if (!beat_last(i)) return i;
    return -1;
  endfunction

  // The configuration reset goes where the most beats follow without a CTRL write,
  // which is the rest of the record and the mode-0 records after it.
  function automatic int pick_configuration_beat(input int from, input int to);
    int best;
    int best_score;
    int score;
    int record;
    best = -1;
    best_score = -1;
    for (int i = from; i < to && i < beat_count; i++) begin
      if (beat_last(i)) continue;
      record = beat_record[i];
      score = record_last_beat[record] - i;
      for (int k = record + 1; k < record_count && record_mode[k] == 2'b00; k++)
        score += record_last_beat[k] - record_first_beat[k] + 1;
      if (score > best_score) begin
        best = i;
        best_score = score;
      end
    end
    return best;
  endfunction

  task automatic plan_resets();
    int after_first;
    core_first_beat = pick_core_beat(beat_count / 5);
    if (core_first_beat < 0) begin
      fail("resets: the case has no record of two or more beats");
      return;
    end
    after_first = record_last_beat[beat_record[core_first_beat]] + 1;
    cfg_beat = pick_configuration_beat(after_first > 2 * beat_count / 5 ? after_first : 2 * beat_count / 5,
                                       3 * beat_count / 4);
    if (cfg_beat < 0) begin
      fail("resets: no record left for the configuration reset");
      return;
    end
    for (int k = beat_record[cfg_beat] + 1; k < record_count && record_mode[k] == 2'b00; k++)
      after_first = record_last_beat[k] + 1;
    if (after_first < record_last_beat[beat_record[cfg_beat]] + 1)
      after_first = record_last_beat[beat_record[cfg_beat]] + 1;
    core_second_beat = pick_core_beat(after_first > 3 * beat_count / 4 ? after_first : 3 * beat_count / 4);
    if (core_second_beat < 0) core_second_beat = pick_core_beat(after_first);
    if (core_second_beat < 0) fail("resets: no record left for the second core reset");
  endtask

  task automatic accept_hook(input int i, inout int next, inout bit skip_gap);
    int record;
    record = beat_record[i];

    if (test_name == "mode_change" && beat_starts[i] && !beat_last(i)) begin
      // CTRL written in mid-record must leave this record alone.
      set_mode(record_mode[record] ^ (table_loaded ? 2'b11 : 2'b10));
    end

    if (test_name == "resets") begin
      if (i == core_first_beat || i == core_second_beat) begin
        wait_configuration_idle();
        core_reset_in_traffic(24, i == core_first_beat ? 1 : 2);
        next = beat_last(i) ? i + 1 : record_last_beat[record] + 1;
        skip_gap = 1'b1;
        $display("RESET    core reset after input beat %0d, record %0d cut", i, record);
      end
      if (i == cfg_beat) begin
        cfg_job_length = 16;
        fork
          cfg_reset_job();
        join_none
        $display("RESET    configuration reset after input beat %0d, in record %0d", i, record);
      end
    end
  endtask

  // The model's count over its own beats, read before the bench's records
  // start. In utf16_ascii it must equal what the input estimate gives.
  task automatic check_model_extra_passes(input int record);
    longint estimated = 0;
    int     halves;
    if (test_name == "utf16_ascii") begin
      for (int i = 0; i < record_first_beat[record]; i++) begin
        halves = ($countones(beat_mem[i][575:512]) + 31) / 32;
        estimated += (halves > 1) ? halves - 1 : 0;
      end
      if (estimated != seen_extra_passes)
        fail($sformatf("utf16_ascii: the model gives %0d extra passes, the estimate %0d",
                       seen_extra_passes, estimated));
    end
    expect_reg(ADDR_CNT_EXTRA_PASSES, 32'(seen_extra_passes), "CNT_EXTRA_PASSES before the bench's records");
    $display("CHECK    extra passes: CNT_EXTRA_PASSES reads the model's %0d before the bench's records",
             seen_extra_passes);
  endtask

  task automatic record_hook(input int record);
    int quarter;
    // The throttle model follows runs of records whose estimates the case
    // files state, each from an empty pipeline.
    if (beat_passes[record_first_beat[record]] > 0 && !throttle_on) begin
      wait_drain("throttle model");
      start_throttle_model();
    end
    if (beat_passes[record_first_beat[record]] == 0 && throttle_on) throttle_on = 1'b0;
    if (backlog_next < backlog_count && record == backlog_first[backlog_next]) begin
      wait_drain("stall stream");
      ready_force = 2;
      backlog_now = backlog_next;
      backlog_next++;
      fork
        backlog_job();
      join_none
    end
    if (record == built_first_record) begin
      wait_drain("bench records");
      check_model_extra_passes(record);
      if (test_name == "utf16_ascii") start_throttle_model();
      if (test_name == "backpressure") begin
        fork
          stall_job();
        join_none
      end
    end
    if (test_name != "reset_min") return;
    quarter = record_count / 5;
    if (reset_min_step == 0 && record >= quarter) begin
      wait_drain("reset_min");
      pulse_resets(1'b1, 1'b0, 8, 1'b0);
      $display("RESET    core reset alone for 8 cycles");
      reset_min_step = 1;
    end
    if (reset_min_step == 1 && record >= 2 * quarter) begin
      wait_drain("reset_min");
      pulse_resets(1'b0, 1'b1, 8, 1'b0);
      pulse_resets(1'b0, 1'b1, 8, 1'b1);
      $display("RESET    configuration reset alone for 8 cycles, from both clk phases");
      reset_min_step = 2;
    end
    if (reset_min_step == 2 && record >= 3 * quarter) begin
      wait_drain("reset_min");
      pulse_resets(1'b1, 1'b1, 8, 1'b0);
      pulse_resets(1'b1, 1'b1, 8, 1'b1);
      $display("RESET    both resets together for 8 cycles, from both clk phases");
      reset_min_step = 3;
    end
    if (reset_min_step == 3 && record >= 4 * quarter) begin
      wait_drain("reset_min");
      table_command_sweep();
      reset_min_step = 4;
    end
  endtask

  // ============================================================
  // Output stalls over the bench's one-beat records
  // ============================================================

  int stall_episodes  = 0;
  int stall_most_open = 0;

  // out_tready stays low until the input has stopped for 16 cycles, then
  // for 64 more, so every buffer entry is written and read back after a stall.
  task automatic stall_job();
    longint start;
    jobs++;
    while (!driver_done && !failed) begin
      ready_force = 1;
      start = cycle;
      while (!driver_done && (cycle - last_accept_cycle < 16 || cycle - start < 16)) begin
        wait_clock(1);
        if (cycle - start > 1000) begin
          fail("the input never stopped with out_tready held low");
          break;
        end
      end
      if (open_records > stall_most_open) stall_most_open = open_records;
      wait_clock(64);
      stall_episodes++;
      ready_force = 2;
      wait_clock(24);
    end
    ready_force = 0;
    jobs--;
  endtask

  // ============================================================
  // Input rate after one output stall
  // ============================================================

  // Each stream starts from a drained block with out_tready high and the
  // input offered in every cycle. After BACKLOG_WARM cycles out_tready is
  // low once for the stream's stall, and from BACKLOG_SETTLE cycles after
  // it rose the input must take a beat in each of BACKLOG_WINDOW cycles.
  task automatic backlog_job();
    int     stream;
    longint start_in;
    longint start_out;
    longint window_in;
    longint window_out;
    longint accepted;
    longint sent;
    longint in_flight;
    string  line;

    jobs++;
    stream = backlog_now;
    start_in = total_in_beats;
    start_out = beats_checked;
    while (total_in_beats == start_in && !failed) wait_clock(1);
    wait_clock(BACKLOG_WARM);
    ready_hold = backlog_stall[stream];

    // the first edge that samples out_tready high after the stall
    do @(posedge clk); while (out_tready !== 1'b0 && !failed);
    do @(posedge clk); while (out_tready !== 1'b1 && !failed);
    repeat (BACKLOG_SETTLE - 1) @(posedge clk);
    #(drive_ns);
    window_in = total_in_beats;
    window_out = beats_checked;
    repeat (BACKLOG_WINDOW) @(posedge clk);
    #(drive_ns);
    accepted = total_in_beats - window_in;
    sent = beats_checked - window_out;
    in_flight = (total_in_beats - start_in) - (beats_checked - start_out);

    if (total_in_beats - start_in >= backlog_beats[stream])
      fail($sformatf("stall stream %0d ran out of input beats before its window closed", stream));
    line = $sformatf("CTRL 0x%0h, out_tready low for %0d cycles: %0d beats in and %0d out in the %0d cycles from %0d cycles after it rose, %0d beats in flight at the end",
                     record_mode[backlog_first[stream]], backlog_stall[stream], accepted, sent,
                     BACKLOG_WINDOW, BACKLOG_SETTLE, in_flight);
    $display("BACKLOG  %s", line);
    if (accepted != BACKLOG_WINDOW) begin
      if (backlog_misses == 0) backlog_miss = line;
      backlog_misses++;
    end
    backlog_done++;
    jobs--;
  endtask

  // ============================================================
  // Table command cut by a core reset in every cycle of its transfer
  // ============================================================

  // A negative offset drops rst_n before the write's handshake. At -1 it falls
  // in the first cycle of cfg_wready, so the command is issued just as the
  // reset reaches the core and waits ungranted until the reset ends it. At -2
  // it falls a cycle earlier and the reset meets the handshake itself.
  task automatic reset_after_accept(input longint accepts_before, input int offset, input int length);
    if (offset < 0) begin
      do begin
        @(posedge clk);
        #(drive_ns / 2.0);
      end while ((offset == -1) ? (cfg_wready !== 1'b1) : (cfg_awvalid !== 1'b1));
    end else begin
      while (axi_w_accepts == accepts_before) begin
        @(posedge clk);
        #(drive_ns / 2.0);
      end
      if (offset == 0) #(drive_ns / 2.0);
      else begin
        repeat (offset) @(posedge clk);
        #(drive_ns);
      end
    end
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(drive_ns);
    rst_n = 1'b1;
    core_resets++;
    core_release_cycle = cycle;
    drop_in_flight();
  endtask

  task automatic table_command_sweep();
    logic [127:0] changed;
    logic [127:0] data;
    logic [31:0]  result;
    logic [31:0]  word;
    longint       accepts;
    int           set;
    int           lane;
    int           cancelled;
    int           completed;
    int           wrong;
    string        pattern;

    set = (hot_count > 0) ? hot_sets[0] : 3;
    cancelled = 0;
    completed = 0;
    wrong = 0;
    pattern = "";
    for (int offset = -2; offset <= 20; offset++) begin
      lane = (offset + 8) % 8;
      changed = table_mem[set] ^ {4{32'h0005_A5A5}};
      axi_lock();
      table_activity++;
      stage_set(changed);
      raw_write(ADDR_TABLE_ADDR, (32'(lane) << 8) | 32'(set));
      accepts = axi_w_accepts;
      fork
        raw_write(ADDR_TABLE_CMD, CMD_WRITE);
        reset_after_accept(accepts, offset, 8);
      join
      wait_table_idle($sformatf("table write cut by a core reset %0d cycles after TABLE_CMD", offset));
      raw_read(ADDR_TABLE_RESULT, result);
      if (!result[0]) fail($sformatf("TABLE_RESULT %h without DONE after a core reset at offset %0d", result, offset));
      raw_write(ADDR_TABLE_ADDR, (32'(lane) << 8) | 32'(set));
      raw_write(ADDR_TABLE_CMD, CMD_READ);
      wait_table_idle("table read after the sweep step");
      raw_expect_reg(ADDR_TABLE_RESULT, 32'h1, "TABLE_RESULT of the read-back after a sweep step");
      for (int w = 0; w < 4; w++) begin
        raw_read(ADDR_TABLE_RDATA0 + 12'(4 * w), word);
        data[32*w +: 32] = word;
      end
      rdata_belief = data;
      if (result[1]) begin
        cancelled++;
        if (data === table_mem[set]) pattern = {pattern, "C"};
        else begin
          pattern = {pattern, "X"};
          wrong++;
          $display("DETAIL   offset %0d: write reported cancelled, set %0d lane %0d reads %h, unchanged would be %h",
                   offset, set, lane, data, table_mem[set]);
        end
      end else begin
        completed++;
        if (data === changed) pattern = {pattern, "D"};
        else begin
          pattern = {pattern, "L"};
          wrong++;
          $display("DETAIL   offset %0d: write reported done, set %0d lane %0d reads %h, written %h",
                   offset, set, lane, data, changed);
        end
      end
      stage_set(table_mem[set]);
      raw_write(ADDR_TABLE_CMD, CMD_WRITE);
      wait_table_idle("table restore after the sweep step");
      table_activity--;
      axi_unlock();
    end
    $display("SWEEP    outcome per offset -2 to 20 (D done, C cancelled, X cancelled but written, L done but not written): %s",
             pattern);
    if (wrong > 0) fail($sformatf("%0d table commands cut by a core reset broke the cancel rule", wrong));
    if (cancelled == 0) fail("no table command of the reset sweep was cancelled");
    for (int l = 0; l < 8; l++) check_table_set(set, l, "after the reset sweep");
    $display("CHECK    table command with a core reset at offsets -2 to 20 cycles: %0d done, %0d cancelled, nothing hangs",
             completed, cancelled);
  endtask

  // ============================================================
  // Table traffic run
  // ============================================================

  task automatic tables_job();
    logic [127:0] data;
    logic [31:0]  status;
    logic [31:0]  word;
    int           set;
    int           record;
    int           tries;
    int           conclusive;
    int           lanes [4];
    jobs++;
    lanes = '{0, 3, 6, 7};

    set_irq_enable(2'b10);

    // TABLE_CMD while TABLE_BUSY is ignored
    conclusive = 0;
    tries = 0;
    while (conclusive == 0 && tries < 40 && !driver_done && !records_held && hot_count > 0) begin
      // let records pass until one that keeps every lane busy waits at the gate
      while (!driver_done && !records_held && longest_full_run > 0 &&
             !(gate_record >= 0 && record_full_run[gate_record] * 4 >= longest_full_run * 3)) begin
        if (gate_record >= 0 && tables_gates == 0) open_gate(1);
        wait_clock(1);
      end
      if (driver_done || records_held) break;
      record = gate_record;
      set = hot_sets[tries % hot_count];
      if (table_mem[set] == rdata_belief) begin
        tries++;
        continue;
      end
      axi_lock();
      table_activity++;
      stage_set(table_mem[set]);
      raw_write(ADDR_TABLE_ADDR, TABLE_ALL | (32'h2 << 8) | 32'(set));
      open_gate(1);

      // The write takes about four cycles to be accepted, so it lands on the busy stretch.
      if (record >= 0 && record_full_start[record] > 4) wait_clock(record_full_start[record] - 4);
      raw_write(ADDR_TABLE_CMD, CMD_WRITE);
      raw_write(ADDR_TABLE_CMD, CMD_READ);
      raw_read(ADDR_STATUS, status);
      wait_table_idle("table write during traffic");
      for (int w = 0; w < 4; w++) begin
        raw_read(ADDR_TABLE_RDATA0 + 12'(4 * w), word);
        data[32*w +: 32] = word;
      end
      if (status[2]) begin
        conclusive++;
        if (data !== rdata_belief) fail("TABLE_CMD written while TABLE_BUSY was high was not ignored");
      end else begin
        rdata_belief = data;
      end
      table_activity--;
      axi_unlock();
      tries++;
    end
    if (conclusive == 0) begin
      fail($sformatf("tables: in %0d tries no table command was still busy when the next one arrived (longest run of one-pass beats with a lookup in every lane: %0d)",
                     tries, longest_full_run));
      tables_job_done = 1'b1;
    end
    else $display("CHECK    tables: TABLE_CMD while TABLE_BUSY ignored (%0d of %0d tries conclusive)",
                  conclusive, tries);

    // TABLE_DATA rewritten while the command waits
    for (int k = 0; k < 3 && k < hot_count; k++) begin
      set = hot_sets[k];
      axi_lock();
      table_activity++;
      stage_set(table_mem[set]);
      raw_write(ADDR_TABLE_ADDR, TABLE_ALL | 32'(set));
      open_gate(1);
      raw_write(ADDR_TABLE_CMD, CMD_WRITE);
      stage_set(~table_mem[set]);
      wait_table_idle("table write with the staging rewritten");
      table_activity--;
      axi_unlock();
      check_table_set(set, k * 3 % 8, "after TABLE_DATA was rewritten while the command waited");
    end
    $display("CHECK    tables: a command keeps its copy when TABLE_DATA is rewritten");

    // sets rewritten with the same contents
    for (int k = 0; k < hot_count; k++) begin
      open_gate(1);
      table_write(hot_sets[k], table_mem[hot_sets[k]], 1'b1, 0);
    end
    $display("CHECK    tables: %0d sets in use rewritten during traffic", hot_count);

    // read-back
    for (int k = 0; k < 6; k++) begin
      set = (k < hot_count) ? hot_sets[k] : k * 41;
      for (int l = 0; l < 2; l++) begin
        open_gate(1);
        check_table_set(set, lanes[(k + l) % 4], "read-back during traffic");
      end
    end
    check_table_set(0, 1, "read-back");
    check_table_set(255, 4, "read-back");
    $display("CHECK    tables: read-back of 14 set and lane pairs equals the image");

    // TABLE_DONE interrupt
    expect_reg(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after table commands");
    wait_clock(4);
    if (sts_irq !== 1'b1) fail("sts_irq low with TABLE_DONE set and enabled");
    clear_irq_status(2'b10);
    expect_reg(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing TABLE_DONE");
    wait_clock(4);
    if (sts_irq !== 1'b0) fail("sts_irq high after TABLE_DONE was cleared");
    set_irq_enable(2'b00);
    $display("CHECK    tables: TABLE_DONE sets IRQ_STATUS and sts_irq, write 1 clears both");
    tables_job_done = 1'b1;
    jobs--;
  endtask

  // ============================================================
  // Status and interrupt run
  // ============================================================

  task automatic status_job();
    logic [31:0] status;
    longint issued;
    int conclusive;
    int tries;
    jobs++;
    conclusive = 0;
    tries = 0;
    while (conclusive == 0 && tries < 200 && !driver_done) begin
      if (inflight_run >= 8) begin
        issued = cycle;
        reg_read(ADDR_STATUS, status);
        if (inflight_run > cycle - issued + 8) begin
          conclusive++;
          if (!status[0]) fail("STATUS.BUSY low while a record was in flight");
        end
        tries++;
      end else wait_clock(1);
    end
    if (conclusive == 0) fail("status: no STATUS read fell wholly inside a record");
    else $display("CHECK    status: STATUS.BUSY high during a record");
    jobs--;
  endtask

  // ============================================================
  // Clock phase run
  // ============================================================

  task automatic phase_demo();
    logic [31:0] data;
    logic [31:0] unused;
    bit ok;
    longint aligned_changes;
    wait_drain("phase");
    aligned_changes = phase_changes;
    axi_lock();

    // The divider's phase moves by one clk cycle, so cfg_clk follows the fabric by one cycle.
    phase_check_on = 1'b0;
    phase_specified = 1'b0;
    wait_clock(4);
    cfg_rst_n = 1'b0;
    wait_clock(8);
    cfg_rst_n = 1'b1;
    wait_clock(4);
    phase_misaligned = 0;
    phase_expect_skew = 1'b1;
    phase_check_on = 1'b1;

    // The block answers one fabric edge early here, so bready and rready stay high.
    axi_ready_always = 1'b1;
    axi_wait_limit = 64;
    for (int k = 0; k < 4; k++) begin
      axi_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, ADDR_ID, data, 1'b0, ok);
      axi_access(1'b1, ADDR_IRQ_ENABLE, 32'h0, 4'hF, 1'b0, 12'h0, unused, 1'b0, ok);
    end
    wait_clock(4);
    phase_check_on = 1'b0;
    phase_expect_skew = 1'b0;
    axi_ready_always = 1'b0;
    cfg_bready = 1'b0;
    cfg_rready = 1'b0;
    axi_wait_limit = AXI_WAIT_LIMIT;
    if (phase_misaligned == 0) fail("phase: the check saw no change off the fabric edges with clk_phase in the other phase");
    else $display("CHECK    phase: with clk_phase in the other phase the check caught %0d handshake changes off the fabric edges, as it must",
                  phase_misaligned);

    // back to the specified phase
    phase_specified = 1'b1;
    wait_clock(4);
    cfg_rst_n = 1'b0;
    wait_clock(8);
    cfg_rst_n = 1'b1;
    cfg_resets += 2;
    forget_configuration();
    wait_clock(4);
    phase_check_on = 1'b1;
    raw_expect_reg(ADDR_ID, ID_VALUE, "ID after returning to the specified phase");
    raw_expect_reg(ADDR_CTRL, 32'h0, "CTRL after returning to the specified phase");
    axi_unlock();
    $display("CHECK    phase: %0d handshake changes in the specified phase, all on fabric rising edges",
             aligned_changes);
  endtask

  // ============================================================
  // End of run
  // ============================================================

  task automatic finish_run();
    logic [31:0] data;
    int settle;
    wait_drain("end of run");
    settle = 0;
    while (jobs > 0 && settle < 400000) begin
      wait_clock(1);
      settle++;
    end
    if (jobs > 0) fail("side sequences never finished");
    wait_drain("end of run");
    if (test_name == "phase") phase_demo();
    wait_clock(64);
    if (failed) return;

    // every record checked or dropped by a core reset
    for (int r = 0; r < record_count; r++) begin
      if (record_state[r] == RECORD_WAITING) fail($sformatf("record %0d was never sent", r));
      else if (record_state[r] == RECORD_OPEN) fail($sformatf("record %0d never completed", r));
    end
    if (latency_head != latency_tail) fail("first bytes still expected at the end of the run");

    // counters
    axi_lock();
    raw_expect_reg(ADDR_CNT_IN_BEATS, 32'(seen_in_beats), "CNT_IN_BEATS");
    raw_expect_reg(ADDR_CNT_IN_RECS, 32'(seen_in_records), "CNT_IN_RECORDS");
    raw_expect_reg(ADDR_CNT_OUT_BEATS, 32'(seen_out_beats), "CNT_OUT_BEATS");
    raw_expect_reg(ADDR_CNT_OUT_RECS, 32'(seen_out_records), "CNT_OUT_RECORDS");
    raw_expect_reg(ADDR_CNT_ERR_RECS, 32'(seen_error_records), "CNT_ERROR_RECORDS");
    if (test_name == "workload" && seen_extra_passes != 0)
      fail($sformatf("workload: the model gives %0d extra passes for peak-eligible text", seen_extra_passes));
    if (extra_passes_known) raw_expect_reg(ADDR_CNT_EXTRA_PASSES, 32'(seen_extra_passes), "CNT_EXTRA_PASSES");
    else raw_check_extra_passes("CNT_EXTRA_PASSES after the bench's records");
    raw_expect_reg(ADDR_STATUS, 32'h0, "STATUS when idle");
    axi_unlock();
    if (sts_busy !== 1'b0) fail("sts_busy high when idle");
    $display("CHECK    counters: in %0d beats %0d records, out %0d beats %0d records, %0d error records",
             seen_in_beats, seen_in_records, seen_out_beats, seen_out_records, seen_error_records);
    if (extra_passes_known)
      $display("CHECK    extra passes: CNT_EXTRA_PASSES reads the model's %0d", seen_extra_passes);
    else
      $display("CHECK    extra passes: CNT_EXTRA_PASSES at least the model's %0d, the bench's records have no pass count",
               seen_extra_passes);

    if (test_name == "illformed") begin
      if (error_records == 0) fail("illformed: no record carried the error flag");
      expect_reg(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after error records");
      wait_clock(4);
      if (sts_irq !== 1'b1) fail("sts_irq low with ERROR_RECORD set and enabled");
      clear_irq_status(2'b01);
      expect_reg(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing ERROR_RECORD");
      wait_clock(4);
      if (sts_irq !== 1'b0) fail("sts_irq high after ERROR_RECORD was cleared");
      $display("CHECK    interrupt: ERROR_RECORD sets IRQ_STATUS and sts_irq, write 1 clears both");
    end
    if (test_name == "illformed")
      $display("CHECK    error offsets: the first ill-formed byte at each of the 64 beat positions, and in a second beat");
    if (test_name == "utf16_ascii") begin
      int spans = 0;
      for (int i = 0; i < MAX_BEATS; i++) if (rate_span_start(i)) spans++;
      if (spans == 0 || rate_spans != spans)
        fail($sformatf("utf16_ascii: %0d rate spans seen, %0d marked in the case file", rate_spans, spans));
      $display("CHECK    rate: %0d spans of marked beats at their estimated passes in cycles a beat or less", rate_spans);
    end
    if (test_name == "utf16_ascii" || test_name == "illformed") begin
      if (throttle_checks == 0 || throttle_low_checks == 0)
        fail($sformatf("%s: in_tready was never compared with the throttle model", test_name));
      $display("CHECK    throttle: in_tready high in %0d cycles in which at most 3 stage 3 cycles were owed and low in %0d in which more were or the skid buffer held a beat",
               throttle_checks, throttle_low_checks);
    end
    if (backlog_count > 0) begin
      if (backlog_done != backlog_count)
        fail($sformatf("backlog: %0d of %0d stall streams measured", backlog_done, backlog_count));
      else if (backlog_misses > 0)
        fail($sformatf("backlog: %0d of %0d stall streams below one beat per cycle, first %s",
                       backlog_misses, backlog_count, backlog_miss));
      else
        $display("CHECK    backlog: after each of %0d output stalls the input took a beat in each of %0d cycles",
                 backlog_count, BACKLOG_WINDOW);
    end
    if (test_name == "backpressure") begin
      if (stall_episodes < 8) fail($sformatf("backpressure: only %0d stalls over the bench's records", stall_episodes));
      $display("CHECK    stalls: %0d stalls over %0d one-beat records with partial beats, up to %0d records in flight",
               stall_episodes, built_records, stall_most_open);
    end
    if (failed) return;

    $display("CHECK    stream: %0d records, %0d bytes in %0d output beats match the expected streams (%0d dropped by core resets)",
             records_checked, bytes_checked, beats_checked, records_dropped);
    $display("CHECK    beats: tkeep contiguous, tlast and tuser per record, %0d flush beats, %0d empty last beats",
             flush_beats, empty_last_beats);
    $display("CHECK    handshake: output held over %0d stalled cycles, ready and valid low in every reset",
             stalled_cycles);
    $display("CHECK    status: sts_busy high in %0d cycles and low in %0d cycles as expected, sts_irq right in %0d cycles",
             busy_high_checks, busy_low_checks, irq_checks);
    if (test_name != "phase")
      $display("CHECK    phase: %0d handshake changes, all on fabric rising edges", phase_changes);
    if (ready_mode != 0)
      $display("CHECK    out_tready: longest stall %0d cycles, %0d single-cycle lows, %0d single-cycle highs",
               longest_stall, ready_low_pulses, ready_high_pulses);
    $display("CHECK    input: %0d beats accepted right behind another, none behind any of the %0d long beats or a beat of more than 5 passes",
             back_to_back, long_beats);
    if (settle_windows > 0)
      $display("SETTLE   %0d quiet windows settled, worst %0d cycles after the last beat, limit %0d checked; %0d cut before settling",
               settle_windows, settle_worst, SETTLE_LIMIT, settle_cut);
    else
      $display("SETTLE   no quiet window settled, so the limit of %0d cycles was not reached; %0d cut before settling",
               SETTLE_LIMIT, settle_cut);
    if (latency_checked)
      $display("LATENCY  worst first-byte latency %0d cycles over %0d beats, limit %0d checked",
               worst_latency, latency_samples, LATENCY_LIMIT);
    else
      $display("LATENCY  worst first-byte latency %0d cycles over %0d beats, not checked because out_tready is random",
               worst_latency, latency_samples);
    for (int s = 0; s < stream_count; s++) begin
      string order;
      order = stream_random[s] ? "random" : "fixed";
      if (!latency_checked) fail($sformatf("latency stream %0d runs with a random out_tready", s));
      else if (stream_samples[s] == 0) fail($sformatf("latency stream %0d gave no first byte", s));
      else
        $display("LATENCY  stream %0d: CTRL 0x%0h, %s order, %0d beats in %0d records, worst first-byte latency %0d cycles over %0d beats",
                 s, stream_mode[s], order, stream_beats[s],
                 stream_end_record[s] - stream_first_record[s], stream_worst[s], stream_samples[s]);
    end
    $display("SUMMARY  %0d cycles, %0d AXI4-Lite transfers, %0d table commands, %0d CTRL writes, %0d core and %0d configuration resets",
             cycle, axi_transactions, table_commands, mode_writes, core_resets, cfg_resets);

    if (test_name == "workload") begin
      real rate;
      if (last_accept_cycle - first_accept_cycle + 1 != total_in_beats) begin
        fail($sformatf("workload: %0d beats of peak-eligible text took %0d cycles, a bubble drops the rate below 68.0 GB/s",
                       total_in_beats, last_accept_cycle - first_accept_cycle + 1));
        return;
      end
      $display("CHECK    peak: %0d beats of peak-eligible text accepted in as many cycles", total_in_beats);
      rate = 64.0 * real'(total_in_beats) /
             (real'(last_accept_cycle - first_accept_cycle + 1) * period_ns);
      $display("FIGURE peak_gbytes_per_s %.2f", rate);
      $display("FIGURE first_byte_latency_cycles %0d", worst_latency);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // ============================================================
  // Main sequence
  // ============================================================

  initial begin : main
    int period_ps;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    period_ps    = int'(period_ns * 1000.0 + 0.5);
    half_high_ns = real'(period_ps / 2) / 1000.0;
    half_low_ns  = real'(period_ps - period_ps / 2) / 1000.0;
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
    if (random_state == 0) random_state = 32'h1;
    for (int w = 0; w < 4; w++) stage_shadow[w] = '0;

    case (test_name)
      "workload", "utf16_ascii", "multipass", "illformed", "pauses", "tables",
      "mode_change", "resets", "reset_min", "phase": ready_mode = 0;
      "backpressure": ready_mode = 1;
      "mixed": ready_mode = 2;
      default: begin
        $display("BENCH FAIL unknown or missing +test=%s", test_name);
        failed = 1'b1;
        $finish;
      end
    endcase
    latency_checked = (ready_mode == 0);
    if (!failed) run_test();
  end

  task automatic run_test();
    $display("RUN      %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);

    fork
      run_clock();
    join_none

    load_cases();
    if (failed) return;
    build_backlog_streams();
    build_latency_streams();
    build_records();
    if (built_records > 0)
      $display("CASES    %0d records built by the bench follow, %0d beats and %0d records in all",
               built_records, beat_count, record_count);
    if (test_name == "resets") plan_resets();
    find_hot_sets();
    find_full_runs();

    power_up_reset(test_name == "reset_min" ? 8 : 16);
    check_register_block();
    if (any_fold || test_name == "tables" || test_name == "mode_change") load_fold_table();
    if (test_name == "tables" && hot_count == 0) fail("tables: no folded text uses a set of the table");

    if (test_name == "illformed") begin
      clear_irq_status(2'b11);
      set_irq_enable(2'b01);
      wait_clock(4);
      if (sts_irq !== 1'b0) fail("sts_irq high with IRQ_STATUS clear");
      fork
        status_job();
      join_none
    end
    if (test_name == "tables") begin
      fork
        tables_job();
      join_none
    end

    drive_stream();
    finish_run();
  endtask

endmodule
