# ==============================================================================
# hold_repair.tcl : hold repair after the clock tree
# ==============================================================================

# The kit's delay cells give two to three times the delay of a buffer for
# their area at FF, so they are freed for hold repair alone. Elsewhere they
# stay barred, because as repeaters they are slow at SS_eol.
set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
unset_dont_use $delay_cells

# Only ends short of the margin are padded, and only up to it. Without this
# the repair padded ends to a mean of 35 ps against a 10 ps aim (record R12).
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -hold_missed_only -verbose

set_dont_use $delay_cells
