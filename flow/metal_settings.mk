# ==============================================================================
# metal_settings.mk : metal-only change on the 1.4 spare layout
# ==============================================================================

# Leaf of the new register and the design register that names it
export METAL_LEAF          = clknet_leaf_129_core_clk
export METAL_LEAF_REGISTER = u_table_port.read_word[3]$$_DFF_P_
