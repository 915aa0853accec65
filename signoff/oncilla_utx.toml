# ==============================================================
# oncilla_utx.toml  Sign-off configuration of oncilla_utx
# ==============================================================

include = "signoff/oncilla_utx.limits.toml"
design  = "design.json"
name    = "oncilla_utx-$variant"

# The constraint audit (checks clocks, sdc, constrained and exceptions) is
# one single-threaded timer run over every port, twice, and took about 80
# minutes on this machine. Every tool's time-out is four times its default.
patience = 4

# stage = "routed" reads the layout before its hold step on the
# sign-off's own parasitics.
[vars]
variant = "base"
stage   = "final"

[files]
synth = "build/flow/synth.v"
def   = "build/$variant/$stage.def"
gds   = "build/$variant/$stage.gds"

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
