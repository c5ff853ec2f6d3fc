# ============================================================================
# bfer_func.sdc : functional mode for sign-off
# ============================================================================

# Functional mode holds scan_en low. The flow reads bfer_flow.sdc, which
# leaves it free so that the scan paths also get hold repair.
set_case_analysis 0 [get_ports scan_en]

source constraints/bfer.sdc
