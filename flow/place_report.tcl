# ==============================================================
# place_report.tcl  Placed timing at the slow corner, and DEF
# ==============================================================

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# --------------------------------------------------------------
# Summary
# --------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set cells 0
set cell_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { [string match TAPCELL* [$master getName]] } {
    incr taps
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

set out [open $::env(FLOW_REPORT) w]
puts $out [format "%-28s %s" "corner" "slow (SS, ideal clocks, placement parasitics)"]
puts $out [format "%-28s %.1f ps" "worst negative slack" [expr { min(0.0, [sta::worst_slack -max]) }]]
puts $out [format "%-28s %.1f ps" "total negative slack" [sta::total_negative_slack -max]]
puts $out [format "%-28s %.1f ps" "worst slack" [sta::worst_slack -max]]
puts $out [format "%-28s %d" "standard cells" $cells]
puts $out [format "%-28s %.1f um2" "standard-cell area" $cell_area]
puts $out [format "%-28s %d" "taps" $taps]
puts $out ""
close $out

# --------------------------------------------------------------
# Failing endpoints by register group
# --------------------------------------------------------------
# Bit indices are folded to [*], so each row is one register array: its
# worst slack, how many of its endpoints fail, and the start of its worst
# path, folded the same way.
proc group_name { name } {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {/[A-Z]+$} $name {} name
  return $name
}

set failing [find_timing_paths -path_delay max -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max 0]
array set group_count {}
array set group_slack {}
array set group_start {}
foreach path_end $failing {
  set key   [group_name [get_full_name [get_property $path_end endpoint]]]
  set slack [get_property $path_end slack]
  if { ![info exists group_count($key)] } {
    set group_count($key) 0
    set group_slack($key) $slack
    set group_start($key) [group_name [get_full_name [get_property $path_end startpoint]]]
  }
  incr group_count($key)
  if { $slack < $group_slack($key) } {
    set group_slack($key) $slack
    set group_start($key) [group_name [get_full_name [get_property $path_end startpoint]]]
  }
}
set rows {}
foreach key [array names group_count] {
  lappend rows [list $group_slack($key) $group_count($key) $key $group_start($key)]
}
set out [open $::env(FLOW_REPORT) a]
puts $out [format "%-28s %d in %d register groups" "failing endpoints" \
             [llength $failing] [llength $rows]]
puts $out [format "%9s %6s  %s" "WNS (ps)" "ends" "endpoint group <- worst start"]
foreach row [lsort -real -index 0 $rows] {
  puts $out [format "%9.1f %6d  %s <- %s" {*}$row]
}
puts $out ""
close $out

# --------------------------------------------------------------
# Worst paths
# --------------------------------------------------------------
set worst [lrange [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] 0 9]
sta::redirect_file_append_begin $::env(FLOW_REPORT)
foreach path_end $worst {
  sta::report_path_end $path_end
}
sta::redirect_file_end
report_design_area >> $::env(FLOW_REPORT)

write_def $::env(FLOW_DEF)
