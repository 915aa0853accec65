// ==============================================================
// oncilla_clocking.sv  Configuration clock gate and reset synchronizers
// ==============================================================

module oncilla_clocking (
  input  clk,
  input  clk_phase,
  input  rst_n,
  input  cfg_rst_n,
  input  test_mode,
  output cfg_clk,
  output rst_core,
  output rst_cfg
);

  logic phase_q;
  logic core_run;
  logic cfg_run;

  // fabric phase
  // No reset on this register, so cfg_clk keeps running through
  // either reset.
  always_ff @(posedge clk) begin
    phase_q <= clk_phase;
  end

  oncilla_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (phase_q),
    .test_enable (test_mode),
    .gated_clk   (cfg_clk)
  );

  // reset synchronizers
  oncilla_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_run)
  );

  oncilla_sync u_cfg_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_run)
  );

  assign rst_core = ~core_run;
  assign rst_cfg  = ~cfg_run;

endmodule
