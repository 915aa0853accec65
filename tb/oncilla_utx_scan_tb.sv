// ==============================================================
// oncilla_utx_scan_tb.sv  Scan shift and capture through every chain
// ==============================================================

`timescale 1ns/1ps

module oncilla_utx_scan_tb;

  localparam int  CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int  SETTLE = 16;
  localparam int  WINDOW = 128;

  logic          clk = 1'b0;
  logic          scan_en = 1'b1;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic          in_tready;
  logic          out_tvalid;
  logic [511:0]  out_tdata;
  logic [63:0]   out_tkeep;
  logic          out_tlast;
  logic [32:0]   out_tuser;
  logic          cfg_awready;
  logic          cfg_wready;
  logic          cfg_bvalid;
  logic [1:0]    cfg_bresp;
  logic          cfg_arready;
  logic          cfg_rvalid;
  logic [31:0]   cfg_rdata;
  logic [1:0]    cfg_rresp;
  logic          sts_busy;
  logic          sts_irq;

  // Shift selects SI at every scan flop, so the resets and the functional
  // inputs reach the registers only at the capture edge. The resets are
  // held inactive.
  oncilla_utx dut (
    .clk         (clk),
    .clk_phase   (1'b0),
    .rst_n       (1'b1),
    .cfg_rst_n   (1'b1),
    .scan_en     (scan_en),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_tvalid   (1'b0),
    .in_tready   (in_tready),
    .in_tdata    (512'd0),
    .in_tkeep    (64'd0),
    .in_tlast    (1'b0),
    .out_tvalid  (out_tvalid),
    .out_tready  (1'b1),
    .out_tdata   (out_tdata),
    .out_tkeep   (out_tkeep),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser),
    .cfg_awvalid (1'b0),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (12'd0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (32'd0),
    .cfg_wstrb   (4'd0),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (1'b1),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (1'b0),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (12'd0),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (1'b1),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .sts_busy    (sts_busy),
    .sts_irq     (sts_irq)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // --------------------------------------------------------------
  // Capture rule
  // --------------------------------------------------------------
  // The functional constraints time scan_en to the clk edge capture_cycles
  // periods after its change, so no clk edge may come sooner. The rule and
  // the period come from those constraints (+capture_cycles,
  // +clock_period_ps).
  int      capture_cycles;
  real     clock_period_ps;
  realtime scan_en_changed = 0.0;
  realtime capture_wait;

  initial begin
    if (!$value$plusargs("capture_cycles=%d", capture_cycles)
        || !$value$plusargs("clock_period_ps=%f", clock_period_ps)
        || capture_cycles < 1 || clock_period_ps <= 0.0) begin
      $display("SCAN FAIL no capture rule (+capture_cycles=N +clock_period_ps=PS)");
      $fatal(1, "capture rule");
    end
    capture_wait = capture_cycles * clock_period_ps / 1000.0;
  end

  always @(scan_en)
    scan_en_changed = $realtime;

  always @(posedge clk)
    capture_rule : assert ($realtime - scan_en_changed >= capture_wait)
    else begin
      $error("clk edge %.3f ns after scan_en changed", $realtime - scan_en_changed);
      fail($sformatf("clk edge at %.3f ns came %.3f ns after scan_en changed, %0d cycles of %.1f ps needed",
                     $realtime, $realtime - scan_en_changed, capture_cycles, clock_period_ps));
    end

  // --------------------------------------------------------------
  // Chain file
  // --------------------------------------------------------------
  int  scan_flops;
  int  length     [CHAINS];
  int  inversions [CHAINS];
  bit  traced     [CHAINS];
  int  longest;
  int  shortest;
  int  total;

  string failures[$];

  function automatic void fail(string reason);
    failures.push_back(reason);
  endfunction

  task automatic read_chains();
    string        path;
    string        line;
    int           file;
    int           index;
    int           chain_length;
    int           chain_inversions;
    logic [63:0]  state;
    int           seen = 0;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no chain file (+chains=FILE)");
      $fatal(1, "no chain file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open chain file %s", path);
      $fatal(1, "chain file");
    end

    scan_flops = -1;
    foreach (traced[chain]) traced[chain] = 1'b0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "flops %d", scan_flops) == 1)
        continue;
      if ($sscanf(line, "chain %d %d %d %s", index, chain_length, chain_inversions, state) == 4
          && index >= 0 && index < CHAINS) begin
        length[index]     = chain_length;
        inversions[index] = chain_inversions;
        traced[index]     = (state == "ok");
        seen              = seen + 1;
        continue;
      end
      $display("SCAN FAIL chain file line not understood: %s", line);
      $fatal(1, "chain file");
    end
    $fclose(file);
    if (seen != CHAINS || scan_flops < 0) begin
      $display("SCAN FAIL chain file %s holds %0d chains and %0s flop count", path, seen,
               scan_flops < 0 ? "no" : "a");
      $fatal(1, "chain file");
    end
  endtask

  // --------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------
  // scan_in changes at the falling edge and scan_out is sampled there,
  // half a period after the rising edge that moved the chains.
  task automatic shift(input logic [15:0] data, output logic [15:0] seen);
    scan_in = data;
    @(posedge clk);
    @(negedge clk);
    seen = scan_out;
  endtask

  // pattern source
  logic [63:0] lfsr_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [15:0] next_pattern();
    lfsr_state = lfsr_state ^ (lfsr_state << 13);
    lfsr_state = lfsr_state ^ (lfsr_state >> 7);
    lfsr_state = lfsr_state ^ (lfsr_state << 17);
    return lfsr_state[15:0];
  endfunction

  // Finds the shift after which the chain's output repeats the pattern,
  // for the failure report only. Returns -1 where no shift fits.
  function automatic int measured_length(int chain, logic polarity, ref logic [15:0] pattern[],
                                         ref logic [15:0] observed[]);
    int  cycles = pattern.size();
    bit  match;
    for (int delay = 1; delay + WINDOW / 2 <= cycles; delay++) begin
      match = 1'b1;
      for (int cycle = delay; cycle <= cycles && match; cycle++)
        match = observed[cycle - 1][chain] === (pattern[cycle - delay][chain] ^ polarity);
      if (match)
        return delay;
    end
    return -1;
  endfunction

  // --------------------------------------------------------------
  // Check
  // --------------------------------------------------------------
  logic [15:0] pattern  [];
  logic [15:0] observed [];
  logic [15:0] flush_out [SETTLE];
  logic [15:0] unloaded  [];
  logic [15:0] seen;
  logic        polarity [CHAINS];
  int          cycles;

  initial begin
    int    wrong;
    int    first_wrong;
    int    measured;
    int    inverted;
    logic  expected;
    logic  flushed;
    bit    flush_ok;
    string found;
    string reasons;
    int    changed;
    int    unknown;
    int    source;
    logic  shifted;

    read_chains();

    longest  = 0;
    shortest = length[0];
    total    = 0;
    foreach (length[chain]) begin
      longest  = length[chain] > longest ? length[chain] : longest;
      shortest = length[chain] < shortest ? length[chain] : shortest;
      total    = total + length[chain];
      polarity[chain] = inversions[chain] % 2;
    end

    // watchdog
    fork
      begin
        #(PERIOD * (3 * longest + 2 * SETTLE + WINDOW + 100));
        $display("SCAN FAIL watchdog after %0d cycles", 3 * longest + 2 * SETTLE + WINDOW + 100);
        $fatal(1, "watchdog");
      end
    join_none

    // flush with zeros, which leaves every chain at its own polarity
    @(negedge clk);
    for (int cycle = 0; cycle < longest + SETTLE; cycle++) begin
      shift(16'h0000, seen);
      if (cycle >= longest)
        flush_out[cycle - longest] = seen;
    end

    // pseudo-random pattern through all chains at once
    cycles   = longest + WINDOW;
    pattern  = new[cycles];
    observed = new[cycles];
    foreach (pattern[cycle])
      pattern[cycle] = next_pattern();
    foreach (pattern[cycle]) begin
      shift(pattern[cycle], seen);
      observed[cycle] = seen;
    end

    // scan_en falls at a falling edge, the next rising edge captures, and
    // scan_en rises at the falling edge after it. The captured bits are
    // then shifted out behind zeros.
    scan_en = 1'b0;
    @(posedge clk);
    @(negedge clk);
    scan_en     = 1'b1;
    unloaded    = new[longest + SETTLE + 1];
    unloaded[0] = scan_out;
    for (int cycle = 1; cycle < unloaded.size(); cycle++)
      shift(16'h0000, unloaded[cycle]);

    // per chain: flush value, then the pattern after exactly its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      flushed  = flush_out[SETTLE - 1][chain];
      flush_ok = 1'b1;
      foreach (flush_out[cycle])
        flush_ok &= flush_out[cycle][chain] === polarity[chain];

      wrong       = 0;
      first_wrong = -1;
      for (int cycle = 1; cycle <= cycles; cycle++) begin
        expected = cycle < length[chain] ? polarity[chain]
                                         : pattern[cycle - length[chain]][chain] ^ polarity[chain];
        if (observed[cycle - 1][chain] !== expected) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = cycle;
        end
      end

      if (traced[chain] && flush_ok && wrong == 0) begin
        $display("SCAN chain %2d: %0d flops, %s, flush %b, %0d pattern bits out after %0d cycles, ok",
                 chain, length[chain], polarity[chain] ? "inverting" : "non-inverting", flushed,
                 cycles - length[chain] + 1, length[chain]);
        continue;
      end

      found    = "not found";
      measured = measured_length(chain, polarity[chain], pattern, observed);
      inverted = measured_length(chain, !polarity[chain], pattern, observed);
      if (measured >= 0)
        found = $sformatf("out after %0d cycles", measured);
      else if (inverted >= 0)
        found = $sformatf("out inverted after %0d cycles", inverted);
      $display("SCAN chain %2d: %0d flops%s, %s, flush %b, %0d bits wrong from cycle %0d, pattern %s, FAIL",
               chain, length[chain], traced[chain] ? "" : " traced to a break",
               polarity[chain] ? "inverting" : "non-inverting", flushed, wrong, first_wrong, found);
      $error("scan chain %0d", chain);
      if (!traced[chain])
        fail($sformatf("chain %0d not traced to scan_out", chain));
      if (!flush_ok)
        fail($sformatf("chain %0d flushes to %b, polarity %b expected", chain, flushed, polarity[chain]));
      if (wrong != 0)
        fail($sformatf("chain %0d pattern %s", chain, found));
    end

    // balance and flop count
    if (longest - shortest > 1) begin
      $error("chains unbalanced");
      fail($sformatf("chain lengths %0d to %0d", shortest, longest));
    end
    if (total != scan_flops) begin
      $error("flops off the chains");
      fail($sformatf("%0d of %0d scan flops on the chains", total, scan_flops));
    end
    $display("SCAN %0d chains of %0d to %0d flops, %0d of %0d scan flops", CHAINS, shortest,
             longest, total, scan_flops);

    // per chain: the unload differs from what one more shift would give,
    // and the zeros behind it arrive at the chain's polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      changed  = 0;
      unknown  = 0;
      flush_ok = 1'b1;
      foreach (unloaded[cycle]) begin
        if (cycle >= length[chain]) begin
          flush_ok &= unloaded[cycle][chain] === polarity[chain];
          continue;
        end
        // had the capture edge shifted, scan_in's last pattern bit would
        // have entered once more
        source  = cycles + 1 + cycle - length[chain];
        shifted = source < cycles ? pattern[source][chain] : pattern[cycles - 1][chain];
        changed += unloaded[cycle][chain] !== (shifted ^ polarity[chain]);
        unknown += $isunknown(unloaded[cycle][chain]);
      end
      $display("SCAN capture chain %2d: %0d of %0d bits unlike a shift, %0d unknown, flush %s",
               chain, changed, length[chain], unknown, flush_ok ? "ok" : "FAIL");
      if (changed == 0) begin
        $error("capture chain %0d", chain);
        fail($sformatf("chain %0d unchanged by the capture edge", chain));
      end
      if (!flush_ok) begin
        $error("capture chain %0d", chain);
        fail($sformatf("chain %0d does not flush after the capture", chain));
      end
    end

    if (failures.size() != 0) begin
      reasons = failures[0];
      for (int index = 1; index < failures.size(); index++)
        reasons = {reasons, "; ", failures[index]};
      $display("SCAN FAIL %s", reasons);
      $fatal(1, "scan shift check failed");
    end
    $display("SCAN PASS %0d chains shifted %0d cycles and captured once", CHAINS,
             longest + SETTLE + cycles + unloaded.size() - 1);
    $finish;
  end

endmodule
