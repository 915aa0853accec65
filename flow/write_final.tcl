# ==============================================================
# write_final.tcl  Routed database written as DEF
# ==============================================================

read_db $::env(FLOW_DB)

# A repair after placement may have taken a port buffer away.
source [file join [file dirname [info script]] port_buffers.tcl]
set misses [port_buffer_misses]
if { [llength $misses] > 0 } {
  utl::error FLW 943 "Ports meet logic without a buffer in the routed layout: $misses"
}

write_def $::env(FLOW_DEF)
write_verilog $::env(FLOW_VERILOG)
