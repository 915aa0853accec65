# ==============================================================
# floorplan.tcl  Outline of oncilla_utx from the netlist area
# ==============================================================

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design $::env(DESIGN_NAME)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc master_area { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 901 "Cell $name is not in the libraries."
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# --------------------------------------------------------------
# Measured area
# --------------------------------------------------------------
set site "NULL"
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found != "NULL" } { set site $found }
}
set site_width  [expr { double([$site getWidth]) / $dbu }]
set row_height  [expr { double([$site getHeight]) / $dbu }]

set cell_area   0.0
set macro_area  0.0
set macro_count 0
set flop_count  0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    incr macro_count
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  # each DFFHQNx1/2/3 becomes the SDFH of the same drive
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set scan_growth [expr { $scan_growth + [master_area SDFHx${drive}_ASAP7_75t_$vt] - $area }]
    incr flop_count
  }
}

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------
set utilization $::env(FLOW_UTILIZATION)
set aspect      $::env(FLOW_ASPECT)
set tap_area    [master_area $::env(TAP_CELL_NAME)]
set tap_pitch   $::env(FLOW_TAP_DISTANCE)

proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

# Taps follow the outline, so the outline is solved twice: first without
# taps, then with the taps that the first outline would take. The solved
# outline is only reported: the core is frozen at the base outline of the
# RTL freeze (FLOW_CORE_SIZE), so a later netlist moves the starting
# utilization and not the die.
proc tap_area_for { width height } {
  set rows [expr { round($height / $::row_height) }]
  set taps_per_row [expr { ceil($width / (2.0 * $::tap_pitch)) + 2 }]
  return [expr { $rows * $taps_per_row * $::tap_area }]
}

set tap_estimate 0.0
for { set pass 0 } { $pass < 2 } { incr pass } {
  set placed [expr { $cell_area + $scan_growth + $tap_estimate + $macro_area }]
  set core   [expr { $placed / $utilization }]
  set solved_width  [snap [expr { sqrt($core * $aspect) }] $site_width]
  set solved_height [snap [expr { $core / $solved_width }] $row_height]
  set tap_estimate  [tap_area_for $solved_width $solved_height]
}

lassign $::env(FLOW_CORE_SIZE) frozen_width frozen_height
set width       [snap $frozen_width $site_width]
set base_height [snap $frozen_height $row_height]
if { abs($width - $frozen_width) > 1e-6 || abs($base_height - $frozen_height) > 1e-6 } {
  utl::error FLW 902 "Core size $::env(FLOW_CORE_SIZE) is off the site grid."
}

# Narrow revision: a full-width strip off the north edge
set free_area   [expr { $width * $base_height - $macro_area }]
set strip       [expr { $::env(FLOW_NARROW_SHARE) * $free_area / $width }]
set narrow_height [expr { floor(($base_height - $strip) / $row_height) * $row_height }]

if { [info exists ::env(FLOW_CORE_HEIGHT)] && $::env(FLOW_CORE_HEIGHT) != "" } {
  set height [snap $::env(FLOW_CORE_HEIGHT) $row_height]
} elseif { $::env(FLOW_REVISION) == "narrow" } {
  set height $narrow_height
} else {
  set height $base_height
}
set tap_estimate [tap_area_for $width $height]

set margin_x [snap $::env(FLOW_CORE_MARGIN) $site_width]
set margin_y [snap $::env(FLOW_CORE_MARGIN) $row_height]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr { $margin_x + $width }]
set core_ury [expr { $margin_y + $height }]
set die_urx  [expr { $core_urx + $margin_x }]
set die_ury  [expr { $core_ury + $margin_y }]

set start_util [expr { 100.0 * ($cell_area + $scan_growth + $tap_estimate + $macro_area) \
                       / ($width * $height) }]

# --------------------------------------------------------------
# Report and outline file
# --------------------------------------------------------------
set lines [list \
  [format "%-28s %12.2f um2" "standard cells"     $cell_area] \
  [format "%-28s %12.2f um2  (%d flops)" "scan swap growth" $scan_growth $flop_count] \
  [format "%-28s %12.2f um2" "taps (estimate)"    $tap_estimate] \
  [format "%-28s %12.2f um2  (%d macros)" "macros" $macro_area $macro_count] \
  [format "%-28s %12.2f" "target utilization" $utilization] \
  [format "%-28s %12.3f x %.3f um" "core, solved at target" $solved_width $solved_height] \
  [format "%-28s %12.3f x %.3f um" "core, base (frozen)" $width $base_height] \
  [format "%-28s %12.3f x %.3f um" "core, narrow" $width $narrow_height] \
  [format "%-28s %12s" "revision" $::env(FLOW_REVISION)] \
  [format "%-28s %12.3f x %.3f um" "core, this run" $width $height] \
  [format "%-28s %12.2f %%" "utilization at start" $start_util]]
set report [open $::env(FLOW_OUTLINE_REPORT) w]
foreach line $lines {
  puts $report $line
}
close $report

set out [open $::env(FLOW_OUTLINE) w]
puts $out "# outline of $::env(DESIGN_NAME), revision $::env(FLOW_REVISION)"
foreach line $lines {
  puts $out "# $line"
}
puts $out [format "export DIE_AREA      = 0 0 %.3f %.3f" $die_urx $die_ury]
puts $out [format "export CORE_AREA     = %.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury]
puts $out [format "export FLOW_KEPT_HEIGHT = %.3f" $narrow_height]
close $out
