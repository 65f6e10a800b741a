# ============================================================================
# 7_vt.tcl : sternway_rdu threshold-voltage ECO on the routed database
# ============================================================================
# A cell's LVT, RVT and SLVT flavors share one layout but for the implant,
# so a swap between them needs no new wire: this stage mends small setup
# and hold misses that the route of 7_eco.odb leaves, without a route.
# Setup misses get the next faster flavor (RVT to LVT, LVT to SLVT) on the
# failing paths; hold misses get the next slower one (SLVT to LVT, LVT to
# RVT). A swap is kept only where every mode keeps its margin on the other
# side, and the SLVT share stays under its cap.
#
# One step a session, as sign-off reads the modes, one corner a session:
#   extract                parasitics of the source database
#   slack_<mode>_<corner>  setup and hold slack of every cell output pin,
#                          for func, capture and shift at SS and FF
#   slew                   at SS in func: each driver of a pin over its
#                          slew limit gets faster flavors until the pin is
#                          under the limit less the margin, where every
#                          mode's FF hold slack at it keeps the hold margin
#   setup_<mode>           at SS: faster flavors on paths under the setup
#                          margin, guarded by the FF hold slack files
#   hold_<mode>            at FF: slower flavors on paths under the hold
#                          margin, guarded by the SS setup slack files
#   finish                 the last database with a swap is written as
#                          7_vt.odb, with the list of swaps
# A step with nothing to mend loads no database. Swaps change no wire, so
# the parasitics of the source database stay valid throughout.
#
# The guard's estimate of a swap's effect on the other side of the same
# path: a faster flavor's early delay at FF falls by no more than its late
# delay at SS, and a slower flavor's late delay at SS grows by no more than
# twice its early delay at FF (the kit's SS delays are 1.5 to 1.9 times
# its FF ones). Swaps on one path add up. The final report and sign-off
# judge the result in every mode and corner.

source flow/common/openroad.tcl
source flow/top/settings.tcl
source flow/top/closure.tcl
source flow/top/eco.tcl

set step $::env(ECO_STEP)
set source_db [expr {[info exists ::env(VT_SOURCE)] ? $::env(VT_SOURCE) : "$build_dir/7_eco.odb"}]
set spef_file $build_dir/7_vt.in.spef
set current_file $build_dir/7_vt.current
set swaps_file $build_dir/7_vt.swaps.tsv
set modes {func capture shift}
set slvt_cap_pct 27.5
set late_per_early 2.0
set sequential_cells {^(SDF|DFF|DHL|DLL)}
# Clock gates are left as they are: their flavor moves the clock.
set clock_cells {^ICG}

proc read_timing {mode corner} {
  global spef_file
  read_spef -corner $corner $spef_file
  read_propagated_sdc $mode
  read_spef -corner $corner $spef_file
}

proc slack_file {mode corner} {
  global build_dir
  return $build_dir/7_vt.slack_${mode}_$corner.tsv
}

# Setup or hold slack of every standard cell output pin, and the worst of
# each, from one slack file: {worst_setup worst_hold pins}, pins a dict of
# pin name to {setup hold}
proc read_slack_file {mode corner} {
  set name [slack_file $mode $corner]
  if {![file isfile $name]} {
    utl::error FLW 270 "missing slack file $name"
  }
  set handle [open $name r]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  if {![regexp {^# worst (\S+) (\S+)$} [lindex $lines 0] -> worst_setup worst_hold]} {
    utl::error FLW 271 "unparsed head of $name: [lindex $lines 0]"
  }
  set pins {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != 3} {
      utl::error FLW 272 "unparsed line in $name: $line"
    }
    dict set pins [lindex $fields 0] [lrange $fields 1 2]
  }
  return [list $worst_setup $worst_hold $pins]
}

proc slack_value {value} {
  # An unconstrained pin has infinite slack.
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return 1e9
  }
  return $value
}

proc current_db {} {
  global current_file source_db
  if {[file isfile $current_file]} {
    set handle [open $current_file r]
    set name [string trim [read $handle]]
    close $handle
    return $name
  }
  return $source_db
}

proc set_current_db {name} {
  global current_file
  set handle [open $current_file w]
  puts $handle $name
  close $handle
}

proc twin {master_name direction} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> stem flavor]} {
    return ""
  }
  set next [dict get [expr {$direction eq "faster" ? {R L L SL SL {}} : {SL L L R R {}}}] $flavor]
  if {$next eq ""} {
    return ""
  }
  return ${stem}_ASAP7_75t_$next
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / max($cells, 1)}]
}

