# ==============================================================
# write_final.tcl  Routed database written as DEF
# ==============================================================

read_db $::env(FLOW_DB)
write_def $::env(FLOW_DEF)
write_verilog $::env(FLOW_VERILOG)
