# ============================================================================
# closure.tcl : sternway_rdu corners, clock arrivals and stage figures
# ============================================================================

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# Setup is repaired at SS and hold at FF in one session. The slice has a
# timing view for each corner.
proc read_top_corners {} {
  global repair_vts macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner kit_corner slice_lib} [list slow SS $::env(SLICE_LIB) fast FF $::env(SLICE_LIB_FAST)] {
    foreach vt $repair_vts {
      foreach lib [kit_liberty $kit_corner $vt] {
        read_liberty -corner $corner $lib
      }
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $slice_lib
  }
}

# One corner alone, for a session that judges hold in a test mode. With
# both corners loaded, a generated clock's latency at FF takes the slow
# corner's delay up to its source pin, and the phase clocks are generated.
proc read_top_corner {corner} {
  global repair_vts macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  set kit_corner [dict get {slow SS fast FF} $corner]
  set slice_lib $::env([dict get {slow SLICE_LIB fast SLICE_LIB_FAST} $corner])
  define_corners $corner
  foreach vt $repair_vts {
    foreach lib [kit_liberty $kit_corner $vt] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $slice_lib
}

# The platform's clock wire is 51 ohm/um. The tree is routed on M4 to M7,
# so the clock estimate takes the M5 values.
proc set_top_parasitics {} {
  set_wire_parasitics
  set_wire_rc -clock -layer M5
}

proc read_propagated_sdc {mode} {
  set ::clock_tree_built 1
  read_mode_sdc $mode
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Slice insertion delay
# ---------------------------------------------------------------------------
# The slice view carries its tree as min and max clock tree path arcs on
# clk. The min arc is a bank, clocked early on purpose, so the register
# mean is taken as the max arc less half the slice's register skew.
proc slice_insertion {lib_file} {
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 160 "no $kind arc in $lib_file"
    }
    dict set values $kind $value
  }
  return $values
}

proc slice_register_latency {lib_file} {
  global slice_register_skew
  set arcs [slice_insertion $lib_file]
  return [expr {[dict get $arcs max_clock_tree_path] - $slice_register_skew / 2}]
}

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------
# Mean of the early and late arrival of the active edge at a clock pin
proc clock_pin_arrival {pin corner {edge rise}} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [sta::time_sta_ui [expr {($low + $high) / 2}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the top registers and of the slices, by name
proc top_register_pins {} {
  global slice_master
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] eq $slice_master} continue
    lappend pins $pin
  }
  return $pins
}

proc slice_clock_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name == rdu_slice" *] -filter "name == clk"]
}

# The column of a clock pin: the clock mux found above it through buffers,
# inverters and clock gates; the AXI mux counts as column 3.
proc pin_column {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [$driver getName]
    if {[regexp {u_column_mux_([0-3])\.u_mux$} $name -> column]} {
      return $column
    }
    if {[string match *u_axi_mux.u_mux $name]} {
      return axi
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return ""
}

# Arrivals by group at one corner: top registers per column, and slice
# registers as the pin arrival plus the view's mean insertion delay
proc group_arrivals {corner insertion} {
  sta::worst_slack_cmd max
  set groups {}
  foreach pin [top_register_pins] {
    set arrival [clock_pin_arrival $pin $corner]
    if {$arrival eq ""} continue
    dict lappend groups "top [pin_column $pin]" $arrival
  }
  foreach pin [slice_clock_pins] {
    set arrival [clock_pin_arrival $pin $corner]
    if {$arrival eq ""} continue
    dict lappend groups "slice pins [pin_column $pin]" $arrival
    dict lappend groups "slice registers [pin_column $pin]" [expr {$arrival + $insertion}]
  }
  return $groups
}

# One line per group and corner, and the core clock's spread over the top
# registers of every column and the slice registers
proc write_clock_report {file_name} {
  set handle [open $file_name w]
  puts $handle [format "%-22s %-6s %6s %9s %9s %9s" group corner pins mean_ps min_ps max_ps]
  foreach {corner lib_env} {slow SLICE_LIB fast SLICE_LIB_FAST} {
    set insertion [slice_register_latency $::env($lib_env)]
    set groups [group_arrivals $corner $insertion]
    set core {}
    foreach group [lsort [dict keys $groups]] {
      set values [dict get $groups $group]
      puts $handle [format "%-22s %-6s %6d %9.1f %9.1f %9.1f" $group $corner [llength $values] \
        [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      if {[regexp {^(top [0-3]|slice registers)} $group]} {
        lappend core {*}$values
      }
    }
    puts $handle [format "core clock spread, %s: %.1f ps (slice insertion %.1f ps)" $corner \
      [expr {[tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core]}] $insertion]
  }
  close $handle
}

# ---------------------------------------------------------------------------
# Cell mix
# ---------------------------------------------------------------------------
# Logic cells leave out taps, fillers, decaps and the slices. Hold repair
# names its buffers hold<N>.
proc cell_mix {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set slvt  0
  set area  0.0
  set hold_area 0.0
  set hold_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  return [dict create cells $cells cell_area_um2 $area \
    slvt_cells $slvt slvt_pct [expr {100.0 * $slvt / $cells}] \
    hold_cells $hold_cells hold_area_um2 $hold_area \
    hold_area_pct [expr {100.0 * $hold_area / $area}]]
}

# ---------------------------------------------------------------------------
# Stage figures
# ---------------------------------------------------------------------------
proc write_stage_metrics {stage} {
  global build_dir
  set handle [open $build_dir/$stage.metrics w]
  foreach corner {slow fast} {
    foreach {kind side} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $side -corner $corner \
                          -group_path_count 1 -sort_by_slack] 0]
      set slack [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
      puts $handle [format "%-24s %s" ${kind}_wns_${corner}_ps $slack]
    }
  }
  puts $handle [format "%-24s %.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $handle [format "%-24s %.1f" hold_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  dict for {name value} [cell_mix] {
    puts $handle [format "%-24s %s" $name [expr {[string is integer $value] ? $value : [format %.2f $value]}]]
  }
  close $handle
}

proc write_stage_reports {stage} {
  global build_dir
  set report_file $build_dir/$stage.timing.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $report_file
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $report_file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
  report_worst_paths $build_dir/$stage.paths.rpt 30
  write_clock_report $build_dir/$stage.clock.rpt
  write_stage_metrics $stage
}
