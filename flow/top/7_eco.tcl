# ============================================================================
# 7_eco.tcl : sternway_rdu timing ECO on the routed database
# ============================================================================
# The routed top is timed in functional mode at SS and FF on its extracted
# wires. Where slew, capacitance, setup or hold is missed, repair runs, the
# cells it adds or changes are legalized while every other cell stays where
# it is, and detailed routing runs again over the whole design from the
# global routes. Without a miss or a marker the routed database passes on
# unchanged.

source flow/common/openroad.tcl
source flow/top/settings.tcl
source flow/top/closure.tcl

read_top_corners
read_db $build_dir/7_route.odb
set block [ord::get_db_block]

# The routed wires come from the extraction stage, as extraction in this
# session would drop the router's patches from the database.
set_top_parasitics
set_cell_choices
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_route.spef
}
read_propagated_sdc func
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_route.spef
}

proc worst_slacks {} {
  set slacks {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    lappend slacks [expr {$path eq "" ? 0.0 : [sta::time_sta_ui [$path slack]]}]
  }
  return $slacks
}

# The routed database passes on as the stage's result. A copy keeps the
# source's date, which make would take for a stale result.
proc pass_routed_database {} {
  global build_dir
  file copy -force $build_dir/7_route.odb $build_dir/7_eco.odb
  file mtime $build_dir/7_eco.odb [clock seconds]
}

lassign [worst_slacks] setup_before hold_before
utl::info FLW 200 [format "routed top: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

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
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets $name $net
      }
    }
  }
  close $handle
  return $nets
}
set marked [marker_nets $build_dir/7_route.drc.rpt]
utl::info FLW 206 "[dict size $marked] signal nets at routing markers"

set held_inputs [get_ports {scan_en test_mode}]
proc design_violations {} {
  global held_inputs
  unset_case_analysis $held_inputs
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 $held_inputs
  return $count
}
set electrical_before [design_violations]
utl::info FLW 212 "routed top: $electrical_before slew and capacitance misses"

if {$setup_before >= 0.0 && $hold_before >= 0.0 && [dict size $marked] == 0
    && $electrical_before == 0} {
  pass_routed_database
  exit
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Every placed cell is recorded with its master and place, so that the
# nets of new, resized or moved cells can be found afterwards.
proc cell_places {} {
  global block
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

remove_fillers
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set before [cell_places]

# Slew and capacitance on the extracted wires; the test inputs are left
# free so that scan paths are repaired too. Repair without a margin left 33
# pins over the slew limit in sign-off after the second route (run 014,
# worst 0.375 ns against 0.32 ns), so it repairs to a margin below the limit.
unset_case_analysis $held_inputs
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 $held_inputs
# Slack is read again after each repair, since buffers on slow nets change it.
if {[lindex [worst_slacks] 0] < 0.0} {
  unset_dont_use [get_lib_cells $slvt_cells]
  repair_timing -setup -setup_margin 0.0
  set_dont_use [get_lib_cells $slvt_cells]
}
if {[lindex [worst_slacks] 1] < 0.0} {
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use [get_lib_cells $hold_cells]
}

# Cells that repair left as they were are locked, so that legalization
# moves only the new and resized ones, and then get their status back.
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

set after [cell_places]
set touched {}
dict for {name entry} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
# A removed buffer leaves its nets joined under one name, which has to be
# routed again too.
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    utl::info FLW 201 "repair removed $name"
  }
}
set touched [dict merge $touched $marked]
utl::info FLW 202 "[dict size $touched] nets to route again"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# In run 012 the route of the 1,403 touched nets alone stopped at DRT-1231
# on a scan enable pin, and a retry that routed that pin's net again held
# 497 markers (M1 and M2 spacing between the rails and clock nets) for
# eighteen iterations. Here the wires of every net are destroyed, and
# detailed routing runs over the whole design from the global routes, as
# the routing stage does.
global_route -end_incremental
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 213 "wires of $destroyed nets destroyed; routing the whole design again"

set drc_file $build_dir/7_eco.drc.rpt
# The router's output is kept as well; tee takes the command as a list,
# since it substitutes no variables.
tee -file $build_dir/7_eco.route.log [list detailed_route -output_drc $drc_file -verbose 1 \
  -droute_end_iter 30]
if {![design_is_routed]} {
  utl::error FLW 203 "nets are left unrouted after the ECO"
}
set markers 0
if {[file exists $drc_file]} {
  set handle [open $drc_file r]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $handle
}
if {$markers > 0} {
  utl::warn FLW 207 "after the ECO: $markers routing markers"
} else {
  utl::info FLW 207 "after the ECO: no routing markers"
}

source flow/top/fill.tcl
fill_rows
global_connect
require_connected_supplies

# The final stage extracts the result and times it in every mode.
save_stage 7_eco
