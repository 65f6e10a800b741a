# ============================================================================
# 7_final.tcl : rdu_slice fill, final database, DEF and parasitics
# ============================================================================

source flow/common/openroad.tcl
source flow/slice/settings.tcl

read_db $build_dir/6_route.odb

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Plain fillers of every threshold voltage, as a gap takes the implant of
# its neighbours. Decaps placed after routing can break spacing to the
# wires, and every row must be filled for the well checks.
filler_placement $filler_cells
check_placement -verbose

global_connect
require_connected_supplies
require_legal_banks [notch_box]

# ---------------------------------------------------------------------------
# Database and DEF
# ---------------------------------------------------------------------------
# Both are written ahead of extraction, which drops the router's patches.
save_stage 7_final
write_def $build_dir/7_final.def

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The kit has one set of extraction rules, used for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_final.spef
