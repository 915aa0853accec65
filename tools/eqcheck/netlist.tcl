# ==============================================================
# netlist.tcl  Layout netlist for the equivalence check
# ==============================================================

read_db $::env(FLOW_DB)

# The reference has no scan outputs, so the copy loses them too.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if { [string match {scan_out*} [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(FLOW_NETLIST)
