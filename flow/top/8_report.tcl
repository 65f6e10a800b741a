# ============================================================================
# 8_report.tcl : sternway_rdu timing of one mode and corner
# ============================================================================

source flow/common/openroad.tcl
source flow/top/settings.tcl
source flow/top/closure.tcl

# The final database by default; an earlier stage with STAGE, timed on
# estimated wires.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "8_final"}]
regexp {^(.+)_([A-Z]+)$} $::env(REPORT) -> mode corner
set slice_lib [expr {$corner eq "FF" ? $::env(SLICE_LIB_FAST) : $::env(SLICE_LIB)}]
lappend macro_libs $slice_lib
load_stage $build_dir/$stage.odb $corner

# The SDC measures the tree for its port budgets, so the parasitics come
# first, and are read again after the loads that it sets.
set spef $build_dir/$stage.spef
proc annotate {} {
  global spef
  if {[file exists $spef]} {
    read_spef $spef
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
set_top_parasitics
annotate
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]
annotate
# With scan_en held at 1, OpenSTA passes no clock edge through a clock
# gate, so the gated registers are unclocked in shift mode here while
# sign-off times them. Their count is written down instead of stopping.
if {$mode eq "shift"} {
  check_setup -unconstrained_endpoints -no_clock > $build_dir/${stage}_$::env(REPORT).check_setup.rpt
} else {
  require_constrained ${stage}_$::env(REPORT)
}

set stem $build_dir/$stage.$::env(REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $stem.timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 >> $stem.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stem.timing.rpt

set handle [open $stem.metrics w]
foreach {kind side} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set slack [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
  puts $handle [format "%-16s %s" ${kind}_wns_ps $slack]
}
puts $handle [format "%-16s %.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "%-16s %.1f" hold_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $handle
