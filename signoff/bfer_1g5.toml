# ============================================================================
# bfer_1g5.toml : sign-off of bfer's 1.5 GHz grade
# ============================================================================

include = ["signoff/bfer_1g5.limits.toml", "signoff/bfer_layout.toml", "signoff/bfer_files.toml", "signoff/bfer_power.toml", "signoff/bfer_unread.toml"]
design  = "design_1g5.json"
patience = 3

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The constraints' default period is this grade's 666 ps.
[[mode]]
name = "func"
sdc  = ["constraints/bfer_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bfer_shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
