# ============================================================================
# top_timing.tcl : sternway_rdu timing view, one corner
# ============================================================================

source flow/common/openroad.tcl
source flow/top/closure.tcl

# One corner per session: with several corners loaded, write_timing_model
# gives the fast view the slow corner's clock-to-output arcs.
set corner $::env(CORNER)
lappend macro_libs $::env(SLICE_LIB)
load_stage $build_dir/8_final.odb $corner

set_top_parasitics
read_spef $build_dir/8_final.spef
read_propagated_sdc views

set lib_file $::env(HANDOFF_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $lib_file

# ---------------------------------------------------------------------------
# View check
# ---------------------------------------------------------------------------
# Clock tree arcs on both clocks
set handle [open $lib_file r]
set text [read $handle]
close $handle
if {![string match "*cell (\"$design\")*" $text]} {
  utl::error FLW 320 "$lib_file has no cell $design"
}
foreach clock {clk_core clk_axi} {
  set start [string first "pin(\"$clock\")" $text]
  set end   [string first "pin(" $text [expr {$start + 1}]]
  set pin   [string range $text $start [expr {$end < 0 ? [string length $text] : $end - 1}]]
  if {$start < 0 || ![string match "*clock : true;*max_clock_tree_path*" $pin]} {
    utl::error FLW 321 "$lib_file has no clock tree arc on $clock"
  }
}
utl::info FLW 322 "$lib_file written at $corner"
