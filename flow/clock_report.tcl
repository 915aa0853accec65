# ==============================================================
# clock_report.tcl  Insertion delay and skew of each clock
# ==============================================================

define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::env(FLOW_PARASITICS) == "placement" } {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  # Timing sees extracted wires only once they are read back as SPEF.
  set spef [file rootname $::env(FLOW_REPORT)].spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# --------------------------------------------------------------
# Register clock pins
# --------------------------------------------------------------
# Macros are left out, since their clocks are set apart on purpose.
proc flow_latencies { clock scene } {
  set head "([get_name $clock] ^) r "
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if { [get_property $cell is_macro] } {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first $head $text]
    if { $at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2 } {
      lappend found [list [get_full_name $pin] $early $late]
    }
  }
  return $found
}

set out [open $::env(FLOW_REPORT) w]

# --------------------------------------------------------------
# Slack
# --------------------------------------------------------------
puts $out [format "%-8s %12s %14s %12s %14s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene {slow fast} {
  puts $out [format "%-8s %9.1f ps %11.1f ps %9.1f ps %11.1f ps" $scene \
    [expr { min(0.0, [sta::worst_slack -max -scene $scene]) }] [sta::total_negative_slack -max -scene $scene] \
    [expr { min(0.0, [sta::worst_slack -min -scene $scene]) }] [sta::total_negative_slack -min -scene $scene]]
}
puts $out ""

# --------------------------------------------------------------
# Insertion delay and spread
# --------------------------------------------------------------
# The spread runs from the earliest early to the latest late arrival,
# derates included. The 1st to 99th percentile of the midpoints shows the
# body of the tree without its outliers.
puts $out [format "%-8s %-6s %7s %9s %9s %9s %9s %11s" clock corner sinks "min ps" "mean ps" "max ps" "skew ps" "p1-p99 ps"]
set failed {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach scene {slow fast} {
    set found [flow_latencies $clock $scene]
    if { ![llength $found] } {
      lappend failed "$name has no register sinks at $scene"
      continue
    }
    set early [lmap entry $found { lindex $entry 1 }]
    set late  [lmap entry $found { lindex $entry 2 }]
    set low   [tcl::mathfunc::min {*}$early]
    set high  [tcl::mathfunc::max {*}$late]
    set mean  [expr { ([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $found]) }]
    set middle [lsort -real [lmap entry $found { expr { ([lindex $entry 1] + [lindex $entry 2]) / 2.0 } }]]
    set count  [llength $middle]
    set body   [expr { [lindex $middle [expr { int(0.99 * ($count - 1)) }]] - [lindex $middle [expr { int(0.01 * ($count - 1)) }]] }]
    puts $out [format "%-8s %-6s %7d %9.1f %9.1f %9.1f %9.1f %11.1f" $name $scene $count $low $mean $high \
      [expr { $high - $low }] $body]
    set limit [expr { $::env(FLOW_SKEW_SHARE) * [get_property $clock period] }]
    if { $high - $low > $limit } {
      lappend failed [format "%s skew at %s is %.1f ps, over %.1f ps" $name $scene [expr { $high - $low }] $limit]
    }
  }
}
puts $out ""

# --------------------------------------------------------------
# Skew between registers on paths
# --------------------------------------------------------------
foreach scene {slow fast} {
  with_output_to_variable text [list report_clock_skew -setup -scene $scene -digits 1]
  puts $out "setup skew, $scene\n$text"
  with_output_to_variable text [list report_clock_skew -hold -scene $scene -digits 1]
  puts $out "hold skew, $scene\n$text"
}

# --------------------------------------------------------------
# Scan enable tree
# --------------------------------------------------------------
set block [ord::get_db_block]
set front [list [$block findNet scan_en]]
set levels 0
set sinks 0
set widest 0
while { [llength $front] } {
  set next {}
  foreach net $front {
    set widest [expr { max($widest, [llength [$net getITerms]]) }]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set cell [$iterm getInst]
      if { [regexp {^(BUF|INV)} [[$cell getMaster] getName]] } {
        foreach pin [$cell getITerms] {
          if { [$pin isOutputSignal] && [$pin getNet] != "NULL" } {
            lappend next [$pin getNet]
          }
        }
      } else {
        incr sinks
      }
    }
  }
  set front $next
  incr levels
}
puts $out "scan_en: $sinks sinks on a tree $levels nets deep, widest net $widest pins"
puts $out ""

foreach line $failed {
  puts $out "FAIL: $line"
}
if { ![llength $failed] } {
  puts $out "PASS: the skew of every clock is within its limit at both corners"
}
close $out
