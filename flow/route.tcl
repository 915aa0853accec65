# ==============================================================
# route.tcl  Slack and antennas after global routing
# ==============================================================

set out [open $::env(REPORTS_DIR)/grt_summary.txt w]
foreach scene [sta::scenes] {
  set name [$scene name]
  puts $out [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $name \
    [expr { min(0.0, [sta::worst_slack -max -scene $name]) }] [sta::total_negative_slack -max -scene $name] \
    [expr { min(0.0, [sta::worst_slack -min -scene $name]) }] [sta::total_negative_slack -min -scene $name]]
}
puts $out "antenna violations [check_antennas]"
close $out
