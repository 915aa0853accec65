# ==============================================================
# cts_pre.tcl  Clock wires and SRAM clock pins before the tree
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
# SRAMs on the M4 tracks
# --------------------------------------------------------------
# The floorplan leaves the SRAMs' M4 pins between tracks, where the
# router finds no access to them. Each SRAM is put on the tracks again
# (a shift of 12 to 36 nm), and the grid is rebuilt so that its vias
# follow the macros' supply rails.
set dbu [[ord::get_db_block] getDefUnits]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -orientation [$inst getOrient] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  $inst setPlacementStatus FIRM
}

# Macros placed side by side stand 20 nm apart, under the M4 spacing
# between their obstructions. The east one of such a pair moves west to
# abut the other, since the grid's halo leaves no room to the east.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set spacing [[[ord::get_db_tech] findLayer M4] getSpacing]
foreach west $macros {
  set west_box [$west getBBox]
  foreach east $macros {
    set east_box [$east getBBox]
    set gap [expr { [$east_box xMin] - [$west_box xMax] }]
    if { $gap <= 0 || $gap >= $spacing || [$east_box yMin] >= [$west_box yMax] || [$east_box yMax] <= [$west_box yMin] } {
      continue
    }
    lassign [$east getLocation] x y
    $east setPlacementStatus PLACED
    $east setLocation [expr { $x - $gap }] $y
    $east setPlacementStatus FIRM
    utl::info FLW 945 "[$east getName] moved [expr { double($gap) / $dbu }] um west to abut [$west getName]."
  }
}

# Stacked SRAMs abut, so a wire to the lowest pin of the upper one runs
# along the corner of the lower one, too close to it. The one of the pair
# at the core's edge moves out by two M4 pitches, where no row lies. That
# leaves the 72 nm that wide M4 needs between the two obstructions.
set pitch [expr { 2 * [[[ord::get_db_tech] findLayer M4] getPitch] }]
set core  [[ord::get_db_block] getCoreArea]
foreach lower $macros {
  set lower_box [$lower getBBox]
  foreach upper $macros {
    set upper_box [$upper getBBox]
    if { [$upper_box yMin] != [$lower_box yMax] || [$upper_box xMin] >= [$lower_box xMax] || [$upper_box xMax] <= [$lower_box xMin] } {
      continue
    }
    if { [$upper_box yMax] >= [$core yMax] - $dbu } {
      set moved $upper
      set shift $pitch
    } elseif { [$lower_box yMin] <= [$core yMin] + $dbu } {
      set moved $lower
      set shift [expr { -$pitch }]
    } else {
      utl::warn FLW 946 "[$upper getName] abuts [$lower getName] away from the core's edges."
      continue
    }
    lassign [$moved getLocation] x y
    $moved setPlacementStatus PLACED
    $moved setLocation $x [expr { $y + $shift }]
    $moved setPlacementStatus FIRM
    utl::info FLW 947 "[$moved getName] moved [expr { double($shift) / $dbu }] um off [expr { $moved == $upper ? [$lower getName] : [$upper getName] }]."
  }
}

source $::env(FLOW_ROOT)/flow/pdn.tcl
pdngen -ripup
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}
