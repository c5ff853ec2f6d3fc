# ==============================================================================
# eco_settings.mk : settings of the MISS_DROP ECO stages
# ==============================================================================

# Long branch from MISS_DROP to the punt gate
export ECO_BUFFER_CELL    = BUFx6f_ASAP7_75t_SL
export ECO_BUFFER_STEP_UM = 75
