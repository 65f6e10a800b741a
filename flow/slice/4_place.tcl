# ============================================================================
# 4_place.tcl : rdu_slice placement, scan stitching and placed timing
# ============================================================================

source flow/common/openroad.tcl
source flow/slice/settings.tcl

load_stage $build_dir/3_pdn.odb SS
require_legal_banks [notch_box]
require_connected_supplies

read_mode_sdc flow
set_wire_parasitics
set_cell_choices
require_constrained 4_place_unstitched

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

source flow/slice/scan_stitch.tcl
require_constrained 4_place

# ---------------------------------------------------------------------------
# Electrical repair and legalization
# ---------------------------------------------------------------------------
# Every port that switches meets a buffer beside its pin, so its load and
# delay do not depend on the logic behind it. test_mode is held constant
# and the clock port gets the tree's root buffer.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
require_legal_banks [notch_box]

# Supplies of the repair buffers
global_connect
require_connected_supplies

# ---------------------------------------------------------------------------
# Placed timing, slow corner, ideal clocks
# ---------------------------------------------------------------------------
# Functional mode, as the sign-off SDC has it
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report_file $build_dir/4_place.timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $report_file
report_wns -digits 1 >> $report_file
report_tns -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

report_worst_paths $build_dir/4_place.paths.rpt 30

set metrics [open $build_dir/4_place.metrics w]
puts $metrics "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $metrics "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
close $metrics

save_stage 4_place
write_def $build_dir/4_place.def
