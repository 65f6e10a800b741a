# ============================================================================
# views.tcl : rdu_slice abstract and timing view, one corner
# ============================================================================

source flow/common/openroad.tcl
source flow/slice/settings.tcl

set corner $::env(CORNER)
load_stage $::env(VIEW_SOURCE) $corner
read_mode_sdc views
set_wire_parasitics
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# The abstract covers every layer the slice uses. Above the supply pins it
# keeps the notch alone, so the top can run its M8 and M9 mesh over the
# slice and leave the notch to the router.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set supply_level [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]
set notch_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > $supply_level} {
    lappend notch_layers [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}

set lef_file $build_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set notch_text ""
foreach {layer box} $notch_layers {
  if {$layer eq "Pad"} continue
  set rect [lmap value $box {format %.3f [expr {double($value) / $dbu}]}]
  append notch_text "    LAYER $layer ;\n     RECT  [join $rect] ;\n"
}
set handle [open $lef_file r]
set text [read $handle]
close $handle
set obstruction_end [string last "  END\nEND $design" $text]
if {$obstruction_end < 0 || $notch_text eq ""} {
  utl::error FLW 50 "cannot add the notch to the obstructions of $lef_file"
}
set handle [open $lef_file w]
puts -nonewline $handle [string range $text 0 [expr {$obstruction_end - 1}]]
puts -nonewline $handle $notch_text
puts -nonewline $handle [string range $text $obstruction_end end]
close $handle

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
