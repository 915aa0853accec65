# ==============================================================
# oncilla_utx_shift.sdc  Scan shift mode constraints, times in ps
# ==============================================================

source /opt/signoff/sdc.tcl

set period            10000.0
set uncertainty_setup 28.0
set uncertainty_hold  8.0
set driver            BUFx4_ASAP7_75t_L

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

# test_mode holds the cfg_clk gate open, so every register shifts on clk
create_clock -name clk -period $period [get_ports clk]

set_clock_uncertainty -setup $uncertainty_setup [all_clocks]
set_clock_uncertainty -hold  $uncertainty_hold  [all_clocks]

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------

# shift mode holds both test pins high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# --------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------

set_driving_cell -lib_cell $driver [all_inputs]
set_load 5.0 [all_outputs]

# --------------------------------------------------------------
# Derates
# --------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# the SRAM views are typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# --------------------------------------------------------------
# Ports
# --------------------------------------------------------------

set shift_clock [at_mean_arrival clk]

set inputs  [get_ports {in_* out_tready cfg_* clk_phase rst_n cfg_rst_n scan_in*} -filter "direction == input"]
set_input_delay  {*}$shift_clock -max [expr {0.4 * $period}] $inputs
set_input_delay  {*}$shift_clock -min 0.0 $inputs
set_output_delay {*}$shift_clock -max [expr {0.4 * $period}] [all_outputs]
set_output_delay {*}$shift_clock -min 0.0 [all_outputs]

# rst_n and cfg_rst_n are asynchronous at the pins and reach only
# their two-stage synchronizers; bound them and drop the hold check
set_max_delay [expr {0.8 * $period}] -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
