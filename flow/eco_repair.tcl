# ==============================================================
# eco_repair.tcl  Timing repair of a changed layout
# ==============================================================

define_corners slow fast
foreach library $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) $::env(ECO_LAYER_ADJUSTMENT)
set block [ord::get_db_block]

# --------------------------------------------------------------
# Release cells held
# --------------------------------------------------------------
# Release cells keep their place and size. Repair can buffer any net and
# size only the change's own cells and the buffers that it adds.
set release [dict create]
foreach inst [$block getInsts] {
  dict set release [$inst getName] [$inst getPlacementStatus]
  if {![string match *eco1_* [$inst getName]] && ![[$inst getMaster] isFiller]} {
    $inst setPlacementStatus LOCKED
    set_dont_touch [$inst getName]
  }
}
# --------------------------------------------------------------
# Slews and setup on the extracted wires, then routes
# --------------------------------------------------------------
# The change's cones come from synthesis without the buffers that the
# flow's placement adds, and some of their nets drive fifty loads. They
# are buffered and sized here, where the routed repair below would judge
# a large miss too far for new wires to pay.
remove_fillers
global_route -start_incremental
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
set changed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]] && ![string match *eco1_* [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
detailed_placement
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO setup repair rerouted [dict size $changed] nets"
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $::env(ECO_SIGNAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(ECO_SIGNAL_LAYERS) -] 1] -verbose 0
filler_placement $::env(ECO_FILL_CELLS)

# --------------------------------------------------------------
# Routed repair
# --------------------------------------------------------------
set hold_cells [get_lib_cells $::env(ECO_HOLD_CELLS)]
unset_dont_use $hold_cells
source $::env(ECO_REPAIR_HOOK)
set_dont_use $hold_cells

set added 0
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]]} {
    $inst setPlacementStatus [dict get $release [$inst getName]]
    unset_dont_touch [$inst getName]
  } elseif {![[$inst getMaster] isFiller]} {
    incr added
  }
}
puts "ECO repair added $added cells"
write_db $::env(ECO_OUT_DB)
