# ==============================================================
# route.tcl  Repair after global routing, slack and antennas
# ==============================================================

# --------------------------------------------------------------
# Port budgets on the global routes
# --------------------------------------------------------------
# The port budgets name a reference register near the mean arrival of the
# tree as placement timed it. Global routes move the arrivals, so the
# constraints are read again before the repair picks its reference.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# --------------------------------------------------------------
# Repair
# --------------------------------------------------------------
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing_helper -setup

set hold_cells [get_lib_cells $::env(FLOW_HOLD_CELLS)]
unset_dont_use $hold_cells
repair_timing_helper -hold {*}$::env(FLOW_REPAIR_ARGS)
set_dont_use $hold_cells

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# --------------------------------------------------------------
# Summary
# --------------------------------------------------------------
set out [open $::env(REPORTS_DIR)/grt_summary.txt w]
foreach scene [sta::scenes] {
  set name [$scene name]
  puts $out [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $name \
    [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
    [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
}
puts $out "antenna violations [check_antennas]"
close $out
