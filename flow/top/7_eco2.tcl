# ============================================================================
# 7_eco2.tcl : sternway_rdu second timing ECO, on the first ECO's wires
# ============================================================================
# The first ECO (7_eco.tcl) repairs on the routing stage's wires and then
# routes the whole design from a new global route, which moves the
# repaired slack (run 022: hold from +10.0 ps to -6.3 ps at FF, setup from
# +11.2 ps to -24.6 ps at SS). This round repairs on the wires that the
# first one left, and routes from the global routes that made those wires,
# so that the new wires follow them. One step a session:
#   extract        parasitics of 7_eco.odb
#   clock          delay buffers at the root of column 3's register tree
#   recover_func, recover_capture_fast, recover_shift_fast
#                  the hold slack through every hold buffer, one mode a
#                  session
#   recover        hold buffers with far more hold slack than they give in
#                  every mode are taken out again
#   func           functional mode at SS and FF: slew and capacitance,
#                  setup and hold
#   capture_slow   capture mode at SS: setup and hold
#   shift_slow     shift mode at SS: hold
#   capture_fast   capture mode at FF: hold
#   shift_fast     shift mode at FF: hold
#   route          every wire is destroyed; every net keeps its global
#                  routes but those whose cells the repair changed, which
#                  get new ones; then a detailed route of every net

source flow/common/openroad.tcl
source flow/top/settings.tcl
source flow/top/closure.tcl
source flow/top/eco.tcl

# Hold is repaired to the settings' margin alone. The route step keeps the
# global routes of every untouched net, so the new wires differ from the
# ones that repair timed only near the repaired cells. With the first
# round's 5 ps more (10 ps), the steps added 635 hold buffers (func 271,
# capture at FF 200, shift at FF 164, the last with its worst hold at
# +7.0 ps before repair), which would take the top's hold buffers from
# 7.81% to about 8.7% of its cell area against the 8% cap; at 5 ps about
# 30 func endpoints need repair (run 023's first attempt).

set step $::env(ECO_STEP)
set steps {clock recover_func recover_capture_fast recover_shift_fast recover
  func capture_slow shift_slow capture_fast shift_fast route}
set spef_file $build_dir/7_eco.spef
set places_file $build_dir/7_eco2.places.tsv

if {$step eq "extract"} {
  # Extraction drops the router's patches from the database in memory,
  # so it saves nothing but the SPEF.
  read_db $build_dir/7_eco.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  exit
}

set index [lsearch -exact $steps $step]
if {$index < 0} {
  utl::error FLW 230 "unknown ECO step $step"
}
set source_db [expr {$index == 0 ? "$build_dir/7_eco.odb"
  : "$build_dir/7_eco2.[lindex $steps [expr {$index - 1}]].odb"}]

# ===========================================================================
# Clock step
# ===========================================================================
# The core clock's spread through the hierarchy was 111.1 ps at SS on run
# 022's final database, against the specification's 100 ps. Its earliest
# registers all hang on column 3's register tree (the net
# clk_column[3]_regs and the 100 registers below it, u_job_ctrl among
# them), which the tree builder balanced short: they arrive at 675.9 to
# 741.8 ps at SS, and every other core register, slice registers included,
# at 712.5 to 787.0 ps. Two more buffers of the tree's own delay cell
# (about 17 ps each at SS, as in its delay chain) at the root of that tree
# bring the spread to about 77 ps on the same wires. The repair steps then
# time the new clock.
set clock_delay_net {clk_column[3]_regs}
set clock_delay_cell BUFx12f_ASAP7_75t_L
set clock_delay_count 2

