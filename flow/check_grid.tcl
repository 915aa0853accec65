# ==============================================================
# check_grid.tcl  Power grid check on the floorplan
# ==============================================================

# Cells are legal only after detailed placement, so the grid is judged on
# the floorplan, where macros and taps alone stand on it.
read_db $::env(FLOW_GRID_DB)

set out [open $::env(FLOW_REPORT) a]
foreach net {VDD VSS} {
  set failed [catch { check_power_grid -net $net } message]
  puts $out "[expr { $failed ? {FAIL} : {PASS} }]: power grid $net [expr { $failed ? $message : {connected} }]"
}
close $out
