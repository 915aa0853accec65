# ==============================================================
# oncilla_utx_func.sdc  Functional mode constraints, times in ps
# ==============================================================

source /opt/signoff/sdc.tcl

set period            941.0
set uncertainty_setup 28.0
set uncertainty_hold  8.0
set driver            BUFx4_ASAP7_75t_L

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]

# cfg_clk is clk gated open every second cycle, in phase with the
# configuration fabric's clock (clk_phase registered once on clk).
# The layout and the sign-off read a flat netlist, where the gate is
# u_clocking.u_cfg_gate.u_cell; synthesis keeps the module levels and
# names it u_clocking/u_cfg_gate/u_cell. Without the second name the
# clock was missing in synthesis, which then timed every cfg_clk path
# in one period of clk.
set cfg_gate_pin [get_pins -quiet -hierarchical *u_cfg_gate*/GCLK]
if {[llength $cfg_gate_pin] == 0} {
  set cfg_gate_pin [get_pins u_clocking/u_cfg_gate/u_cell/GCLK]
}
create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} $cfg_gate_pin

set_clock_uncertainty -setup $uncertainty_setup [all_clocks]
set_clock_uncertainty -hold  $uncertainty_hold  [all_clocks]

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------

# functional mode holds test_mode low and times scan_en on the south edge
set_case_analysis 0 [get_ports test_mode]

# --------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------

set_driving_cell -lib_cell $driver [all_inputs]
set_load 5.0 [all_outputs]
set_load 10.0 [get_ports {cfg_* sts_*} -filter "direction == output"]

# --------------------------------------------------------------
# Derates
# --------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# the SRAM views are typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# --------------------------------------------------------------
# Input stream, west edge
# --------------------------------------------------------------

set stream_clock [at_mean_arrival clk]

set stream_in [get_ports {in_tvalid in_tdata* in_tkeep* in_tlast}]
set_input_delay  {*}$stream_clock -max 380.0 $stream_in
set_input_delay  {*}$stream_clock -min 0.0   $stream_in
set_output_delay {*}$stream_clock -max 380.0 [get_ports in_tready]
set_output_delay {*}$stream_clock -min 0.0   [get_ports in_tready]

# --------------------------------------------------------------
# Output stream, east edge
# --------------------------------------------------------------

# out_tready reaches the output register's clock gate directly
set_input_delay  {*}$stream_clock -max 420.0 [get_ports out_tready]
set_input_delay  {*}$stream_clock -min 0.0   [get_ports out_tready]

set stream_out [get_ports {out_tvalid out_tdata* out_tkeep* out_tlast out_tuser*}]
set_output_delay {*}$stream_clock -max 420.0 $stream_out
set_output_delay {*}$stream_clock -min 0.0   $stream_out

# --------------------------------------------------------------
# Configuration and status, north edge
# --------------------------------------------------------------

set fabric_clock [at_mean_arrival cfg_clk]

# cfg_rst_n is synchronized on cfg_clk, so it takes the fabric's budget too
set_input_delay  {*}$fabric_clock -max 1030.0 [get_ports cfg_* -filter "direction == input"]
set_input_delay  {*}$fabric_clock -min 0.0    [get_ports cfg_* -filter "direction == input"]
set_output_delay {*}$fabric_clock -max 1030.0 [get_ports {cfg_* sts_*} -filter "direction == output"]
set_output_delay {*}$fabric_clock -min 0.0    [get_ports {cfg_* sts_*} -filter "direction == output"]

# --------------------------------------------------------------
# Clock phase, resets and test, south edge
# --------------------------------------------------------------

set south_in  [get_ports {clk_phase rst_n scan_in* scan_en}]
set_input_delay  {*}$stream_clock -max [expr {0.4 * $period}] $south_in
set_input_delay  {*}$stream_clock -min 0.0 $south_in
set_output_delay {*}$stream_clock -max [expr {0.4 * $period}] [get_ports scan_out*]
set_output_delay {*}$stream_clock -min 0.0 [get_ports scan_out*]

# scan_en reaches only the SE pins of the scan flops and clock gates. The
# chip lets capture_cycles clk cycles pass after scan_en changes before the
# next clk edge, with clk held still in between, and the scan testbench
# asserts that rule on its own capture. Setup is checked that many cycles
# on and hold at the launch edge, both counted in clk cycles (-start), also
# for the cfg_clk registers, whose gate test_mode holds open in capture.
set capture_cycles 3
set_multicycle_path -setup -start $capture_cycles -from [get_ports scan_en]
set_multicycle_path -hold -start [expr {$capture_cycles - 1}] -from [get_ports scan_en]

# rst_n and cfg_rst_n are asynchronous at the pins and reach only
# their two-stage synchronizers; bound them and drop the hold check.
# The bound counts from the clock edge at the pin, while the input delay
# counts from the mean arrival at the registers, about 350 ps later at SS.
# One period keeps rst_n at its synchronizer within the cycle of its
# external timing.
set_max_delay [expr {1.0 * $period}] -ignore_clock_latency -from [get_ports rst_n]
set_max_delay [expr {1.6 * $period}] -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
