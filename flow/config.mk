# ==============================================================
# config.mk  Layout settings of oncilla_utx for ASAP7
# ==============================================================

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------
export DESIGN_NAME         = oncilla_utx
export DESIGN_NICKNAME     = oncilla_utx
export PLATFORM            = asap7
export WORK_HOME           = $(FLOW_BUILD)/orfs

export VERILOG_FILES       = $(FLOW_NETLIST)
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE            = $(FLOW_SDC)

export NUM_CORES           = 8

# --------------------------------------------------------------
# Libraries and corners
# --------------------------------------------------------------
export ASAP7_USE_VT        = LVT SLVT
export CORNER              = WC
export CORNERS             = slow fast

MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS    += $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                             $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS    += $(MACRO_LIBS)
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# DONT_USE_CELLS goes on make's command line (flow.mk), since the
# platform sets it over this file.

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------
include $(FLOW_OUTLINE)

export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/macros.tcl
export IO_CONSTRAINTS      = $(FLOW_ROOT)/flow/pins.tcl
export PDN_TCL             = $(FLOW_ROOT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_ROOT)/flow/scan_swap.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export FLOW_FOLD_X_SHARE    = 0.22
export FLOW_FOLD_CHANNEL    = 24.0
export FLOW_BUFFER_EAST_GAP = 24.0
export FLOW_MACRO_HALO      = 1.0
export FLOW_EVEN_PATTERN    = *even*
export FLOW_ODD_PATTERN     = *odd*
export FLOW_NORTH_PIN_PITCH = 0.5
export FLOW_SOUTH_PIN_PITCH = 1.0

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------
# Half of the timing buffers serve nets of 16 to 64 sinks that span 50 to
# 200 um, most of them in the crossbar. A denser placement shortens them:
# at 0.55 the cells spread over a core that is only about a third full.
export PLACE_DENSITY        = 0.72

# Slews are repaired to 15% under their limit, because the sign-off's
# extraction read the scan_en tree in the crossbar up to 11% slower than
# the flow's estimate did.
export SLEW_MARGIN          = 15
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export FLOW_SCAN_CHAINS     = 16
export FLOW_SYNC_PATTERN    = *sync*

# After stitching, every port but FLOW_UNBUFFERED_PORTS (set in flow.mk,
# which checks the final layout against the same list) keeps a buffer of
# its own (flow/port_buffers.tcl).
export FLOW_UNBUFFERED_PORTS
export FLOW_PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L
export SKIP_REPORT_METRICS  = 1

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------
# Timing is repaired in POST_CTS_TCL, after the constraints are read
# again against the built tree. SDC_FILE is unset by then.
export PRE_CTS_TCL            = $(FLOW_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_CTS_SDC           = $(FLOW_SDC)

export FLOW_MACRO_LEAD        = 60
export FLOW_SCAN_ENABLE_CELL  = BUFx4_ASAP7_75t_L
export FLOW_MACRO_DELAY_CELL  = BUFx2_ASAP7_75t_L

# Hold repair may also take the HB delay cells, which give about twice the
# delay of a buffer chain for the same area. Every other step keeps them
# barred, so that no port or timing buffer becomes a delay cell.
export FLOW_HOLD_CELLS        = HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 5

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------
# The repair after global routing runs in route.tcl, after the port
# budgets are taken again from the tree as the global routes time it.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_ROOT)/flow/route.tcl
export FLOW_ROUTED_HOLD       = 3
export FLOW_ROUTED_SLEW       = 272

# After the routed repair, a port register whose clock comes more than
# FLOW_PORT_SKEW_AIM (ps) after the mean has its weakest clock buffer sized
# up (flow/port_skew.tcl). The flow's extracted arrival of the register
# that failed the sign-off's 47.05 ps read within 0.4 ps of the sign-off's.
export FLOW_PORT_SKEW_SCRIPT  = $(FLOW_ROOT)/flow/port_skew.tcl
export FLOW_PORT_SKEW_AIM     = 40
export FLOW_PORT_SKEW_CELL    = BUFx12f_ASAP7_75t_L

# Setup slack above this margin (ps) after detailed routing is given back
# for area: 20 ps covers the 2 to 3 ps between the flow's extraction and
# the sign-off's, and the 5% derate's spread between runs.
export FLOW_RECOVER_MARGIN    = 20

# --------------------------------------------------------------
# Finish
# --------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(FLOW_ROOT)/flow/final.tcl
