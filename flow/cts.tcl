# ==============================================================
# cts.tcl  SRAM clocks, port budgets and repair after the tree
# ==============================================================

set block [ord::get_db_block]
set lead  $::env(FLOW_MACRO_LEAD)

proc flow_arrival { iterm } {
  set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if { $value == "" || $value == "INF" || $value == "-INF" } {
    return ""
  }
  return $value
}

# Clock pins of the registers that feed a macro's inputs, found by
# walking back through a few levels of logic from every input but the
# clock.
proc flow_feeding_registers { inst } {
  set found {}
  set seen {}
  set front {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "clk" && [$iterm getNet] != "NULL" } {
      lappend front [$iterm getNet]
    }
  }
  for { set depth 0 } { $depth < 4 && [llength $front] } { incr depth } {
    set next {}
    foreach net $front {
      if { [dict exists $seen $net] } {
        continue
      }
      dict set seen $net 1
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      set source [$driver getInst]
      if { [regexp {^(DFF|SDF)} [[$source getMaster] getName]] } {
        dict set found [$source findITerm CLK] 1
        continue
      }
      foreach iterm [$source getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

# Free-running, uninverted nets of a tree: {net arrival x y} for each,
# walking down through buffers and inverters but never through a gate.
proc flow_free_nets { root } {
  set found {}
  set front [list [list $root 0]]
  while { [llength $front] } {
    set next {}
    foreach entry $front {
      lassign $entry net inverted
      set driver [$net getFirstOutput]
      if { !$inverted && $driver != "NULL" } {
        set time [flow_arrival $driver]
        lassign [$driver getAvgXY] ok x y
        if { $time != "" && $ok } {
          lappend found [list $net $time $x $y]
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if { ![regexp {^(BUF|INV)} $master] } {
          continue
        }
        foreach out [$cell getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend next [list [$out getNet] [expr { $inverted ^ [string match INV* $master] }]]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Up to eight free nets within reach of a point that arrive by a time,
# the latest first.
proc flow_candidate_nets { nets x y latest } {
  foreach reach {40000 80000 160000 1000000} {
    set found {}
    foreach entry $nets {
      lassign $entry net time nx ny
      if { abs($nx - $x) + abs($ny - $y) <= $reach && $time <= $latest } {
        lappend found [list $net $time]
      }
    }
    if { [llength $found] } {
      return [lmap entry [lrange [lsort -real -decreasing -index 1 $found] 0 7] { lindex $entry 0 }]
    }
  }
  return {}
}

# --------------------------------------------------------------
# Timing of the built tree
# --------------------------------------------------------------
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------
# SRAM clock pins on the register tree
# --------------------------------------------------------------
# Each macro is hung on a free-running net near its clock pin that
# reaches it about FLOW_MACRO_LEAD before its feeding registers, so that
# its 50 ps hold is met without delay cells. Of the nets that reach it no
# more than an eighth of the lead late, the latest is taken, and delay
# buffers make up a gap of more than a quarter of the lead.
set delay_cell $::env(FLOW_MACRO_DELAY_CELL)
set nets {}
foreach entry $::flow_macro_clocks {
  set root [lindex $entry 1]
  if { ![dict exists $nets $root] } {
    dict set nets $root [flow_free_nets [$block findNet $root]]
  }
}

foreach entry $::flow_macro_clocks {
  lassign $entry name root
  set inst [$block findInst $name]
  set pin  [$inst findITerm clk]
  set arrivals {}
  foreach iterm [flow_feeding_registers $inst] {
    set value [flow_arrival $iterm]
    if { $value != "" } {
      lappend arrivals $value
    }
  }
  if { ![llength $arrivals] } {
    utl::warn FLW 942 "$name: no clocked register feeds it; left on $root."
    $pin connect [$block findNet $root]
    continue
  }
  set mean   [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set target [expr { $mean - $lead }]
  lassign [$pin getAvgXY] ok x y

  # Wires to the pin add delay, so each candidate is timed in place.
  set best ""
  set best_time ""
  foreach net [flow_candidate_nets [dict get $nets $root] $x $y $target] {
    $pin connect $net
    estimate_parasitics -placement
    set time [flow_arrival $pin]
    $pin disconnect
    if { $time == "" } {
      continue
    }
    set fits [expr { $time <= $target + $lead / 8.0 }]
    set best_fits [expr { $best != "" && $best_time <= $target + $lead / 8.0 }]
    if { $best == "" || ($fits && (!$best_fits || $time > $best_time)) || (!$fits && !$best_fits && $time < $best_time) } {
      set best $net
      set best_time $time
    }
  }
  if { $best == "" } {
    utl::warn FLW 944 "$name: no free net arrives by [format %.1f $target] ps; left on $root."
    $pin connect [$block findNet $root]
    continue
  }
  $pin connect $best
  set choice $best
  estimate_parasitics -placement

  set tag [regsub -all {[^A-Za-z0-9]} $name _]
  for { set step 0 } { $step < 4 } { incr step } {
    set time [flow_arrival $pin]
    if { $time == "" || $target - $time < $lead / 4.0 } {
      break
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [list [sta::db_to_sta_pin $pin]] \
      -buffer_name macro_clock_$tag -net_name macro_clock_$tag
    estimate_parasitics -placement
  }
  utl::info FLW 943 [format "%s: on %s, registers at %.1f ps, macro at %.1f ps" \
    $name [$choice getName] $mean [flow_arrival $pin]]
}

# --------------------------------------------------------------
# Port budgets and repair at both corners
# --------------------------------------------------------------
# The budgets count from the mean arrival at the registers, which is
# known only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -setup
set hold_cells [get_lib_cells $::env(FLOW_HOLD_CELLS)]
unset_dont_use $hold_cells
repair_timing_helper -hold {*}$::env(FLOW_REPAIR_ARGS)
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