# Paths under a margin, from the timer's report (the path objects of this
# OpenROAD crash when their pins are listed): each {endpoint_pin slack
# {pin cell ...}} with the data path's output pins, start first.
proc failing_paths {side margin} {
  set report [list report_checks -path_delay $side -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1 -format full -digits 2]
  with_output_to_variable text $report
  set paths {}
  set starts [regexp -all -inline -indices {Startpoint:} $text]
  lappend starts [list [string length $text] [string length $text]]
  for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    set path_text [string range $text [lindex $starts $i 0] \
      [expr {[lindex $starts [expr {$i + 1}] 0] - 1}]]
    if {![regexp {\n\s*(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)} $path_text -> slack]} {
      utl::error FLW 273 "unparsed path in the $side report: [string range $path_text 0 200]"
    }
    set data 0
    set pins {}
    set endpoint ""
    foreach line [split $path_text "\n"] {
      if {[regexp {clock network delay|input external delay} $line]} {
        set data 1
        set pins {}
        continue
      }
      if {[regexp {data arrival time} $line]} break
      if {!$data} continue
      if {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} $line -> pin cell]} {
        lappend pins $pin $cell
        set endpoint $pin
      }
    }
    if {$endpoint eq ""} {
      utl::error FLW 274 "no data path in the $side report: [string range $path_text 0 200]"
    }
    lappend paths [list $endpoint $slack [lrange $pins 0 end-2]]
  }
  if {![llength $paths] && [lindex [worst_slacks] [expr {$side eq "max" ? 0 : 1}]] < $margin} {
    utl::error FLW 275 "the $side side misses the margin, but its report lists no path"
  }
  return $paths
}

proc endpoint_slack {pin side} {
  return [slack_value [get_property [get_pins $pin] slack_$side]]
}

proc read_swaps {} {
  global swaps_file
  set swaps {}
  if {[file isfile $swaps_file]} {
    set handle [open $swaps_file r]
    foreach line [lrange [split [string trimright [read $handle] "\n"] "\n"] 1 end] {
      lappend swaps $line
    }
    close $handle
  }
  return $swaps
}

proc write_swaps {swaps} {
  global swaps_file
  set handle [open $swaps_file w]
  puts $handle "step\tinstance\tfrom\tto\tendpoint\tgain_ps\tguard_ps"
  foreach line $swaps {
    puts $handle $line
  }
  close $handle
}

# ===========================================================================
# Steps
# ===========================================================================
if {$step eq "extract"} {
  read_db $source_db
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  file delete -force $current_file $swaps_file
  write_swaps {}
  exit
}

if {[regexp {^slack_([a-z]+)_(slow|fast)$} $step -> mode corner]} {
  read_top_corner $corner
  read_db $source_db
  set_top_parasitics
  read_timing $mode $corner
  lassign [worst_slacks] worst_setup worst_hold
  set handle [open [slack_file $mode $corner] w]
  puts $handle "# worst $worst_setup $worst_hold"
  set count 0
  foreach inst [get_cells *] {
    set ref [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $ref] || [regexp $clock_cells $ref]} continue
    # A register's data inputs too: its flavor sets their
    # setup and hold times.
    set filter [expr {[regexp $sequential_cells $ref] ? "direction != internal" : "direction == output"}]
    foreach pin [get_pins -of_objects $inst -filter $filter] {
      if {[get_name $pin] eq "CLK"} continue
      puts $handle "[get_full_name $pin]\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
      incr count
    }
  }
  close $handle
  utl::info FLW 276 "$step: setup [format %.1f $worst_setup] ps, hold [format %.1f $worst_hold] ps; $count pins written"
  exit
}

