# ==============================================================================
# route_repair.tcl : timing repair on extracted parasitics after routing
# ==============================================================================

# Repair before routing goes by estimates, which read hold up to 6 ps better
# than the routed extraction, and sign-off's own extraction reads it up to
# 4 ps worse again. The last hold padding is done here, on extracted
# parasitics, and keeps 5 ps in hand for sign-off.
repair_routed_timing \
  -hold_margin  5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
