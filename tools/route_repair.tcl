# ==============================================================================
# route_repair.tcl : timing repair on extracted parasitics after routing
# ==============================================================================

# Every net is extracted exactly, couplings included. The default prices
# only nets near the worst slack.
#
# Hold is padded to ROUTE_HOLD_MARGIN, and only at ends short of it. This
# session holds both corners, and the port budgets' reference register is
# then chosen for both at once, which reads port paths at FF up to 2 ps
# better than sign-off's session of one corner (record R12), so the margin
# keeps 10 ps at sign-off. The setup margin keeps hold padding from eating
# the setup slack that sign-off asks for.
repair_routed_timing \
  -setup_margin $::env(ROUTE_SETUP_MARGIN) \
  -hold_margin  $::env(ROUTE_HOLD_MARGIN) \
  -hold_args    {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
