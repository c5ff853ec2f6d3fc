# ============================================================================
# bfer_1g5_eco.toml : sign-off of the MISS_DROP ECO at 1.5 GHz
# ============================================================================

include  = ["signoff/bfer_1g5_eco.limits.toml", "signoff/bfer_layout.toml", "signoff/bfer_eco_files.toml", "signoff/bfer_power.toml", "signoff/bfer_unread.toml"]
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
# Frozen 1.2 layout
# ----------------------------------------------------------------------------

# The ECO starts from the 1.2 routed layout, which make rebuilds and checks
# against release 1.2's DEF digest.
[frozen]
start  = "build/flow/results/asap7/bfer/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_table_port.miss_drop$_DFFE_PP_"]
reason = "MISS_DROP is a new register and so a new sink of core_clk's tree, on the leaf of CTRL's read-back register. Fill and decap cells taken out of the sites that the ECO's cells use need no entry, because placement keeps only logic cells. The ECO leaves no gate without a load, so nothing is swept, and it resizes no existing cell."

[[goal]]
figure = "cells_moved"
max    = 0

# Twice the counts of the ECO plan (record R23), fill included
[[goal]]
figure = "cells_added"
max    = 94

[[goal]]
figure = "cells_removed"
max    = 40

[[goal]]
figure = "nets_rerouted"
max    = 60

# ----------------------------------------------------------------------------
# Faults of this configuration
# ----------------------------------------------------------------------------

[[fault]]
patch = "tests/cases/fault_miss_drop_ignored.patch"
build = "make eco-sources"
fails = "bench"
