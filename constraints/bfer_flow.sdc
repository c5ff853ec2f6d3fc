# ============================================================================
# bfer_flow.sdc : layout constraints, functional with scan shift
# ============================================================================

source constraints/bfer.sdc

# ============================================================================
# Scan enable
# ============================================================================

# scan_en changes only in shift mode. The sign-off constraints of both modes
# hold it by case analysis, at 0 and at 1, so neither times a change of it.
# Its paths at the functional clock are false, so repair builds no chains of
# cells on them. The chain links from Q to SI stay timed and get hold repair.
set_false_path -from [get_ports scan_en]
