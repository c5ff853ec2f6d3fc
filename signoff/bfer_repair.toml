# ============================================================================
# bfer_repair.toml : sign-off of the repaired layout at 1.4 GHz
# ============================================================================

include  = ["signoff/bfer_repair.limits.toml", "signoff/bfer_layout.toml", "signoff/bfer_files.toml", "signoff/bfer_power.toml", "signoff/bfer_unread.toml"]
design   = "design_repair.json"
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

# ----------------------------------------------------------------------------
# Faults of this design
# ----------------------------------------------------------------------------

[[fault]]
patch = "tests/cases/fault_commit_word_live.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_axi_valid_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_header_phase_fixed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_miss_drop_outcome.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_proto_drop_outcome.patch"
fails = "bench"
