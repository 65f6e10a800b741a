# ============================================================================
# 7_report.tcl : rdu_slice routed timing of one mode, SS and FF
# ============================================================================

source flow/common/openroad.tcl
source flow/slice/settings.tcl
source flow/slice/closure.tcl

set mode  $::env(MODE)
set stage 7_final.$mode

read_repair_corners
read_db $build_dir/7_final.odb

# The SDC measures the tree for its port budgets, so the parasitics come
# first. They are read again after it, since a load that the SDC sets is
# timed wrongly until then.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_final.spef
}
read_propagated_sdc $mode
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_final.spef
}

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------
set report_file $build_dir/$stage.timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $report_file
foreach corner {fast slow} {
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_worst_paths $build_dir/$stage.paths.rpt 30

write_stage_metrics $stage

# ---------------------------------------------------------------------------
# Clock pins
# ---------------------------------------------------------------------------
# Slowest edge at any register or bank clock pin, and the registers that
# no clock edge reaches in this mode. OpenSTA passes no edge through a
# clock gate whose SE is held at 1, so shift mode leaves the gated
# registers out.
set slew 0.0
set untimed 0
foreach pin [sta::all_registers -clock_pins] {
  if {[clock_pin_arrival $pin slow] eq ""} {
    incr untimed
    continue
  }
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
set handle [open $build_dir/$stage.metrics a]
puts $handle [format "%-24s %.1f" clock_pin_slew_max_ps $slew]
puts $handle [format "%-24s %d" registers_unclocked $untimed]
close $handle
