# ============================================================================
# bfer.toml : sign-off of bfer at 1.4 GHz
# ============================================================================

include = ["signoff/bfer.limits.toml", "signoff/bfer_layout.toml", "signoff/bfer_files.toml", "signoff/bfer_power.toml", "signoff/bfer_unread.toml"]
design  = "design.json"
patience = 3

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The constraints default to the 1.5 GHz grade's period, so this grade sets
# its own.
[[mode]]
name = "func"
sdc  = ["constraints/bfer_func.sdc"]
vars = { CORE_PERIOD_PS = "714" }

[[mode]]
name = "shift"
sdc  = ["constraints/bfer_shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
