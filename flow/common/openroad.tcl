# ============================================================================
# openroad.tcl : shared OpenROAD session setup and stage checks
# ============================================================================

source flow/common/platform.tcl

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Session setup
# ---------------------------------------------------------------------------
proc read_kit_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# One corner per session, as the slow corner with maximum RC is the one
# that placement and repair are judged at.
proc read_kit_liberty {corner} {
  global repair_vts macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach vt $repair_vts {
    foreach lib [kit_liberty $corner $vt] {
      read_liberty $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

proc load_stage {odb corner} {
  read_kit_liberty $corner
  read_db $odb
}

proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

proc set_cell_choices {} {
  global dont_use_cells slvt_cells
  set_dont_use [get_lib_cells $dont_use_cells]
  # SLVT is left to timing repair on failing paths in later stages.
  set_dont_use [get_lib_cells $slvt_cells]
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# An object query that matches nothing is only a warning in OpenSTA. Raise
# it to an error while the SDC is read, so a stale name stops the flow.
proc read_mode_sdc {mode} {
  global design
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id msg} {
    if {[string match "*not found*" $msg]} {
      utl::error FLW 1 "SDC object query matches nothing: $msg"
    }
    ::sta::sta_warn_plain $id $msg
  }
  set status [catch {read_sdc constraints/$design/$mode.sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$status} {
    error $message
  }
}

# check_setup only prints what it finds, so its report must stay empty.
proc require_constrained {stage} {
  global build_dir
  set report_file $build_dir/$stage.check_setup.rpt
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks -verbose > $report_file
  set handle [open $report_file r]
  set findings [string trim [read $handle]]
  close $handle
  if {$findings ne ""} {
    utl::error FLW 2 "check_setup findings in $report_file:\n$findings"
  }
}

# Worst endpoints with start point, slack and logic depth in cells.
proc report_worst_paths {report_file count} {
  set handle [open $report_file w]
  puts $handle [format "%-9s %-6s %-48s %s" slack_ps depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set pins [lreverse [[$path_end path] pins]]
    set data_from 0
    for {set index 0} {$index < [llength $pins]} {incr index} {
      if {[get_property [lindex $pins $index] is_register_clock]} {
        set data_from $index
      }
    }
    set start [lindex $pins $data_from]
    set depth 0
    foreach pin [lrange $pins [expr {$data_from + 1}] end] {
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        incr depth
      }
    }
    if {[get_property $start is_register_clock]} {
      set start [get_full_name [$start instance]]
      incr depth -1
    } else {
      set start [get_full_name $start]
    }
    puts $handle [format "%-9.1f %-6d %-48s %s" [sta::time_sta_ui [$path_end slack]] \
      $depth $start [get_full_name [$path_end pin]]]
  }
  close $handle
}

# ---------------------------------------------------------------------------
# Physical checks
# ---------------------------------------------------------------------------
proc bank_instances {} {
  global bank_master
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      lappend banks $inst
    }
  }
  return [lsort -command compare_inst_names $banks]
}

proc compare_inst_names {first second} {
  return [string compare [$first getName] [$second getName]]
}

# Every bank lies in the core, on the row grid, clear of the notch and of
# every other bank.
proc require_legal_banks {notch} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_origin [$core yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set banks [bank_instances]
  if {[llength $banks] != 4} {
    utl::error FLW 3 "expected 4 bank macros, found [llength $banks]"
  }
  set boxes {}
  foreach bank $banks {
    set box [$bank getBBox]
    set name [$bank getName]
    if {![$bank isPlaced]} {
      utl::error FLW 4 "bank $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 5 "bank $name lies outside the core"
    }
    if {([$box yMin] - $row_origin) % $row_height != 0} {
      utl::error FLW 6 "bank $name is off the row grid"
    }
    lassign $notch notch_x notch_y
    if {[$box xMax] > $notch_x && [$box yMin] < $notch_y} {
      utl::error FLW 7 "bank $name overlaps the notch"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 8 "bank $name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
}

# Every supply pin of every instance is on VDD or VSS.
proc require_connected_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        incr open
        if {$open <= 10} {
          utl::warn FLW 9 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
      }
    }
  }
  if {$open} {
    utl::error FLW 10 "$open supply pins are not connected"
  }
}

# The notch blockage is the one in the south-east corner of the die.
proc notch_box {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
      return [list [$box xMin] [$box yMax]]
    }
  }
  utl::error FLW 11 "no notch blockage in the floorplan"
}
