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
