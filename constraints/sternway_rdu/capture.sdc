# ============================================================================
# capture.sdc : sternway_rdu scan capture mode, times in ps, loads in fF
# ============================================================================

# Scan capture holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source constraints/sternway_rdu/test.sdc
