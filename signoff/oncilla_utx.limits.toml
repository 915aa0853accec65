# ==============================================================
# oncilla_utx.limits.toml  specification limits of oncilla_utx
# ==============================================================

kind  = "block"
kit   = "asap7"
cells = 104000   # twice the 52,000-cell estimate, a ceiling for synthesis

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0   # fold-table macro
macro_mw.fakeram7_64x256 = 1.6   # elastic-buffer macro

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# --------------------------------------------------------------
# Ports
# --------------------------------------------------------------

[[timing.port]]
name      = ["in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = ["cfg_*", "sts_*"]
modes     = ["func"]
input_ns  = [0.0, 1.030]
output_ns = [0.0, 1.030]
load_ff   = 10.0

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

# --------------------------------------------------------------
# Goals
# --------------------------------------------------------------

[[goal]]
figure = "bench_peak_gbytes_per_s"
min    = 68.0

[[goal]]
figure = "bench_first_byte_latency_cycles"
max    = 18

# outline of the base revision at RTL freeze, 44% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 91845
