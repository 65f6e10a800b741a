# ============================================================================
# closure.tcl : corners, parasitics and figures after placement
# ============================================================================

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# Timing repair after the tree sees setup at SS and hold at FF together.
# The bank view is typical only, so both corners read the same file.
proc read_repair_corners {} {
  global repair_vts macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach vt $repair_vts {
      foreach lib [kit_liberty $kit_corner $vt] {
        read_liberty -corner $corner $lib
      }
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
  }
}

# The platform's clock wire is 51 ohm/um. The tree is routed on M4 to M6,
# so the clock estimate takes M5's resistance, with the capacitance that
# matches the extracted slice (see settings).
proc set_repair_parasitics {} {
  global clock_wire_rc
  set_wire_parasitics
  set_wire_rc -clock {*}$clock_wire_rc
}

# The mode SDC once more, with port budgets against the built tree
proc read_propagated_sdc {mode} {
  set ::clock_tree_built 1
  read_mode_sdc $mode
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Cell mix
# ---------------------------------------------------------------------------
# Logic cells leave out taps, fillers, decaps and the banks, as the cell
# area figure of the layout checks does.
proc is_logic_cell {master} {
  if {[$master isBlock]} {
    return 0
  }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Cell count, cell area, SLVT share and hold buffer share of the area.
# Hold repair names its buffers hold<N>.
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
    if {![is_logic_cell $master]} continue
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
# Clock arrivals
# ---------------------------------------------------------------------------
# Mean of the early and late rising arrival at a clock pin, one corner,
# or "" where no clock edge arrives
proc clock_pin_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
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

# Arrival at every register clock pin that a clock edge reaches, banks
# left out, one corner
proc register_arrivals {corner} {
  global bank_master
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] eq $bank_master} continue
    set arrival [clock_pin_arrival $pin $corner]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ---------------------------------------------------------------------------
# Stage figures
# ---------------------------------------------------------------------------
# Worst setup and hold slack per corner, setup TNS, register skew at each
# corner and the cell mix, as name and value lines.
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
  foreach corner {slow fast} {
    set latencies [dict values [register_arrivals $corner]]
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    puts $handle [format "%-24s %.1f" latency_mean_${corner}_ps [mean $latencies]]
    puts $handle [format "%-24s %.1f" skew_${corner}_ps [expr {$high - $low}]]
  }
  dict for {name value} [cell_mix] {
    puts $handle [format "%-24s %s" $name [expr {[string is integer $value] ? $value : [format %.2f $value]}]]
  }
  close $handle
}
