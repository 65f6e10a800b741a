# ============================================================================
# 7_eco.tcl : sternway_rdu timing ECO on the routed database, one step
# ============================================================================
# The routed top is timed on its extracted wires and repaired in steps, one
# session each, since a session holds one mode's constraints, and a test
# mode's phase clocks are generated clocks whose latency mixes corners when
# both are loaded:
#   func           functional mode at SS and FF: slew and capacitance,
#                  setup and hold
#   capture_slow   capture mode at SS: setup and hold
#   shift_slow     shift mode at SS: hold
#   capture_fast   capture mode at FF: hold
#   shift_fast     shift mode at FF: hold
#   route          a global route of the whole design, then a detailed
#                  route of every net from it
# Each repair step legalizes the cells it added or changed while every
# other cell stays where it is, and saves its database for the next step.
# The route step destroys every wire and routes again from a global route
# of the repaired placement, which differs from the routed database's only
# at the repaired cells, so the new wires follow the ones that the repair
# was timed on.

source flow/common/openroad.tcl
source flow/top/settings.tcl
source flow/top/closure.tcl

# The route step routes every net again from its global route, which can
# move a repaired path's hold by a few picoseconds (up to 7 ps in the
# sign-off tool's closing notes for a whole route from kept global
# routes), so hold is repaired to that much more than the margin that the
# settings give the earlier stages. (The note on eco_hold_margin in
# settings.tcl describes the route step up to run 021, which kept the clock
# wires; it stays as it is, since an edit there reruns every top stage.)
set eco_reroute_hold_allowance 5.0
set eco_hold_margin [expr {$eco_hold_margin + $eco_reroute_hold_allowance}]

set step $::env(ECO_STEP)
set steps {func capture_slow shift_slow capture_fast shift_fast route}
set index [lsearch -exact $steps $step]
if {$index < 0} {
  utl::error FLW 230 "unknown ECO step $step"
}
set source_db [expr {$index == 0 ? "$build_dir/7_route.odb"
  : "$build_dir/7_eco.[lindex $steps [expr {$index - 1}]].odb"}]
set places_file $build_dir/7_eco.places.tsv

