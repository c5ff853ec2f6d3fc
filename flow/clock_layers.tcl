# ==============================================================================
# clock_layers.tcl : trunk layers of the clock nets
# ==============================================================================

# The kit set-up names the layers, and the clock nets above the leaves keep
# to them. Leaf nets take the signal layers to reach register pins.
source $::env(KIT_DIR)/clock_layers.tcl
set_routing_layers -clock $kit_clock_trunk_bottom_layer-$kit_clock_trunk_top_layer
