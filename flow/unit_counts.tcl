# ==============================================================
# unit_counts.tcl  Cells and registers by top-level instance
# ==============================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set cells     [dict create]
set registers [dict create]
set areas     [dict create]

# Generate blocks (g_*) are not units: the instance below them names the unit.
foreach inst [$block getInsts] {
  set parts [split [string map {\\ {}} [$inst getName]] ./]
  set unit "(top)"
  if { [llength $parts] > 1 } {
    set unit [lindex $parts 0]
    if { [string match g_* $unit] && [llength $parts] > 2 } {
      set unit [regsub -all {\[[0-9]+\]} "$unit.[lindex $parts 1]" {}]
    }
  }
  set master [$inst getMaster]
  dict incr cells $unit
  dict incr registers $unit [expr { [regexp {^(DFF|SDF)} [$master getName]] ? 1 : 0 }]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  dict set areas $unit [expr { [dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area }]
}

set out [open $::env(FLOW_UNITS) w]
puts $out [format "%-24s %9s %10s %12s" unit cells registers "area (um2)"]
set total_cells 0
set total_registers 0
set total_area 0.0
foreach unit [lsort [dict keys $cells]] {
  puts $out [format "%-24s %9d %10d %12.1f" $unit [dict get $cells $unit] \
    [dict get $registers $unit] [dict get $areas $unit]]
  incr total_cells [dict get $cells $unit]
  incr total_registers [dict get $registers $unit]
  set total_area [expr { $total_area + [dict get $areas $unit] }]
}
puts $out [format "%-24s %9d %10d %12.1f" total $total_cells $total_registers $total_area]
close $out
