# ============================================================================
# 6_groute.tcl : rdu_slice global routing and repair on its wires
# ============================================================================

source flow/common/openroad.tcl
source flow/slice/settings.tcl
source flow/slice/closure.tcl

read_repair_corners
read_db $build_dir/5_cts.odb
require_legal_banks [notch_box]

set_repair_parasitics
read_propagated_sdc flow
require_constrained 6_groute
set_cell_choices

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
# M7 holds the slice's supply pins and stays free of signals. The tree
# keeps to M4 and above, where the clock wire estimate was made.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------
# Any overflow left after the congestion iterations stops the stage here.
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/6_groute.congestion.rpt

estimate_parasitics -global_routing
write_stage_metrics 6_groute_unrepaired

# ---------------------------------------------------------------------------
# Repair on global routing parasitics
# ---------------------------------------------------------------------------
global_route -start_incremental

repair_design

unset_dont_use [get_lib_cells $slvt_cells]
repair_timing -setup -setup_margin $setup_margin
set_dont_use [get_lib_cells $slvt_cells]

unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/6_groute.congestion.rpt

global_connect
require_connected_supplies
require_legal_banks [notch_box]

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# The kit has no diode cell. A violation stops the stage for a look at the
# wire, as repair_antennas has nothing to insert.
set antenna_violations [check_antennas -report_file $build_dir/6_groute.antenna.rpt]
if {$antenna_violations} {
  utl::error FLW 70 "$antenna_violations antenna violations after global routing"
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing

set report_file $build_dir/6_groute.timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_worst_paths $build_dir/6_groute.paths.rpt 30

write_stage_metrics 6_groute
save_stage 6_groute
