# ==============================================================================
# picture.tcl : layout picture of a DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells are drawn only where a pixel is smaller than a cell row, so the
# picture is taken wide.
save_image -width 4000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(FLOW_PICTURE)
