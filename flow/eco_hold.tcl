# ==============================================================
# eco_hold.tcl  Hold of a routed layout on sign-off parasitics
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
set report [open $::env(ECO_REPORT) w]

# The sign-off's own extraction of this layout, one file a corner.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

proc slacks {label} {
  set line [format "%-8s setup %7.2f ps  hold %7.2f ps (slow)  setup %7.2f ps  hold %7.2f ps (fast)" $label \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
    [sta::worst_slack -max -corner fast] [sta::worst_slack -min -corner fast]]
  puts $::report $line
  puts $line
}
slacks before

# --------------------------------------------------------------
# Ends under the target
# --------------------------------------------------------------
# Each register input that holds by less than ECO_HOLD_TARGET (ps) at
# either corner gets one delay cell right before it, if its setup slack
# can pay for it.
set target $::env(ECO_HOLD_TARGET)
set prefix [expr {[info exists ::env(ECO_CELL_PREFIX)] ? $::env(ECO_CELL_PREFIX) : "eco1_hold"}]
set delay_cell $::env(ECO_DELAY_CELL)
set ends [dict create]
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $target] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path_end slack]
    if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 1]} {
      dict set ends $name [list $pin $slack $corner]
    }
  }
}
puts $report "ends under $target ps: [dict size $ends]"

set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental
set count 0
set added [list]
dict for {name entry} $ends {
  lassign $entry pin slack corner
  set setup [get_property $pin slack_max]
  if {$setup < $::env(ECO_SETUP_SPARE)} {
    puts $report [format "  %-60s hold %6.2f ps (%s), setup %6.2f ps: no room, left" $name $slack $corner $setup]
    continue
  }
  set net [get_nets -of_objects $pin]
  set inst_name [lindex [split $name /] 0]
  set box [[$block findInst $inst_name] getBBox]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  incr count
  insert_buffer -buffer_cell $delay_cell -net [get_full_name $net] -load_pins [list $name] \
    -location [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}]] \
    -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
  puts $report [format "  %-60s hold %6.2f ps (%s), setup %6.2f ps: %s_%d" $name $slack $corner $setup $prefix $count]
}

# --------------------------------------------------------------
# Delay cells in free sites, and their routes
# --------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend added $inst
  }
}
detailed_placement
dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "delay cells [llength $added], nets rerouted [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer [lindex [split $::env(ECO_SIGNAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(ECO_SIGNAL_LAYERS) -] 1] -verbose 0
filler_placement $::env(ECO_FILL_CELLS)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement
close $report
write_db $::env(ECO_OUT_DB)
