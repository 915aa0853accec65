# ==============================================================
# route_repair.tcl  Timing repair of the routed design
# ==============================================================

# Hold misses that open between the placement estimates and the routed
# wires are mended on extracted parasitics, and the changed nets are
# routed again.
set_propagated_clock [all_clocks]
repair_routed_timing -hold_margin $::env(FLOW_ROUTED_HOLD) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
