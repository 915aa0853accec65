# ==============================================================
# gate_report.tcl  Clock gates, their trees and enable slack
# ==============================================================

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set limit $::env(FLOW_GATE_REGISTERS)

proc slack_of { iterm kind } {
  set value [get_property [sta::db_to_sta_pin $iterm] $kind]
  if { $value == "" || $value == "INF" || $value == "-INF" } {
    return ""
  }
  return $value
}

# The port that drives a net through buffers and inverters, marked with ~
# if they invert it, or else the driving cell's name.
proc net_source { net } {
  set inverted 0
  for { set depth 0 } { $depth < 60 } { incr depth } {
    if { [llength [$net getBTerms]] } {
      return "[expr { $inverted ? {~} : {} }][[lindex [$net getBTerms] 0] getName]"
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return undriven
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { ![regexp {^(BUF|INV)} $master] } {
      return [$cell getName]
    }
    set inverted [expr { $inverted ^ [string match INV* $master] }]
    foreach iterm [$cell getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set net [$iterm getNet]
      }
    }
  }
  return unknown
}

# --------------------------------------------------------------
# Tree behind each gate
# --------------------------------------------------------------
# Levels count the buffers and inverters between the gate's output and
# its deepest register.
set rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match ICG* $master] } {
    continue
  }
  set registers 0
  set gates 0
  set buffers 0
  set levels 0
  set xs {}
  set ys {}
  set front [list [[$inst findITerm GCLK] getNet]]
  while { [llength $front] } {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set sink [$iterm getInst]
        if { [regexp {^(BUF|INV)} [[$sink getMaster] getName]] } {
          incr buffers
          foreach out [$sink getITerms] {
            if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
              lappend next [$out getNet]
            }
          }
        } elseif { [string match ICG* [[$sink getMaster] getName]] } {
          incr gates
        } else {
          incr registers
          lassign [$iterm getAvgXY] ok x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if { [llength $next] } {
      incr levels
    }
    set front $next
  }
  set span 0.0
  if { [llength $xs] } {
    set span [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu }]
  }
  set enable [$inst findITerm ENA]
  set test [[$inst findITerm SE] getNet]
  set inferred [string match *clockgate* [$inst getName]]
  lappend rows [list [$inst getName] $master $inferred $registers $buffers $levels $span \
    [slack_of $enable slack_max] [slack_of $enable slack_min] [expr { $test == "NULL" ? "-" : [net_source $test] }] $gates]
}

# --------------------------------------------------------------
# Report
# --------------------------------------------------------------
set out [open $::env(FLOW_REPORT) w]
set inferred [lsearch -all -inline -index 2 $rows 1]
set written  [lsearch -all -inline -index 2 $rows 0]
set counts [lmap row $inferred { lindex $row 3 }]
puts $out [format "%-34s %s" stage [file tail $::env(FLOW_DB)]]
puts $out [format "%-34s %d (%s)" "inferred gates" [llength $inferred] \
  [join [lsort -unique [lmap row $inferred { lindex $row 1 }]] ", "]]
if { [llength $counts] } {
  puts $out [format "%-34s %d, mean %.1f, most %d" "registers behind inferred gates" \
    [tcl::mathop::+ {*}$counts] [expr { double([tcl::mathop::+ {*}$counts]) / [llength $counts] }] \
    [tcl::mathfunc::max {*}$counts]]
}

puts $out "inferred gates by tree levels behind the gate"
set by_level [dict create]
foreach row $inferred {
  dict incr by_level [lindex $row 5]
}
foreach level [lsort -integer [dict keys $by_level]] {
  puts $out [format "  %d levels %6d gates" $level [dict get $by_level $level]]
}

set spans [lsort -real [lmap row $inferred { lindex $row 6 }]]
if { [llength $spans] } {
  puts $out [format "%-34s median %.1f um, largest %.1f um" "span of a gate's registers" \
    [lindex $spans [expr { [llength $spans] / 2 }]] [lindex $spans end]]
}

foreach {kind label} {slack_max "setup" slack_min "hold"} {
  set index [expr { $kind == "slack_max" ? 7 : 8 }]
  set values [lsort -real [lsearch -all -inline -not [lmap row $inferred { lindex $row $index }] {}]]
  if { [llength $values] } {
    set low [llength [lmap value $values { expr { $value < 20.0 ? $value : [continue] } }]]
    puts $out [format "%-34s worst %.1f ps, %d under 20 ps" "$label slack at inferred enables" \
      [lindex $values 0] $low]
  }
}

puts $out "gates written in the RTL"
foreach row $written {
  lassign $row name master flag registers buffers levels span setup hold test gates
  puts $out [format "  %-32s %-18s SE from %-9s %4d registers %3d gates %3d tree cells %d levels, enable setup %s ps" \
    $name $master $test $registers $gates $buffers $levels [expr { $setup == "" ? "-" : [format %.1f $setup] }]]
}

set over [lmap count $counts { expr { $count > $limit ? $count : [continue] } }]
if { [llength $over] } {
  puts $out "FAIL: [llength $over] inferred gates drive more than $limit registers"
} else {
  puts $out "PASS: no inferred gate drives more than $limit registers"
}
set untested [lmap row $inferred { expr { [lindex $row 9] == "scan_en" ? [continue] : [lindex $row 0] } }]
if { [llength $untested] } {
  puts $out "FAIL: [llength $untested] inferred gates without scan_en as test enable, such as [lindex $untested 0]"
} else {
  puts $out "PASS: every inferred gate takes scan_en as its test enable"
}
close $out