# Every placed cell with its master and place, so that the nets of new,
# resized or moved cells can be found after the repair steps
proc cell_places {} {
  global block
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

proc worst_slacks {} {
  set slacks {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    lappend slacks [expr {$path eq "" ? 0.0 : [sta::time_sta_ui [$path slack]]}]
  }
  return $slacks
}

# Cells that repair left as they were are locked, so that legalization
# moves only the new and resized ones; then they get their status back.
proc legalize_changes {before} {
  global block
  set unchanged {}
  dict for {name entry} [cell_places] {
    if {[dict exists $before $name] && [dict get $before $name] eq $entry} {
      set inst [$block findInst $name]
      lappend unchanged $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $unchanged {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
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

# ===========================================================================
# Repair steps
# ===========================================================================
if {$step ne "route"} {
  if {$step eq "func"} {
    read_top_corners
  } else {
    lassign [split $step _] mode corner
    read_top_corner $corner
  }
  read_db $source_db
  set block [ord::get_db_block]
  set_top_parasitics
  set_cell_choices
  if {$step eq "func"} {
    set mode func
  }
  read_propagated_sdc $mode
  # The routed wires come from the extraction stage, as extraction in this
  # session would drop the router's patches from the database. Nets that
  # an earlier step made have no parasitics there and count their pins'
  # load alone; nets that it split keep their routed wire.
  set spef_corners [expr {$step eq "func" ? {slow fast} : [list $corner]}]
  foreach spef_corner $spef_corners {
    read_spef -corner $spef_corner $build_dir/7_route.spef
  }

  lassign [worst_slacks] setup_before hold_before
  set buffers_before [hold_buffer_count]
  utl::info FLW 200 [format "%s before repair: setup %.1f ps, hold %.1f ps" $step $setup_before $hold_before]
  set before [cell_places]

  if {$step eq "func"} {
    # The whole record of the routed placement, which the route step
    # compares the repaired one against
    set handle [open $places_file w]
    dict for {name entry} $before {
      puts $handle "$name\t[join $entry \t]"
    }
    close $handle
    remove_fillers

    # Slew and capacitance on the extracted wires; the test inputs are left
    # free so that scan paths are repaired too. Repair without a margin left
    # 33 pins over the slew limit in sign-off after the second route (run
    # 014, worst 0.375 ns against 0.32 ns), so it repairs to a margin below
    # the limit.
    set held_inputs [get_ports {scan_en test_mode}]
    unset_case_analysis $held_inputs
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    utl::info FLW 212 "routed top: $electrical slew and capacitance misses"
    if {$electrical > 0} {
      repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    }
    set_case_analysis 0 $held_inputs
  }

  # Setup is repaired at SS: in func with both corners loaded, and in
  # capture, whose staggered phases give a path from one column to the next
  # 1.25 ns (run 018: u_slice_2/drn_valid to column 1's drain merge clock
  # gate, -12.5 ps). Shift holds every clock gate open and shares capture's
  # phases and paths, so its setup follows capture's.
  # A step repairs where the worst slack is below its margin. Repairing only
  # a miss left shift at FF with +0.7 ps hold and capture at FF with +4.4 ps
  # (run 022's first repair), and the route step routes every net again,
  # which can take a few picoseconds from either.
  if {$step in {func capture_slow} && [lindex [worst_slacks] 0] < $eco_setup_margin} {
    unset_dont_use [get_lib_cells $slvt_cells]
    repair_timing -setup -setup_margin $eco_setup_margin
    set_dont_use [get_lib_cells $slvt_cells]
  }
  if {[lindex [worst_slacks] 1] < $eco_hold_margin} {
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use [get_lib_cells $hold_cells]
  }
  legalize_changes $before

  lassign [worst_slacks] setup_after hold_after
  utl::info FLW 201 [format "%s after repair: setup %.1f ps, hold %.1f ps, %d hold buffers added" \
    $step $setup_after $hold_after [expr {[hold_buffer_count] - $buffers_before}]]
  set handle [open $build_dir/7_eco.$step.metrics w]
  puts $handle [format "%-24s %.1f" setup_before_ps $setup_before]
  puts $handle [format "%-24s %.1f" hold_before_ps $hold_before]
  puts $handle [format "%-24s %.1f" setup_after_ps $setup_after]
  puts $handle [format "%-24s %.1f" hold_after_ps $hold_after]
  puts $handle [format "%-24s %d" hold_buffers_added [expr {[hold_buffer_count] - $buffers_before}]]
  close $handle

  write_db $build_dir/7_eco.$step.odb
  exit
}

# ===========================================================================
# Route step
# ===========================================================================
# Timing is loaded as in the global route stage, whose routes favour the
# critical nets.
read_top_corners
read_db $source_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_top_parasitics
read_propagated_sdc func

set before {}
set handle [open $places_file r]
foreach line [split [string trimright [read $handle] "\n"] "\n"] {
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    utl::error FLW 231 "unparsed line in $places_file: $line"
  }
  dict set before [lindex $fields 0] [lrange $fields 1 end]
}
close $handle
set after [cell_places]

# Signal nets named by the router's remaining markers. Each marker lists
# its sources on a 'srcs:' line, as net:NAME or as plain names.
proc marker_nets {file_name} {
  global block
  set nets {}
  if {![file exists $file_name]} {
    utl::error FLW 205 "no marker report $file_name from detailed routing"
  }
  set handle [open $file_name r]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {![string match "srcs:*" $line]} continue
    foreach source [lrange $line 1 end] {
      if {[regexp {^(inst|obs|pin|bterm|iterm):} $source]} continue
      regsub {^net:} $source {} name
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets $name $net
      }
    }
  }
  close $handle
  return $nets
}

proc count_markers {file_name} {
  set markers 0
  if {[file exists $file_name]} {
    set handle [open $file_name r]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $handle
  }
  return $markers
}

# Adds the signal and clock nets of an instance's pins
proc add_inst_nets {netsVar inst} {
  upvar $netsVar nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set nets [$net getName] $net
  }
}

# The nets of every new, resized or moved cell
set changed {}
set touched {}
dict for {name entry} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
  set inst [$block findInst $name]
  lappend changed $inst
  add_inst_nets touched $inst
}
set removed 0
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    incr removed
  }
}
# A removed buffer leaves its nets joined under one name, whose remaining
# cells changed nothing: such a net, and any other, is found by a pin that
# lies outside every one of its global routes.
proc uncovered_nets {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $guides]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set nets [$net getName] $net
      }
      continue
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
      set covered 0
      foreach guide $guides {
        lassign $guide gx0 gy0 gx1 gy1
        if {$x1 >= $gx0 && $x0 <= $gx1 && $y1 >= $gy0 && $y0 <= $gy1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        dict set nets [$net getName] $net
        break
      }
    }
  }
  return $nets
}
set uncovered [uncovered_nets]
set repair_nets [dict size $touched]
set touched [dict merge $touched $uncovered]
# The routed database's own markers, if any were left
set route_marked [marker_nets $build_dir/7_route.drc.rpt]
set touched [dict merge $touched $route_marked]

if {![llength $changed] && !$removed && ![dict size $route_marked]} {
  utl::info FLW 214 "no repair and no routing marker: the routed database passes on"
  file copy -force $build_dir/7_route.odb $build_dir/7_eco.odb
  file mtime $build_dir/7_eco.odb [clock seconds]
  exit
}
utl::info FLW 202 [format "%d cells changed, %d removed; %d nets of theirs, %d with a pin outside their old global routes, %d at routing markers" \
  [llength $changed] $removed $repair_nets [dict size $uncovered] [dict size $route_marked]]

