# ==============================================================================
# spare_settings.mk : spare clusters on the 1.3 layout
# ==============================================================================

# Sizing and placement rules of record R25
export SPARE_CELL_AREA_UM2      = 9132.6
export SPARE_SHARE_PERCENT      = 1.5
export SPARE_DISTANCE_UM        = 50
export SPARE_CONTROL_DISTANCE_UM = 25
export SPARE_CONTROL_MODULES    = u_table_port u_axi_slave u_checker u_disposition u_lanes
export SPARE_SPACING_UM         = 15

# The long branch of release 1.3, from MISS_DROP to the punt gate (um)
export SPARE_BRANCH = 67.554 184.950 183.276 6.480

# Counts of the plan, which the spare check compares with the layout
export SPARE_PLAN_CLUSTERS     = 91
export SPARE_PLAN_SPARE_CELLS  = 1183
export SPARE_PLAN_TIE_CELLS    = 91
export SPARE_PLAN_FILL_REMOVED = 837
export SPARE_PLAN_FILL_ADDED   = 889
export SPARE_PLAN_TIE_NETS     = 91
export SPARE_PLAN_NETS_CHANGED = 0