if {$step eq "clock"} {
  read_top_corner slow
  read_db $source_db
  set block [ord::get_db_block]
  set_top_parasitics
  read_propagated_sdc func
  set before [cell_places]
  write_places $places_file $before
  remove_fillers

  # The database escapes a name's brackets.
  set net [$block findNet [string map {[ \\[ ] \\]} $clock_delay_net]]
  if {$net eq "NULL"} {
    utl::error FLW 232 "no net $clock_delay_net for the clock step"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set location [lmap value [[[net_driver $net] getInst] getLocation] \
    {expr {double($value) / [$block getDbUnitsPerMicron]}}]
  for {set count 1} {$count <= $clock_delay_count} {incr count} {
    set sta_net [get_nets [[[lindex $loads 0] getNet] getName]]
    insert_buffer -buffer_cell $clock_delay_cell -net $sta_net -location $location \
      -buffer_name clock_delay_column_3_regs_$count -net_name clock_delay_column_3_regs_net
    # The buffer drives the tree's loads under the net's old name, and the
    # new net lies between the buffer and the root.
    set buffer [[net_driver [[lindex $loads 0] getNet]] getInst]
    set new_net [[$buffer findITerm A] getNet]
    $new_net setSigType CLOCK
    utl::info FLW 233 "clock step: [$buffer getName] driven by [$new_net getName]"
  }
  legalize_changes $before
  write_db $build_dir/7_eco2.clock.odb
  exit
}

# ===========================================================================
# Hold buffer recovery
# ===========================================================================
# The top's hold buffers stand at 7.81% of its cell area against the 8%
# cap, and the repair steps on these wires add about 140 more at a 5 ps
# margin (8.01%, run 023's second attempt). Each earlier round placed its
# buffers on the wires it had, and many of them now sit on paths with
# tens of picoseconds of hold slack in func at both corners (of 5,034,
# 2,530 at 30 ps or more). A hold buffer gives 20 to 33 ps at FF (a sample
# of 11 on these wires), so one whose path keeps at least
# recover_hold_slack of hold slack in func, capture and shift is taken
# out, at most one of any chain of hold buffers that drive each other.
# The repair steps that follow time every mode again and repair any path
# that the removal took below the margin.
set recover_hold_slack [expr {$eco_hold_margin + 35.0}]

proc hold_buffer_pins {} {
  set pins {}
  foreach inst [get_cells -quiet hold*] {
    if {![regexp {^hold[0-9]+$} [get_full_name $inst]]} continue
    lappend pins [get_full_name $inst] [get_pins -of_objects $inst -filter "direction == output"]
  }
  return $pins
}

if {[string match recover_* $step]} {
  set mode_step [string range $step 8 end]
  if {$mode_step eq "func"} {
    read_top_corners
    set mode func
  } else {
    lassign [split $mode_step _] mode corner
    read_top_corner $corner
  }
  read_db $build_dir/7_eco2.clock.odb
  set block [ord::get_db_block]
  set_top_parasitics
  read_propagated_sdc $mode
  foreach spef_corner [expr {$mode eq "func" ? {slow fast} : [list $corner]}] {
    read_spef -corner $spef_corner $spef_file
  }
  sta::worst_slack_cmd min
  set handle [open $build_dir/7_eco2.$step.tsv w]
  foreach {name pin} [hold_buffer_pins] {
    puts $handle "$name\t[get_property $pin slack_min]"
  }
  close $handle
  exit
}

if {$step eq "recover"} {
  read_top_corners
  read_db $build_dir/7_eco2.clock.odb
  set block [ord::get_db_block]
  set_top_parasitics
  read_propagated_sdc func
  foreach spef_corner {slow fast} {
    read_spef -corner $spef_corner $spef_file
  }
  # The worst hold slack of each buffer over the modes; a buffer that a
  # mode does not time counts as having none to spare.
  set slack {}
  set sessions {recover_func recover_capture_fast recover_shift_fast}
  foreach session $sessions {
    set handle [open $build_dir/7_eco2.$session.tsv r]
    foreach line [split [string trimright [read $handle] "\n"] "\n"] {
      lassign [split $line "\t"] name value
      if {![string is double -strict $value]} {
        set value -1e9
      }
      if {![dict exists $slack $name] || $value < [dict get $slack $name]} {
        dict set slack $name $value
      }
      dict incr seen $name
    }
    close $handle
  }
  set candidates {}
  dict for {name value} $slack {
    if {[dict get $seen $name] == [llength $sessions] && $value >= $recover_hold_slack} {
      dict set candidates $name 1
    }
  }
  # At most one buffer of a chain: a buffer whose input comes from, or
  # whose output feeds, a buffer already chosen stays.
  set chosen {}
  dict for {name value} $candidates {
    set inst [$block findInst $name]
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        lappend neighbours [[$other getInst] getName]
      }
    }
    set free 1
    foreach neighbour $neighbours {
      if {$neighbour ne $name && [dict exists $chosen $neighbour]} {
        set free 0
        break
      }
    }
    if {$free} {
      dict set chosen $name 1
    }
  }
  set before_count [hold_buffer_count]
  set names [dict keys $chosen]
  utl::info FLW 235 [format "recover: %d of %d hold buffers keep %.0f ps of hold slack or more in every mode; %d are taken out" \
    [dict size $candidates] [dict size $slack] $recover_hold_slack [llength $names]]
  if {[llength $names]} {
    # remove_buffers takes instance names as separate arguments; given no
    # instance, or a list it cannot match, it takes out every buffer (with
    # [get_cells $names] it took out 13,648, the clock tree's too), which
    # the count below stops.
    remove_buffers {*}$names
  }
  set removed [expr {$before_count - [hold_buffer_count]}]
  if {$removed != [llength $names]} {
    utl::error FLW 236 "recover: $removed hold buffers were taken out, not [llength $names]"
  }
  lassign [worst_slacks] setup_after hold_after
  utl::info FLW 237 [format "recover: func after removal: setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
  write_db $build_dir/7_eco2.recover.odb
  exit
}

