# ==============================================================
# oncilla_utx_eco.toml  Sign-off configuration of engineering change 1
# ==============================================================

include = ["signoff/oncilla_utx.limits.toml", "signoff/oncilla_utx_eco_$variant.frozen.toml"]
design  = "eco/design.json"
name    = "oncilla_utx-eco-$variant"

# The sign-off's constraint audit (checks clocks, sdc, constrained and
# exceptions) is one single-threaded timer run that goes over every port
# twice. In the release 1.2 runs on this machine it did not end within its
# 60-minute time-out, and with the time-outs doubled it was on course to end
# near 120 minutes (runs/release.rst). Every tool's time-out is four times
# its default.
patience = 4

# stage = "repaired" reads the layout before its last hold step.
[vars]
variant = "base"
stage   = "final"

[files]
synth = "build/eco/synth.v"
def   = "build/eco/$variant/$stage.def"
gds   = "build/eco/$variant/$stage.gds"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/oncilla_utx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/oncilla_utx_shift.sdc"]

# --------------------------------------------------------------
# Macros, with the project's own simulation models
# --------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# --------------------------------------------------------------
# Structure
# --------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["cfg_bresp", "cfg_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface specifies"

# --------------------------------------------------------------
# Crossings
# --------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each through a two-stage synchronizer on its own domain's clock"

# --------------------------------------------------------------
# Scan, added in layout
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched after the floorplan"

# --------------------------------------------------------------
# Power
# --------------------------------------------------------------

[power]
workload = "test=workload"

# --------------------------------------------------------------
# Targets of the change
# --------------------------------------------------------------

# Release 1.1 ended at +2.6 and +0.13 ps.
[[goal]]
figure = "hold_slack_ns"
min    = 0.002

[[goal]]
figure = "utilisation_pct"
max    = 48.0

# The frozen check's figures, bounded from the register compare: 420
# cells copied from the new netlist and 335 cells of the replaced cones
# left without a load (scripts/eco_compare.py). Up to 280 repair and hold
# cells come on top of the copied ones, and the buffers of the replaced
# cones on top of the removed ones. No release cell moves or changes size.
[[goal]]
figure = "cells_added"
max    = 700

[[goal]]
figure = "cells_removed"
max    = 400

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2500
