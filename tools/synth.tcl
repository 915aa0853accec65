# ==============================================================
# synth.tcl  Synthesis of oncilla_utx for ASAP7
# ==============================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir/reports

# --------------------------------------------------------------
# Libraries
# --------------------------------------------------------------
set_thread_count $::env(SYNTH_THREADS)
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# --------------------------------------------------------------
# Design and rules
# --------------------------------------------------------------
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_SOURCES)

# Registers are kept by name, and never stored inverted, so that the
# sign-off check and the equivalence check can pair them with the RTL.
# Registers that are constant or equal to another from reset on go. Of
# layout 16's 25,767 registers that took 456 constant ones and 103 equal
# ones, 437 of them bits of the sums and peaks in the window unit's tree
# (stages 5 to 7), and 7 that nothing read any more. The register record
# (build/flow/reports/synth_registers.tsv) gives each one's fate.
# set_keep_registers, which kept them, is left out.
set_register_policy keep
set_design_rules -same_polarity

# Modules keep their cells' names but not their borders, so the netlist
# counts by unit while logic is still optimised across them.
set_keep_hierarchy -all -across
set_flatten_separator .

# A gate takes at most SYNTH_GATE_REGISTERS registers. Left to cost and
# drive, gatesyn split each enable into gates of about seven, and the tree
# builder then put a leaf buffer behind nearly every gate.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -max_bits $::env(SYNTH_GATE_REGISTERS)

# The constraints source the sign-off helper from its own folder.
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# --------------------------------------------------------------
# Build
# --------------------------------------------------------------
# The estimate met the clock by 10 ps where placement then missed it by
# 92 ps on the front end's lane scans, so it aims at 90% of the period.
# High effort keeps the area down against the tighter aim, and the area
# goal takes the smaller of its build and the balanced one.
set_layout_estimate -figures {aim 0.9}

file delete -force $out_dir/stages
synthesize -effort high -goal area -stages $out_dir/stages
write_hints $out_dir/stages

report_results                   > $out_dir/reports/synth_results.txt
report_cell_usage -flat          > $out_dir/reports/synth_cells.txt
report_estimate                  > $out_dir/reports/synth_estimate.txt
report_checks -path_count 10     > $out_dir/reports/synth_paths.txt
write_register_record -flat      $out_dir/reports/synth_registers.tsv
write_netlist -flat -paths       $out_dir/synth.v