# ===========================================================================
# Repair steps
# ===========================================================================
if {$step ne "route"} {
  if {$step eq "func"} {
    read_top_corners
    set mode func
  } else {
    lassign [split $step _] mode corner
    read_top_corner $corner
  }
  read_db $source_db
  set block [ord::get_db_block]
  set_top_parasitics
  set_cell_choices
  read_propagated_sdc $mode
  # Nets that an earlier step made have no parasitics in the SPEF and
  # count their pins' load alone; nets that it split keep their wire.
  set spef_corners [expr {$step eq "func" ? {slow fast} : [list $corner]}]
  foreach spef_corner $spef_corners {
    read_spef -corner $spef_corner $spef_file
  }

  lassign [worst_slacks] setup_before hold_before
  set buffers_before [hold_buffer_count]
  utl::info FLW 200 [format "%s before repair: setup %.1f ps, hold %.1f ps" $step $setup_before $hold_before]
  set before [cell_places]

  if {$step eq "func"} {
    # Slew and capacitance on the extracted wires, with the test inputs
    # free so that scan paths are repaired too, to a margin below the
    # limit
    set held_inputs [get_ports {scan_en test_mode}]
    unset_case_analysis $held_inputs
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    utl::info FLW 212 "routed top: $electrical slew and capacitance misses"
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    set_case_analysis 0 $held_inputs
  }

  # Setup at SS in func and capture; hold in every mode at the step's
  # corners, each where the worst slack is below its margin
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
  set added [expr {[hold_buffer_count] - $buffers_before}]
  utl::info FLW 201 [format "%s after repair: setup %.1f ps, hold %.1f ps, %d hold buffers added" \
    $step $setup_after $hold_after $added]
  write_step_metrics $build_dir/7_eco2.$step.metrics $setup_before $hold_before \
    $setup_after $hold_after $added
  write_db $build_dir/7_eco2.$step.odb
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
set_top_parasitics
read_propagated_sdc func

set before [read_places $places_file]
set after [cell_places]

# The nets of every new, resized or moved cell, and of every pin outside
# its net's global routes (a removed buffer leaves its nets joined under
# one name)
set changed 0
set touched {}
dict for {name entry} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
  incr changed
  add_inst_nets touched [$block findInst $name]
}
set removed 0
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    incr removed
  }
}
set repair_nets [dict size $touched]
set uncovered [uncovered_nets]
set touched [dict merge $touched $uncovered]
utl::info FLW 202 [format "%d cells changed, %d removed; %d nets of theirs, %d with a pin outside their global routes" \
  $changed $removed $repair_nets [dict size $uncovered]]

# The global routes of every other net, kept to be put back after the
# global route below has given the touched nets theirs
set kept {}
dict for {name net} [signal_nets] {
  if {[dict exists $touched $name]} continue
  dict set kept $name [net_guides $net]
}
utl::info FLW 218 "[dict size $kept] nets keep their global routes"

# Every wire is destroyed, clock wires included: a kept net's pin gets no
# access point of its own, and each route that kept wires (runs 012, 018,
# 021) stopped at DRT-1231 on one, while the whole route of run 022 did
# not.
utl::info FLW 213 "wires of [destroy_wires [signal_nets]] nets destroyed"

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/7_eco2.congestion.rpt

dict for {name guides} $kept {
  set_net_guides [$block findNet $name] $guides
}
utl::info FLW 219 "global routes of [dict size $kept] nets put back"

set unguided [uncovered_nets]
if {[dict size $unguided]} {
  utl::error FLW 217 "[dict size $unguided] nets have a pin outside their global routes, first [lrange [dict keys $unguided] 0 9]"
}

set drc_file $build_dir/7_eco2.drc.rpt
set route_log $build_dir/7_eco2.route.log
file delete -force $route_log
route_with_retries $drc_file $route_log 5
if {![design_is_routed -verbose]} {
  write_db $build_dir/7_eco2.unrouted.odb
  utl::error FLW 203 "nets are left unrouted after the ECO (database in 7_eco2.unrouted.odb)"
}

set markers [count_markers $drc_file]
if {$markers > 0} {
  set marked [marker_nets $drc_file]
  utl::warn FLW 207 "after the ECO route: $markers markers; [dict size $marked] nets at them are routed again"
  destroy_wires $marked
  route_with_retries $drc_file $route_log 5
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

save_stage 7_eco2
