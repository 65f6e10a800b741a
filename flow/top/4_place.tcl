# ============================================================================
# 4_place.tcl : sternway_rdu placement, port buffers and placed timing
# ============================================================================

source flow/common/openroad.tcl
source flow/top/settings.tcl

lappend macro_libs $::env(SLICE_LIB)
load_stage $build_dir/3_pdn.odb SS
read_mode_sdc func
set_wire_parasitics
set_cell_choices
require_constrained 4_place

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Every switching port gets its own buffer, which the core ports find in the
# strips beside their slices. buffer_ports leaves out the ports held by case
# analysis, so those are buffered one by one.
buffer_ports -inputs -outputs

# The clock ports of every mode are left to the tree builder.
set held_ports {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[string match clk_* $name] || [$port getIoType] ne "INPUT"} continue
  set loads [[$port getNet] getITerms]
  if {![llength $loads]} continue
  set master_name [[[[lindex $loads 0] getInst] getMaster] getName]
  if {[llength $loads] == 1 && [string match BUF* $master_name]} continue
  set net_name [[$port getNet] getName]
  insert_buffer -net $net_name -buffer_cell [lindex $buffer_cell 0] -buffer_name port_buffer_$name
  lappend held_ports $name
}
utl::info FLW 140 "buffered one by one: $held_ports"

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# The two clock gates of each skid buffer clock its main and its skid
# registers, between which every scan and hold path of the skid runs. In
# run 018 the global placer put them apart, so their branches of the tree
# differed by 120 ps on u_crossbar.u_source_7.u_midpoint_skid. Each pair now
# stands side by side at its midpoint, so the tree builder reaches both from
# one place.
set gate_pairs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*)\.u_main_gate\.u_icg$} $name -> skid]} continue
  set other [$block findInst $skid.u_skid_gate.u_icg]
  if {$other eq "NULL"} {
    utl::error FLW 148 "$skid has a main clock gate but no skid clock gate"
  }
  lassign [$inst getLocation] x0 y0
  lassign [$other getLocation] x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  $inst setLocation $x $y
  $other setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  incr gate_pairs
}
utl::info FLW 149 "$gate_pairs skid clock gate pairs placed side by side"

set held_sinks {}

# In the test modes column 3 and the AXI domain share phase 0 from the
# clk_test port. The AXI mux goes beside the column 3 mux before the test
# clock nets are buffered, so both take that phase over the same wire.
set column_3_mux [$block findInst u_test_ctrl.u_column_mux_3.u_mux]
set axi_mux [$block findInst u_test_ctrl.u_axi_mux.u_mux]
if {$column_3_mux eq "NULL" || $axi_mux eq "NULL"} {
  utl::error FLW 141 "the column 3 or AXI clock mux is missing"
}
lassign [$column_3_mux getLocation] mux_x mux_y
$axi_mux setPlacementStatus PLACED
$axi_mux setLocation [expr {$mux_x + [[$column_3_mux getMaster] getWidth]}] $mux_y

# Timing-driven placement buffered clk_test toward the AXI mux where it was
# placed first, 290 um east. Those buffers are taken out, so that repair
# below buffers the net to the muxes where they now stand. The port buffer
# stays.
set test_clock_buffers {}
set queue [list [[$block findBTerm clk_test] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {![string match input* [$inst getName]]} {
      lappend test_clock_buffers [$inst getName]
    }
    lappend queue [[$inst findITerm Y] getNet]
  }
}
if {[llength $test_clock_buffers]} {
  remove_buffers {*}$test_clock_buffers
}
utl::info FLW 142 "clk_test buffers taken out: [llength $test_clock_buffers]"

# ---------------------------------------------------------------------------
# Electrical repair and legalization
# ---------------------------------------------------------------------------
# The scan enable and test mode nets reach every scan flop and slice, but
# func mode holds them constant, which hides them from repair. They are
# freed for the repair and held again after it.
estimate_parasitics -placement
set held_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $held_inputs
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 $held_inputs

detailed_placement
check_placement -verbose
foreach {inst status} $held_sinks {
  $inst setPlacementStatus $status
}
global_connect
require_connected_supplies

# ---------------------------------------------------------------------------
# Placed timing, slow corner, ideal clocks
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set report_file $build_dir/4_place.timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $report_file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report_file
report_wns -digits 1 >> $report_file
report_tns -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

report_worst_paths $build_dir/4_place.paths.rpt 30

set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set metrics [open $build_dir/4_place.metrics w]
puts $metrics "wns_ps    [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $metrics "tns_ps    [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $metrics "hold_ps   [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $metrics "cells     $cells"
puts $metrics "area_um2  [format %.1f $cell_area]"
close $metrics

save_stage 4_place
write_def $build_dir/4_place.def
