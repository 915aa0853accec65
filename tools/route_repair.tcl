# ==============================================================
# route_repair.tcl  Timing repair of the routed design
# ==============================================================

# Hold misses that open between the placement estimates and the routed
# wires are mended on extracted parasitics, and the changed nets are
# routed again.
set_propagated_clock [all_clocks]

# The sign-off's extraction reads slews on long scan-enable nets up to
# 11% slower than this one, so the repair holds slews to FLOW_ROUTED_SLEW
# (ps) in place of the libraries' 320 ps.
set_max_transition $::env(FLOW_ROUTED_SLEW) [current_design]

# The functional constraints time scan_en with three cycles, so the
# scan-enable tree gets its slew repair. Releasing a case analysis that the
# constraints no longer set changes nothing, and keeps this script right
# for constraints that hold scan_en.
unset_case_analysis [get_ports scan_en]

# Area recovery: the first round gives back for area the setup slack above
# FLOW_RECOVER_MARGIN (ps), and hold is padded only where it misses.
repair_routed_timing -hold_margin $::env(FLOW_ROUTED_HOLD) \
  -setup_margin $::env(FLOW_RECOVER_MARGIN) -recover \
  -hold_args [list {*}$::env(FLOW_REPAIR_ARGS)] \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# Port registers that came out late against the mean clock arrival get a
# stronger clock buffer above them, and the design is routed again.
source $::env(FLOW_PORT_SKEW_SCRIPT)
