# ==============================================================
# picture.tcl  Image of the placed layout
# ==============================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Wires and supply straps hide the cells, so only instances are drawn.
save_image -resolution 0.25 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/* true} \
  $::env(FLOW_IMAGE)
