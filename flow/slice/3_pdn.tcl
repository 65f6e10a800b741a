# ============================================================================
# 3_pdn.tcl : rdu_slice power grid and supply pins
# ============================================================================

source flow/common/openroad.tcl
source flow/slice/settings.tcl

read_db $build_dir/2_floorplan.odb

source flow/slice/pdn_grid.tcl

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
require_connected_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
