# ============================================================================
# shift.sdc : sternway_rdu scan shift mode, times in ps, loads in fF
# ============================================================================

# Scan shift holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

source constraints/sternway_rdu/test.sdc