if {[regexp {^(setup|hold)_([a-z]+)$} $step -> kind mode]} {
  set corner [expr {$kind eq "setup" ? "slow" : "fast"}]
  lassign [read_slack_file $mode $corner] worst_setup worst_hold
  set worst [expr {$kind eq "setup" ? $worst_setup : $worst_hold}]
  set margin [expr {$kind eq "setup" ? $eco_setup_margin : $eco_hold_margin}]
  set swaps [read_swaps]
  # The slack files are of the source database; a step after a swap looks
  # at its own mode again.
  if {$worst >= $margin && [current_db] eq $source_db} {
    utl::info FLW 277 "$step: [format %.1f $worst] ps from the slack file, nothing to mend"
    exit
  }
  # The other side's slack files of every mode
  set guard_corner [expr {$kind eq "setup" ? "fast" : "slow"}]
  set guard_index [expr {$kind eq "setup" ? 1 : 0}]
  set guard_margin [expr {$kind eq "setup" ? $eco_hold_margin : $eco_setup_margin}]
  set guards {}
  foreach guard_mode $modes {
    dict set guards $guard_mode [lindex [read_slack_file $guard_mode $guard_corner] 2]
  }
  # What earlier steps' swaps took from the guard side, by pin
  set taken {}
  foreach line $swaps {
    lassign [split $line "\t"] swap_step name from to endpoint gain guard_cost
    if {[string match "${kind}_*" $swap_step]} {
      set before [expr {[dict exists $taken $name] ? [dict get $taken $name] : 0.0}]
      dict set taken $name [expr {$before + $guard_cost}]
    }
  }

  read_top_corner $corner
  read_db [current_db]
  set_top_parasitics
  read_timing $mode $corner
  set side [expr {$kind eq "setup" ? "max" : "min"}]
  set other [expr {$kind eq "setup" ? "min" : "max"}]
  set direction [expr {$kind eq "setup" ? "faster" : "slower"}]
  set paths [failing_paths $side $margin]
  utl::info FLW 278 "$step: [llength $paths] endpoints under the $kind margin of $margin ps"
  set changed 0
  foreach entry $paths {
    lassign $entry endpoint slack pins
    set slack [endpoint_slack $endpoint $side]
    set lost 0.0
    foreach {pin path_cell} $pins {
      if {$slack >= $margin} break
      # Ports and the slices have no flavor.
      if {![regexp {_ASAP7_75t_(L|R|SL)$} $path_cell]} continue
      set pin_object [get_pins -quiet $pin]
      if {[llength $pin_object] != 1} {
        utl::error FLW 283 "$step: path pin $pin is not found in the netlist"
      }
      set inst [get_cells -of_objects $pin_object]
      set inst_name [get_full_name $inst]
      # The cell as it is now: the report gives it as it was before this
      # step, and an earlier path's swap may have changed it since. Run
      # 027's hold_func step swapped main_data[74]_reg to RVT for one path,
      # then on a later path through it took the report's LVT name as the
      # cell to go back to, and so undid the swap.
      set cell [get_property $inst ref_name]
      if {[regexp $clock_cells $cell]} continue
      set to [twin $cell $direction]
      if {$to eq ""} continue
      if {[get_lib_cells -quiet */$to] eq ""} continue
      if {$direction eq "faster" && [slvt_share] >= $slvt_cap_pct && [string match *_SL $to]} continue
      replace_cell $inst [get_lib_cells */$to]
      set new_slack [endpoint_slack $endpoint $side]
      set gain [expr {$new_slack - $slack}]
      # The same mode's other side, at this corner, read directly
      set same [slack_value [get_property $pin_object slack_$other]]
      set cost [expr {$kind eq "setup" ? $gain : $late_per_early * $gain}]
      set guard_ok [expr {$gain > 0.05 && $same >= $guard_margin}]
      # The output pin, and a register's data inputs,
      # whose setup and hold times change with the flavor
      set guard_pins [list $pin]
      if {[regexp $sequential_cells $cell]} {
        foreach input [get_pins -of_objects $inst -filter "direction == input"] {
          if {[get_name $input] eq "CLK"} continue
          lappend guard_pins [get_full_name $input]
        }
      }
      set already [expr {[dict exists $taken $inst_name] ? [dict get $taken $inst_name] : 0.0}]
      foreach guard_mode $modes {
        if {!$guard_ok} break
        set pin_guards [dict get $guards $guard_mode]
        foreach guard_pin $guard_pins {
          set base [expr {[dict exists $pin_guards $guard_pin]
            ? [slack_value [lindex [dict get $pin_guards $guard_pin] $guard_index]] : 1e9}]
          if {$base - $already - $lost - $cost < $guard_margin} {
            set guard_ok 0
          }
        }
      }
      if {$guard_ok} {
        set lost [expr {$lost + $cost}]
        set slack $new_slack
        lappend swaps [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f" $step $inst_name $cell $to \
          $endpoint $gain $cost]
        dict set taken $inst_name [expr {$already + $cost}]
        incr changed
      } else {
        replace_cell $inst [get_lib_cells */$cell]
      }
    }
    utl::info FLW 279 [format "%s: %s from %.1f to %.1f ps" $step $endpoint \
      [lindex $entry 1] $slack]
  }
  lassign [worst_slacks] setup_after hold_after
  utl::info FLW 280 [format "%s: %d swaps; %s mode at %s: setup %.1f ps, hold %.1f ps, SLVT %.2f%%" \
    $step $changed $mode $corner $setup_after $hold_after [slvt_share]]
  if {$changed} {
    write_db $build_dir/7_vt.$step.odb
    set_current_db $build_dir/7_vt.$step.odb
    write_swaps $swaps
  }
  exit
}

# ===========================================================================
# Slew
# ===========================================================================
# Run 025's route left one pin over the 0.32 ns limit at SS (_28799_/Y, an
# INVx2 that drives receive_flit[371] 156 um to u_slice_4): a faster flavor
# of the driver drives the same wire harder.
# The pins over their slew limit with their limits, read from the violator
# report; a line that is not understood, or a count that differs from the
# timer's, stops the step.
proc slew_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)\s*$} $line -> name limit]} {
      utl::error FLW 284 "unparsed slew report line: $line"
    }
    lappend pins $name $limit
  }
  if {[llength $pins] / 2 != [sta::max_slew_violation_count]} {
    utl::error FLW 290 "the slew report lists [expr {[llength $pins] / 2}] pins, the timer counts [sta::max_slew_violation_count]"
  }
  return $pins
}

