# ==============================================================
# place_settings.tcl  laypnr settings stored before global placement
# ==============================================================

# Sourced as PRE_GLOBAL_PLACE_TCL. set_opt_config is kept in the
# database, so the timing-driven placement and every later setup repair
# (after the tree and on the global routes) read it.
#
# -spend_slack 1: slack beyond the repair's target goes back for area and
# power. Most timing buffers of layout 16 sat on nets whose driver had
# over 200 ps of setup slack (599 um2 in the narrow revision, make
# flow-net-buffers). With the setting, the narrow revision came out
# 135.8 um2 smaller at global routing on the same netlist, 67.5 um2 of
# it in hold buffers, since cells that the repairs size down also slow
# the short paths (runs/area17.rst).
set_opt_config -spend_slack 1
report_opt_config
