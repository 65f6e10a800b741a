# ============================================================================
# 7_extract.tcl : sternway_rdu parasitics of the routed database
# ============================================================================
# Extraction drops the router's patches from the database in memory, so
# it runs in a session of its own that saves nothing but the SPEF.

source flow/common/openroad.tcl
source flow/top/settings.tcl

read_db $build_dir/7_route.odb

# The kit has one set of extraction rules, used for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_route.spef
