# ==============================================================
# cts_pre.tcl  Clock wires, SRAM clock pins and scan enable tree
# ==============================================================

# The platform estimates clock wires at 51 ohm/um. The tree is routed
# on M5 and above, which have about 19.
set_wire_rc -clock -layer M5

# --------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own and
# clock them far from their registers. Their pins come off clk here and
# are hung on the register tree by cts.tcl.
set ::flow_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net == "NULL" } {
    utl::error FLW 940 "Macro [$inst getName] has no clock net."
  }
  lappend ::flow_macro_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 941 "[llength $::flow_macro_clocks] macro clock pins taken off the tree."

# --------------------------------------------------------------
# Scan enable tree
# --------------------------------------------------------------
# Placement buffers scan_en with BUFx12f at nearly every level, 544 of
# them in one build, where a BUFx4 meets the slew limit on most branches.
# The tree's buffers go down to FLOW_SCAN_ENABLE_CELL, and the design
# repair then sizes up or splits what breaks a slew or load limit.
proc scan_enable_tree { } {
  set tree {}
  set front [list [[ord::get_db_block] findNet scan_en]]
  while { [llength $front] } {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
          continue
        }
        lappend tree $inst
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
  return $tree
}

proc tree_summary { tree } {
  set dbu [[ord::get_db_block] getDefUnits]
  set area 0.0
  set masters [dict create]
  foreach inst $tree {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    dict incr masters [$master getName]
  }
  return [format "%d cells, %.1f um2 (%s)" [llength $tree] $area \
    [join [lmap {name count} $masters { list $name $count }] ", "]]
}

set scan_cell [[ord::get_db] findMaster $::env(FLOW_SCAN_ENABLE_CELL)]
set tree [scan_enable_tree]
utl::info FLW 945 "Scan enable tree as placed: [tree_summary $tree]."
set resized 0
foreach inst $tree {
  set master [$inst getMaster]
  if { [string match BUF* [$master getName]] && [$master getWidth] > [$scan_cell getWidth] } {
    $inst swapMaster $scan_cell
    incr resized
  }
}
estimate_parasitics -placement
repair_design_helper
utl::info FLW 946 "Scan enable tree: $resized buffers sized down, after the repair [tree_summary [scan_enable_tree]]."
