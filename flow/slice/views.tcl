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

# ---------------------------------------------------------------------------
# Derated check arcs
# ---------------------------------------------------------------------------
# write_timing_model sets the derate aside. An input pin's setup arc is the
# largest (data arrival - clock latency + setup) and its hold arc the
# largest (clock latency - data arrival + hold) over the endpoints the pin
# reaches, for a rising and a falling input. With the input 0 ps after the
# clock edge, these are the period less the worst setup slack and the
# negated worst hold slack. They are found with the derate of views.sdc,
# then without it, where they must equal the arcs just written, so a
# change in how the tool writes them stops the stage; the derated margins
# then replace the written ones.
set lib_file $build_dir/${design}_$corner.lib
set handle [open $lib_file r]
set lib_text [read $handle]
close $handle

set period [get_property [get_clocks clk_core] period]
set check_pins [regexp -all -inline {pin\("([^"]+)"\) \{\n +direction : input;} $lib_text]
set check_pins [lmap {match name} $check_pins {set name}]
set data_inputs [lsearch -all -inline -not -regexp $check_pins {^(clk|VDD|VSS)$}]
set_input_delay 0 -clock clk_core [get_ports $data_inputs]

proc check_margins {pin kinds} {
  global period
  set margins {}
  foreach kind $kinds {
    set side [expr {$kind eq "setup" ? "max" : "min"}]
    foreach rf {rise fall} {
      set worst ""
      foreach end [find_timing_paths -${rf}_from [get_ports $pin] -path_delay $side \
                     -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        utl::error FLW 351 "$pin: no $kind path from a $rf input, but the view has its arc"
      }
      dict set margins $kind $rf [expr {$kind eq "setup" ? $period - $worst : -$worst}]
    }
  }
  return $margins
}

# The arcs of each input pin as written: {pin {kind {rise value fall value}}}
set arc_pattern {timing_type : KIND_rising;\n +rise_constraint\(scalar\) \{\n +values\("([-0-9.e]+)"\);\n +\}\n +fall_constraint\(scalar\) \{\n +values\("([-0-9.e]+)"\);}
set arc_replace {(timing_type : KIND_rising;\n +rise_constraint\(scalar\) \{\n +values\(")[-0-9.e]+("\);\n +\}\n +fall_constraint\(scalar\) \{\n +values\(")[-0-9.e]+("\);)}
set written {}
foreach pin $data_inputs {
  set start [string first "pin(\"$pin\") \{" $lib_text]
  set end [string first "\n    \}\n" $lib_text $start]
  set block [string range $lib_text $start $end]
  foreach kind {setup hold} {
    if {[regexp [string map [list KIND $kind] $arc_pattern] $block -> rise fall]} {
      dict set written $pin $kind [dict create rise $rise fall $fall]
    } elseif {[string match "*timing_type : ${kind}_rising;*" $block]} {
      utl::error FLW 352 "$pin: the $kind arc of $lib_file is not a scalar rise and fall pair"
    }
  }
}
if {![dict size $written]} {
  utl::error FLW 353 "$lib_file has no setup or hold arc on an input pin"
}

set derated {}
dict for {pin arcs} $written {
  dict set derated $pin [check_margins $pin [dict keys $arcs]]
}
unset_timing_derate
set worst_mismatch 0.0
dict for {pin arcs} $written {
  set plain [check_margins $pin [dict keys $arcs]]
  dict for {kind values} $arcs {
    foreach rf {rise fall} {
      set mismatch [expr {abs([dict get $plain $kind $rf] - [dict get $values $rf])}]
      set worst_mismatch [expr {max($worst_mismatch, $mismatch)}]
      if {$mismatch > 0.01} {
        utl::error FLW 354 [format "%s %s %s: margin without derate %.5f ps, written %s ps" \
          $pin $kind $rf [dict get $plain $kind $rf] [dict get $values $rf]]
      }
    }
  }
}

set changes {setup {} hold {}}
dict for {pin arcs} $written {
  set start [string first "pin(\"$pin\") \{" $lib_text]
  set end [string first "\n    \}\n" $lib_text $start]
  set block [string range $lib_text $start $end]
  dict for {kind values} $arcs {
    set rise [format %.5f [dict get $derated $pin $kind rise]]
    set fall [format %.5f [dict get $derated $pin $kind fall]]
    dict lappend changes $kind [expr {$rise - [dict get $values rise]}] \
      [expr {$fall - [dict get $values fall]}]
    set count [regsub [string map [list KIND $kind] $arc_replace] $block \
                 "\\1$rise\\2$fall\\3" block]
    if {$count != 1} {
      utl::error FLW 355 "$pin: $count $kind arcs replaced, not 1"
    }
  }
  set lib_text [string replace $lib_text $start $end $block]
}
set handle [open $lib_file w]
puts -nonewline $handle $lib_text
close $handle
dict for {kind values} $changes {
  utl::info FLW 356 [format "%s: %d %s arcs derated, margin %+.1f to %+.1f ps (without derate, found within %.3f ps of the written arcs)" \
    $corner [expr {[llength $values] / 2}] $kind [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] $worst_mismatch]
}
