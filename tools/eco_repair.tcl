# ==============================================================
# eco_repair.tcl  Routed repair of the change's layout
# ==============================================================

# As tools/route_repair.tcl: slews held to FLOW_ROUTED_SLEW (ps), the
# scan-enable tree free for its slew repair, and hold padded only where it
# misses. No area recovery: release cells are held.
set_max_transition $::env(FLOW_ROUTED_SLEW) [current_design]
unset_case_analysis [get_ports scan_en]

repair_routed_timing -hold_margin $::env(ECO_FLOW_HOLD) -setup_margin 0 \
  -hold_args [list {*}$::env(FLOW_REPAIR_ARGS)] \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
