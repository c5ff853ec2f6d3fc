# ============================================================================
# bfer_flow.sdc : layout constraints, functional with scan shift
# ============================================================================

source constraints/bfer.sdc

# ============================================================================
# Scan enable
# ============================================================================

# scan_en changes only in shift mode, which the shift constraints time at
# 10 ns, and functional mode holds it at 0. Its paths at the functional
# clock are false, so repair builds no chains of cells on them. The chain
# links from Q to SI stay timed and get hold repair.
set_false_path -from [get_ports scan_en]