if {$step eq "slew"} {
  set slew_margin 0.05
  set swaps [read_swaps]
  set guards {}
  foreach guard_mode $modes {
    dict set guards $guard_mode [lindex [read_slack_file $guard_mode fast] 2]
  }
  read_top_corner slow
  read_db [current_db]
  set_top_parasitics
  read_timing func slow
  set count [sta::max_slew_violation_count]
  if {$count == 0} {
    utl::info FLW 285 "slew: no pin over its slew limit"
    exit
  }
  set violators [slew_violators]
  utl::info FLW 286 "slew: $count pins over their slew limit"
  set changed 0
  foreach {pin_name limit} $violators {
    set pin [get_pins $pin_name]
    set inst [get_cells -of_objects $pin]
    set inst_name [get_full_name $inst]
    set before [get_property $pin slew_max]
    set start_cell [get_property $inst ref_name]
    set cell $start_cell
    while {[get_property $pin slew_max] > (1.0 - $slew_margin) * $limit} {
      if {[regexp $clock_cells $cell]} break
      set to [twin $cell faster]
      if {$to eq "" || [get_lib_cells -quiet */$to] eq ""} break
      set slack_before [slack_value [get_property $pin slack_max]]
      replace_cell $inst [get_lib_cells */$to]
      set gain [expr {[slack_value [get_property $pin slack_max]] - $slack_before}]
      set cost [expr {max($gain, 0.0)}]
      set guard_ok 1
      foreach guard_mode $modes {
        set pin_guards [dict get $guards $guard_mode]
        set base [expr {[dict exists $pin_guards $pin_name]
          ? [slack_value [lindex [dict get $pin_guards $pin_name] 1]] : 1e9}]
        if {$base - $cost < $eco_hold_margin} {
          set guard_ok 0
        }
      }
      if {!$guard_ok} {
        replace_cell $inst [get_lib_cells */$cell]
        break
      }
      set cell $to
    }
    if {$cell ne $start_cell} {
      lappend swaps [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f" $step $inst_name $start_cell $cell \
        $pin_name [expr {$before - [get_property $pin slew_max]}] 0.0]
      incr changed
    }
    utl::info FLW 287 [format "slew: %s %s to %s, %.1f to %.1f ps (limit %.1f ps)" $pin_name \
      $start_cell $cell $before [get_property $pin slew_max] $limit]
  }
  set count [sta::max_slew_violation_count]
  utl::info FLW 288 "slew: $changed drivers swapped; $count pins over their slew limit"
  if {$changed} {
    write_db $build_dir/7_vt.$step.odb
    set_current_db $build_dir/7_vt.$step.odb
    write_swaps $swaps
  }
  if {$count} {
    utl::error FLW 289 "slew: $count pins stay over their slew limit"
  }
  exit
}

if {$step eq "finish"} {
  set name [current_db]
  file copy -force $name $build_dir/7_vt.odb
  utl::info FLW 281 "7_vt.odb from [file tail $name], [llength [read_swaps]] swaps"
  exit
}

utl::error FLW 282 "unknown ECO step $step"
