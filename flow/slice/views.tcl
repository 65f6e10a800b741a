# ============================================================================
# views.tcl : rdu_slice abstract and timing view, one corner
# ============================================================================

source flow/common/openroad.tcl
source flow/slice/settings.tcl

set corner $::env(CORNER)
load_stage $::env(VIEW_SOURCE) $corner
read_mode_sdc views
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# A routed slice is extracted in this session, with the kit's one set of
# rules. A placed one is given wire estimates.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/${design}_$corner.spef
  read_spef $build_dir/${design}_$corner.spef
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# The abstract covers every layer the slice uses. Above the supply pins it
# keeps the notch alone, so the top can run its M8 and M9 mesh over the
# slice and leave the notch to the router.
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
# Netlist
# ---------------------------------------------------------------------------
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/$design.v

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
