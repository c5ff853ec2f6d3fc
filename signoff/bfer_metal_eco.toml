# ============================================================================
# bfer_metal_eco.toml : sign-off of the metal-only change at 1.4 GHz
# ============================================================================

include  = ["signoff/bfer_metal_eco.limits.toml", "signoff/bfer_layout.toml", "signoff/bfer_metal_eco_files.toml", "signoff/bfer_power.toml", "signoff/bfer_unread.toml"]
design   = "design_metal_eco.json"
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
# Frozen 1.4 layout
# ----------------------------------------------------------------------------

# The change starts from the 1.4 spare layout, which make rebuilds and
# checks against release 1.4's DEF digest. Every cell keeps its master,
# place and orientation; only signal wiring changes.
[frozen]
start  = "build/flow/results/asap7/bfer/spares/6_final.def"
keep   = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_c062_sdfh_0"]
layers = ["V7", "M8", "V8", "M9"]
reason = "The spare flip-flop spare_c062_sdfh_0 becomes the CTRL.PROTO_DROP register. Its clock pin moves from its cluster's tie net onto the core_clk leaf clknet_leaf_129_core_clk, so the clock tree gains one sink; no clock cell is added, moved or resized."

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The plan's new nets and the existing nets whose wiring changes (record R27)
[[goal]]
figure = "nets_rerouted"
max    = 39

# ----------------------------------------------------------------------------
# Faults of this configuration
# ----------------------------------------------------------------------------

[[fault]]
patch = "tests/cases/fault_proto_drop_ignored.patch"
build = "make metal-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_miss_drop_ignored_proto.patch"
build = "make metal-sources"
fails = "bench"
