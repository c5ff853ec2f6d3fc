# ============================================================================
# bfer_1g5_repair.toml : sign-off of the repaired layout at 1.5 GHz
# ============================================================================

include  = ["signoff/bfer_1g5_repair.limits.toml", "signoff/bfer_layout.toml", "signoff/bfer_files.toml", "signoff/bfer_power.toml", "signoff/bfer_unread.toml"]
design   = "design_1g5_repair.json"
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