# ---------------------------------------------------------------------------
# Wires
# ---------------------------------------------------------------------------
proc destroy_wires {nets} {
  set count 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Every wire is destroyed, clock wires included, and every net is routed
# from its global route. Runs 012, 018 and 021 kept the untouched wires
# and routed the touched nets (run 021: also the small nets of every
# neighbouring cell): each stopped at DRT-1231 on an untouched pin whose
# net kept its wire (run 021: u_crossbar.u_dest_7.u_out_skid.skid_data[44]_reg/SE,
# a register with no changed cell near it, in the third iteration, when
# the router rips up wider). A kept net's pin gets no access point of its
# own, so a later iteration that rips that net up cannot connect to it;
# routing the named net again only moved the stop to the next such pin.
# The router's first iteration reroutes every net in either case (run 021:
# 37 minutes, as long as the whole route's), so keeping wires saved no
# time. The whole route from the global route stage's routes came out of
# run 021's route stage with no marker.
set all_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set all_nets [$net getName] $net
  }
}
utl::info FLW 213 "wires of [destroy_wires $all_nets] nets destroyed; each is routed again from its global route"

# ---------------------------------------------------------------------------
# Global routes
# ---------------------------------------------------------------------------
# The whole design is routed globally again, as the global route stage does;
# with every wire destroyed, the global router routes every net (it passes
# over a net that has a wire). An incremental global route in this session
# (the touched pins joined to their nets again between -start_incremental
# and -end_incremental) left
# 1,052 nets of two or more pins without any global route, the new nets of
# the repair among them (run 022's first route step, which then stopped at
# FLW-0203 after its detailed route), since the repair steps made them in
# sessions of their own. The placement is the routed database's but for
# the repaired cells, so most global routes come out as they were.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/7_eco.congestion.rpt

# Every net of two or more pins needs global routes that reach each of its
# pins before the detailed route, which leaves a net without them unrouted.
set unguided [uncovered_nets]
if {[dict size $unguided]} {
  utl::error FLW 217 "[dict size $unguided] nets have a pin outside their global routes, first [lrange [dict keys $unguided] 0 9]"
}

# ---------------------------------------------------------------------------
# Detailed routing of every net
# ---------------------------------------------------------------------------

# A pin that the router still finds no access point for (DRT-1231) names
# its net, whose wire is destroyed too before the router runs again. The
# error that reaches Tcl carries only the message ID, so the pin is read
# from the router's own log, in the part that this attempt wrote.
set drc_file $build_dir/7_eco.drc.rpt
proc route_touched {attempts} {
  global block drc_file build_dir
  set route_log $build_dir/7_eco.route.log
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set log_start [expr {[file exists $route_log] ? [file size $route_log] : 0}]
    set status [catch {
      tee -append -file $route_log [list detailed_route -output_drc $drc_file \
        -verbose 1 -droute_end_iter 30]
    } message]
    if {!$status} {
      return
    }
    set handle [open $route_log r]
    seek $handle $log_start
    set attempt_text [read $handle]
    close $handle
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $attempt_text]
    if {![llength $pins]} {
      error "detailed route failed, not on DRT-1231: $message"
    }
    # The router writes the name as the database holds it, brackets
    # escaped; the plain form is tried as well.
    set pin_name [lindex $pins end]
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "DRT-1231 on $pin_name, whose instance is not found: $message"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    set net [$iterm getNet]
    utl::warn FLW 215 "route stopped at DRT-1231 on $pin_name; net [$net getName] is routed again"
    destroy_wires [dict create [$net getName] $net]
  }
  utl::error FLW 216 "the ECO route stopped at DRT-1231 $attempts times"
}
file delete -force $build_dir/7_eco.route.log
route_touched 5
# The routed database is kept for reading before the stage stops.
if {![design_is_routed -verbose]} {
  write_db $build_dir/7_eco.unrouted.odb
  utl::error FLW 203 "nets are left unrouted after the ECO (database in 7_eco.unrouted.odb)"
}

# Markers left on wires that were kept are cleared by routing the nets at
# them again, clock nets included.
set markers [count_markers $drc_file]
if {$markers > 0} {
  set marked [marker_nets $drc_file]
  utl::warn FLW 207 "after the ECO route: $markers markers; [dict size $marked] nets at them are routed again"
  destroy_wires $marked
  route_touched 5
  set markers [count_markers $drc_file]
}
if {$markers > 0} {
  utl::warn FLW 208 "after the ECO: $markers routing markers"
} else {
  utl::info FLW 208 "after the ECO: no routing markers"
}

source flow/top/fill.tcl
fill_rows
global_connect
require_connected_supplies

# The final stage extracts the result and times it in every mode.
save_stage 7_eco
