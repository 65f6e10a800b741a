# ============================================================================
# 6_test_hold.tcl : sternway_rdu hold repair in shift mode at FF
# ============================================================================
# The tree stage repairs the functional mode alone. In shift and capture the
# AXI registers take clk_test through their clock mux, and their inputs are
# timed against the mean arrival of clk_test over every test clock sink; in
# run 014 sign-off read hold at FF of -11.7 ps (shift) and -11.3 ps (capture)
# on 142 endpoints behind axi_wdata and axi_wstrb, which no flow stage saw.
# This stage times the placed tree in shift mode at FF alone and repairs
# hold there. Capture holds the same clock muxes and port delays, with
# scan_en low; its misses were the same endpoints. The functional setup of
# these inputs has 1,176 ps of port budget, and later stages repair the
# functional mode again on their own wires.

source flow/common/openroad.tcl
source flow/top/settings.tcl
source flow/top/closure.tcl

read_top_corner fast
read_db $build_dir/6_cts.odb
set block [ord::get_db_block]

set_top_parasitics
read_propagated_sdc shift
set_cell_choices
estimate_parasitics -placement

proc worst_hold {} {
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    utl::error FLW 220 "no hold path in shift mode"
  }
  return [sta::time_sta_ui [$path slack]]
}

proc hold_buffer_count {} {
  global block
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

set hold_before [worst_hold]
set buffers_before [hold_buffer_count]
utl::info FLW 221 [format "shift mode at FF before repair: hold %.1f ps, %d hold buffers" \
  $hold_before $buffers_before]

report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/6_test_hold.before.rpt

unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $test_hold_margin
set_dont_use [get_lib_cells $hold_cells]

detailed_placement
check_placement -verbose
global_connect
require_connected_supplies

estimate_parasitics -placement
set hold_after [worst_hold]
utl::info FLW 222 [format "shift mode at FF after repair: hold %.1f ps, %d hold buffers added" \
  $hold_after [expr {[hold_buffer_count] - $buffers_before}]]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/6_test_hold.after.rpt

set handle [open $build_dir/6_test_hold.metrics w]
puts $handle [format "%-24s %.1f" shift_hold_fast_before_ps $hold_before]
puts $handle [format "%-24s %.1f" shift_hold_fast_after_ps $hold_after]
puts $handle [format "%-24s %d" hold_buffers_added [expr {[hold_buffer_count] - $buffers_before}]]
close $handle

save_stage 6_test_hold
