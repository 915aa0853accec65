# ==============================================================
# stage_summary.tcl  Area, clock gates and buffers of one stage
# ==============================================================

read_db $::env(FLOW_DB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc cell_area { inst } {
  set master [$inst getMaster]
  return [expr { double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu }]
}

# --------------------------------------------------------------
# Area by kind
# --------------------------------------------------------------
set kinds {hold rebuffer split load_slew clkbuf input output port_buffer}
foreach kind [concat $kinds {gate register logic tap fill macro}] {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { [[$inst getMaster] isBlock] } {
    set kind macro
  } elseif { [regexp {^(FILLER|DECAP)} $master] } {
    set kind fill
  } elseif { [string match TAPCELL* $master] } {
    set kind tap
  } elseif { [string match ICG* $master] } {
    set kind gate
  } elseif { [regexp {^(DFF|SDF)} $master] } {
    set kind register
  } else {
    set kind logic
    foreach candidate $kinds {
      if { [string match ${candidate}* $name] } {
        set kind $candidate
        break
      }
    }
  }
  incr count($kind)
  set area($kind) [expr { $area($kind) + [cell_area $inst] }]
}

# --------------------------------------------------------------
# Clock gates and the cells right behind them
# --------------------------------------------------------------
set behind 0
set behind_area 0.0
set direct_sinks 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set sink [$iterm getInst]
    if { [regexp {^(BUF|INV)} [[$sink getMaster] getName]] } {
      incr behind
      set behind_area [expr { $behind_area + [cell_area $sink] }]
    } else {
      incr direct_sinks
    }
  }
}

set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set standard 0.0
foreach kind [concat $kinds {gate register logic}] {
  set standard [expr { $standard + $area($kind) }]
}
set used [expr { $standard + $area(tap) + $area(macro) }]

set out [open $::env(FLOW_REPORT) w]
puts $out [format "%-24s %s" stage [file tail $::env(FLOW_DB)]]
puts $out [format "%-24s %10.1f um2" "standard cells" $standard]
puts $out [format "%-24s %10.2f %%" utilization [expr { 100.0 * $used / $core_area }]]
foreach kind [concat {gate register logic} $kinds {tap macro}] {
  puts $out [format "  %-22s %8d cells %10.1f um2" $kind $count($kind) $area($kind)]
}
puts $out [format "%-24s %8d cells %10.1f um2" "tree cells behind gates" $behind $behind_area]
puts $out [format "%-24s %8d pins" "gate loads without one" $direct_sinks]
close $out
