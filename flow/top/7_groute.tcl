# ============================================================================
# 7_groute.tcl : sternway_rdu global routing and repair on its wires
# ============================================================================

source flow/common/openroad.tcl
source flow/top/settings.tcl
source flow/top/closure.tcl

read_top_corners
read_db $build_dir/6_test_hold.odb

set_top_parasitics
read_propagated_sdc func
require_constrained 7_groute
set_cell_choices

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
# M8 and M9 carry the supply mesh alone. The trees keep to M4 and above,
# where the clock wire estimate was made.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------
# Any overflow left after the congestion iterations stops the stage here.
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/7_groute.congestion.rpt

estimate_parasitics -global_routing
write_stage_metrics 7_groute_unrepaired

# ---------------------------------------------------------------------------
# Repair on global routing parasitics
# ---------------------------------------------------------------------------
global_route -start_incremental

# Slew is repaired to a margin below the limit, so that the detailed route
# leaves the ECO no slew miss: any ECO change costs another detailed route
# over the whole die (about 100 minutes). A hold margin of 15 ps here took
# the hold buffers from 5.99% to 10.74% of cell area, over the 8% limit
# (run 020), so hold keeps the tree stage's margin.
set groute_slew_margin 20

set held_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $held_inputs
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_slew_margin
set_case_analysis 0 $held_inputs

unset_dont_use [get_lib_cells $slvt_cells]
repair_timing -setup -setup_margin $setup_margin
set_dont_use [get_lib_cells $slvt_cells]

unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/7_groute.congestion.rpt

global_connect
require_connected_supplies

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
set antenna_violations [check_antennas -report_file $build_dir/7_groute.antenna.rpt]
if {$antenna_violations} {
  utl::error FLW 190 "$antenna_violations antenna violations after global routing"
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
write_stage_reports 7_groute
save_stage 7_groute
