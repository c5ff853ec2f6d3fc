# ============================================================================
# bfer_1g5_spares.toml : sign-off of the spare database at 1.5 GHz
# ============================================================================

include  = ["signoff/bfer_1g5_spares.limits.toml", "signoff/bfer_layout.toml", "signoff/bfer_spares_files.toml", "signoff/bfer_power.toml", "signoff/bfer_unread.toml"]
design   = "design_1g5_eco.json"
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
# Frozen 1.3 layout
# ----------------------------------------------------------------------------

# The spares start from the 1.3 routed layout, which make rebuilds and checks
# against release 1.3's DEF digest.
[frozen]
start  = "build/flow/results/asap7/bfer/eco/6_final.def"
keep   = ["ports", "netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "Spare gates and flip-flops, and the tie cell of each cluster, added in free sites for later metal-only changes. Their inputs are tied, their outputs open, and they are on no clock net or scan chain; the spare flip-flops, clocked from their tie nets, count as changes of the clock tree. Fill and decap cells taken out under them and put back in their rows are not counted, because placement and the figures keep only logic cells."

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Spare and tie cells of the spare plan (record R25)
[[goal]]
figure = "cells_added"
max    = 1274

# The plan's 91 new tie nets and 0 existing nets whose wiring changes
[[goal]]
figure = "nets_rerouted"
max    = 91

# ----------------------------------------------------------------------------
# Faults of this configuration
# ----------------------------------------------------------------------------

[[fault]]
patch = "tests/cases/fault_miss_drop_ignored.patch"
build = "make eco-sources"
fails = "bench"
