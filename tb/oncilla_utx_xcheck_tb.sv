// ==============================================================
// oncilla_utx_xcheck_tb.sv  Four-state check of control outputs after reset
// ==============================================================

`timescale 1ns/1ps

module oncilla_utx_xcheck_tb;

  localparam real PERIOD      = 0.941;
  localparam int  RESET_CYCLES = 8;
  localparam int  CHECK_CYCLES = 200;

  logic          clk = 1'b0;
  logic          clk_phase;
  logic          rst_n;
  logic          cfg_rst_n;
  logic          in_tvalid;
  logic          in_tready;
  logic [511:0]  in_tdata;
  logic [63:0]   in_tkeep;
  logic          in_tlast;
  logic          out_tvalid;
  logic          out_tready;
  logic [511:0]  out_tdata;
  logic [63:0]   out_tkeep;
  logic          out_tlast;
  logic [32:0]   out_tuser;
  logic          cfg_awvalid;
  logic          cfg_awready;
  logic [11:0]   cfg_awaddr;
  logic          cfg_wvalid;
  logic          cfg_wready;
  logic [31:0]   cfg_wdata;
  logic [3:0]    cfg_wstrb;
  logic          cfg_bvalid;
  logic          cfg_bready;
  logic [1:0]    cfg_bresp;
  logic          cfg_arvalid;
  logic          cfg_arready;
  logic [11:0]   cfg_araddr;
  logic          cfg_rvalid;
  logic          cfg_rready;
  logic [31:0]   cfg_rdata;
  logic [1:0]    cfg_rresp;
  logic          sts_busy;
  logic          sts_irq;
  logic [15:0]   scan_out;

  oncilla_utx dut (
    .clk         (clk),
    .clk_phase   (clk_phase),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out),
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
    .sts_irq     (sts_irq)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // fabric phase: high in the cycle that starts at a fabric edge
  int cycle = 0;

  always @(posedge clk) begin
    cycle     <= cycle + 1;
    clk_phase <= ~cycle[0];
  end

  // control outputs
  function automatic bit control_known();
    return !$isunknown({in_tready, out_tvalid, cfg_awready, cfg_wready, cfg_bvalid,
                        cfg_arready, cfg_rvalid, sts_busy, sts_irq});
  endfunction

  int unknown_cycles = 0;
  bit checking       = 1'b0;

  always @(negedge clk) begin
    if (checking && !control_known()) begin
      unknown_cycles = unknown_cycles + 1;
      if (unknown_cycles <= 5)
        $display("XCHECK unknown control output at cycle %0d: in_tready %b out_tvalid %b aw %b w %b b %b ar %b r %b busy %b irq %b",
                 cycle, in_tready, out_tvalid, cfg_awready, cfg_wready, cfg_bvalid,
                 cfg_arready, cfg_rvalid, sts_busy, sts_irq);
    end
  end

  initial begin
    clk_phase   = 1'b0;
    rst_n       = 1'b0;
    cfg_rst_n   = 1'b0;
    in_tvalid   = 1'b0;
    in_tdata    = '0;
    in_tkeep    = '0;
    in_tlast    = 1'b0;
    out_tready  = 1'b1;
    cfg_awvalid = 1'b0;
    cfg_awaddr  = '0;
    cfg_wvalid  = 1'b0;
    cfg_wdata   = '0;
    cfg_wstrb   = '0;
    cfg_bready  = 1'b1;
    cfg_arvalid = 1'b0;
    cfg_araddr  = '0;
    cfg_rready  = 1'b1;

    // both resets at their minimum length, from an unknown start
    repeat (2 * RESET_CYCLES) @(posedge clk);
    rst_n     <= 1'b1;
    cfg_rst_n <= 1'b1;

    // the synchronizers need three edges of their clocks to release
    repeat (8) @(posedge clk);
    checking = 1'b1;

    // one record of ASCII text through the stream
    wait (in_tready === 1'b1);
    @(posedge clk);
    in_tvalid <= 1'b1;
    in_tdata  <= {64{8'h41}};
    in_tkeep  <= '1;
    in_tlast  <= 1'b1;
    do @(posedge clk); while (in_tready !== 1'b1);
    in_tvalid <= 1'b0;

    repeat (CHECK_CYCLES) @(posedge clk);
    if (unknown_cycles != 0) begin
      $display("XCHECK FAIL %0d cycles with an unknown control output", unknown_cycles);
      $fatal(1, "unknown control output after reset");
    end
    $display("XCHECK PASS no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    $finish;
  end

  initial begin
    #(PERIOD * 5000);
    $display("XCHECK FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
