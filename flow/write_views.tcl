# ==============================================================
# write_views.tcl  Hand-off views of the routed block, one corner
# ==============================================================
#
# One session writes one corner's Liberty view, so that no delay of
# another corner reaches it. The session of the slow corner also writes
# the LEF abstract.
#
# FLOW_DB       routed database
# FLOW_LIBS     the Liberty files of this corner, macros included
# FLOW_SDC      the constraints of one mode without set_driving_cell and
#               without the block's own on-chip-variation derates
# FLOW_SPEF     the routed block's parasitics
# FLOW_CORNER   name of the corner, as it goes into the library's name
# FLOW_LIB      Liberty file to write, or empty
# FLOW_LEF      LEF abstract to write, or empty
# FLOW_SDC_OUT  the constraints as read, written back, or empty

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)

# The constraints take the built tree's arrivals for the port budgets.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

set design [[ord::get_db_block] getName]

if { $::env(FLOW_LIB) ne "" } {
  write_timing_model -library_name ${design}_$::env(FLOW_CORNER) \
    -cell_name $design $::env(FLOW_LIB)
  puts "view $::env(FLOW_LIB)"
}

if { $::env(FLOW_LEF) ne "" } {
  write_abstract_lef $::env(FLOW_LEF)
  puts "view $::env(FLOW_LEF)"
}

# The helper's port budgets are resolved to plain delays against a
# register clock pin here, so the written file reads without it.
if { $::env(FLOW_SDC_OUT) ne "" } {
  write_sdc -no_timestamp $::env(FLOW_SDC_OUT)
  puts "view $::env(FLOW_SDC_OUT)"
}
