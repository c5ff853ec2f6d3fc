# ==============================================================================
# route_repair.tcl : timing repair on extracted parasitics after routing
# ==============================================================================

# Every net is extracted exactly, couplings included. The default prices
# only nets near the worst slack.
#
# Hold is padded to 10 ps. This session holds both corners, and the port
# budgets' reference register is then chosen for both at once, which reads
# port paths at FF up to 5.3 ps better than sign-off's session of one corner.
# Its extraction also reads up to 4.2 ps better on long nets to macro pins.
# On the layout of R06 the two together came to at most 6.9 ps (record R07),
# and the rest is the margin kept at sign-off.
repair_routed_timing \
  -hold_margin  10 \
  -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
