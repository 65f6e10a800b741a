# ============================================================================
# 8_final.tcl : sternway_rdu final database, DEF, netlist and parasitics
# ============================================================================

source flow/common/openroad.tcl
source flow/top/settings.tcl

read_db $build_dir/7_fix2.odb

global_connect
require_connected_supplies

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------
# All are written ahead of extraction, which drops the router's patches.
save_stage 8_final
write_def $build_dir/8_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/8_final.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The kit has one set of extraction rules, used for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_final.spef
