# ============================================================================
# 7_fix.tcl : sternway_rdu last-violation ECO on the routed top
# ============================================================================
# The timing ECO (7_eco.tcl) ends in a route of the whole design, and the
# threshold-voltage stage after it (7_vt.tcl) swaps flavors and adds no
# cell. This stage mends the setup, hold and clock pin slew misses that
# are left, on a routed database. It runs twice: as 7_fix on 7_vt.odb and
# as 7_fix2 on 7_fix.odb (FIX_STAGE), so that the second round starts from
# parasitics extracted on the wires of the first.
#
# One step a session:
#   extract        parasitics and cell places of the source database
#   clock_slew     clock sink pins over the slew target at TT
#   slack_MODE_CORNER
#                  hold slack through every hold buffer in each test mode,
#                  at SS and at FF, on the stage's current database: once
#                  before the repair steps and once after them
#   func           functional mode at SS and FF: each clock net with sinks
#                  over the slew target gets a second driver beside the
#                  far sinks; hold buffers on paths that miss setup at SS
#                  are taken out where every mode keeps the hold margin;
#                  then hold repair
#   MODE_CORNER    hold repair in each test mode at SS and at FF
#   setup_vt       functional mode at SS and FF: hold buffers on paths
#                  that still miss setup at SS get the next faster flavor
#                  where every mode keeps the hold margin
#   route          the touched nets lose their wires and get global
#                  routes; the detailed route then routes them, and fill
#
# Every session times the nets whose pins its earlier steps changed on the
# placement estimate, and every other net on the source database's
# extraction (spef_current.py). The estimate does not see the detour that
# the route of a changed clock net can take, which is why a second round
# runs on extracted wires.

source flow/common/openroad.tcl
source flow/top/settings.tcl
source flow/top/closure.tcl
source flow/top/eco.tcl

set step $::env(ECO_STEP)
set stage [expr {[info exists ::env(FIX_STAGE)] ? $::env(FIX_STAGE) : "7_fix"}]
if {![dict exists {7_fix 7_vt 7_fix2 7_fix} $stage]} {
  utl::error FLW 332 "unknown stage $stage: 7_fix or 7_fix2"
}
set source_db $build_dir/[dict get {7_fix 7_vt 7_fix2 7_fix} $stage].odb
set spef_file $build_dir/$stage.in.spef
set places_file $build_dir/$stage.places.tsv
set current_file $build_dir/$stage.current
set rewired_file $build_dir/$stage.rewired.txt
set slew_file $build_dir/$stage.clock_slew.tsv
set unbuffer_file $build_dir/$stage.unbuffer.tsv
set swap_file $build_dir/$stage.setup_vt.tsv
set test_modes {capture shift scan_enable}
# Sign-off's clock pin slew limit at TT, and the target that this stage
# keeps under it
set clock_slew_limit 60.0
set clock_slew_target 54.0
set clock_sink_cells {^(SDF|DFF|DHL|DLL|ICG)}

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

# The source database's parasitics, less the nets whose pins this stage's
# earlier steps changed (spef_current.py), which are timed on the
# placement estimate. The SDC measures the tree on the wires that are
# loaded when it is read, so the parasitics come first and again after it
# (as in 7_eco.tcl).
proc current_spef {} {
  global block build_dir stage step spef_file
  set pins_file $build_dir/$stage.$step.pins.tsv
  set handle [open $pins_file w]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins [list [$net getName]]
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    puts $handle [join $pins "\t"]
  }
  close $handle
  set current $build_dir/$stage.$step.spef
  set message [exec python3 flow/top/spef_current.py $spef_file $pins_file $current \
    $build_dir/$stage.$step.estimated.tsv]
  utl::info FLW 333 $message
  file delete $pins_file
  return $current
}

# The estimator stops a later repair (EST-0104) after an edit of the
# database that it did not make, such as taking out the fill or adding a
# clock driver copy: such edits come before the parasitics are read, or
# are followed by refresh_parasitics.
proc refresh_parasitics {corners {mode ""}} {
  set current [current_spef]
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $current
  }
  if {$mode ne ""} {
    read_propagated_sdc $mode
    foreach corner $corners {
      read_spef -corner $corner $current
    }
  }
  file delete $current
}

proc read_timing {mode corners} {
  refresh_parasitics $corners $mode
}

proc is_hold_buffer {name} {
  return [regexp {^hold[0-9]+$} $name]
}

# ---------------------------------------------------------------------------
# Slice pins with no setup room for a hold buffer
# ---------------------------------------------------------------------------
# The test-mode hold repair at FF sees no setup at SS, and can put hold
# buffers on core_valid paths into the slices whose setup at SS is already
# short. The func step therefore lists each slice input pin whose setup
# slack at SS in its session is under the setup margin plus a hold buffer's
# delay at SS (HB2xp67 RVT: 55.6 ps on run 029's worst path, so 60 ps). A
# test-mode step keeps hold buffers off such a pin's input path while the
# pin meets the hold margin, by marking the path's nets dont_touch for its
# repair alone.
set setup_room_buffer 60.0
set tight_file $build_dir/$stage.setup_tight.tsv

proc write_setup_tight_pins {} {
  global eco_setup_margin setup_room_buffer tight_file
  set handle [open $tight_file w]
  set count 0
  foreach inst [get_cells u_slice_*] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || abs($slack) > 1e20} continue
      if {$slack < $eco_setup_margin + $setup_room_buffer} {
        puts $handle [format "%s\t%.1f" [get_full_name $pin] $slack]
        incr count
      }
    }
  }
  close $handle
  utl::info FLW 343 "$count slice input pins have under [expr {$eco_setup_margin + $setup_room_buffer}] ps of setup slack at SS"
}

# The nets from a pin back through single-input cells, up to eight levels
proc input_path_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
    lappend nets $net
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inputs {}
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return $nets
}

# Marks the input paths of the listed pins that meet the hold margin in
# this session; returns the marked nets
proc protect_setup_tight_pins {} {
  global block tight_file eco_hold_margin
  if {![file isfile $tight_file]} {
    utl::error FLW 344 "no list of slice pins short of setup room, $tight_file"
  }
  set handle [open $tight_file r]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set marked {}
  set pins 0
  foreach line $lines {
    if {$line eq ""} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 2} {
      utl::error FLW 345 "unparsed line in $tight_file: $line"
    }
    set pin_name [lindex $fields 0]
    set hold [get_property [get_pins $pin_name] slack_min]
    if {![string is double -strict $hold] || abs($hold) > 1e20} continue
    if {$hold < $eco_hold_margin} continue
    lassign [split $pin_name /] inst_name mterm
    set iterm [[$block findInst $inst_name] findITerm $mterm]
    if {$iterm eq "NULL"} {
      utl::error FLW 346 "slice pin $pin_name is not in the database"
    }
    incr pins
    foreach net [input_path_nets $iterm] {
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend marked $net
      }
    }
  }
  utl::info FLW 347 "hold buffers kept off the input paths of $pins slice pins ([llength $marked] nets)"
  return $marked
}

# ===========================================================================
# Extraction
# ===========================================================================
if {$step eq "extract"} {
  read_db $source_db
  set block [ord::get_db_block]
  write_places $places_file [cell_places]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  file delete -force $current_file $rewired_file
  exit
}

# ===========================================================================
# Clock sinks over the slew target at TT
# ===========================================================================
# The flow's sessions load SS and FF; sign-off judges clock pin slew at TT,
# so this session reads the kit's TT views and the slice's TT view.
if {$step eq "clock_slew"} {
  source $platform_dir/liberty_suppressions.tcl
  define_corners typ
  foreach vt $repair_vts {
    foreach lib [kit_liberty TT $vt] {
      read_liberty -corner typ $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner typ $lib
  }
  read_liberty -corner typ $::env(SLICE_LIB_TYP)
  read_db $source_db
  set block [ord::get_db_block]
  set_top_parasitics
  read_timing func typ
  set handle [open $slew_file w]
  puts $handle "net\tdriver\tsink\tpin\tslew_ps"
  set count 0
  set worst 0.0
  set sinks 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    # The database escapes brackets in names; the timer gives them plain.
    set sta_net [get_nets -quiet [string map {\\ {}} [$net getName]]]
    if {[llength $sta_net] != 1} {
      utl::error FLW 300 "clock_slew: clock net [$net getName] is not found by the timer"
    }
    set slews {}
    foreach pin [get_pins -of_objects $sta_net] {
      dict set slews [get_full_name $pin] [get_property $pin slew_max]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      # Sign-off's limit is on the clock pins of registers, clock gates
      # and the slices; the tree's own buffer inputs are left out.
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![regexp $clock_sink_cells [$master getName]]} continue
      set inst_name [[$iterm getInst] getName]
      set mterm [[$iterm getMTerm] getName]
      set name [string map {\\ {}} $inst_name/$mterm]
      if {![dict exists $slews $name] || ![string is double -strict [dict get $slews $name]]} {
        utl::error FLW 324 "clock_slew: no slew at $name"
      }
      set slew [dict get $slews $name]
      incr sinks
      set worst [expr {max($worst, $slew)}]
      if {$slew > $clock_slew_target} {
        puts $handle [format "%s\t%s\t%s\t%s\t%.1f" [$net getName] $driver $inst_name $mterm $slew]
        incr count
      }
    }
  }
  if {$sinks == 0} {
    utl::error FLW 325 "clock_slew: no clock sink pins found"
  }
  close $handle
  utl::info FLW 301 [format "clock_slew: %d of %d clock sink pins over %.1f ps at TT, worst %.1f ps" \
    $count $sinks $clock_slew_target $worst]
  exit
}

# ===========================================================================
# Hold slack through every hold buffer in the test modes
# ===========================================================================
if {[regexp {^slack_(.+)_(slow|fast)$} $step -> mode corner]} {
  read_top_corner $corner
  read_db [current_db]
  set block [ord::get_db_block]
  set_top_parasitics
  read_timing $mode [list $corner]
  set handle [open $build_dir/$stage.$step.tsv w]
  set count 0
  foreach inst [get_cells -quiet hold*] {
    set name [get_full_name $inst]
    if {![is_hold_buffer $name]} continue
    set pin [get_pins -of_objects $inst -filter "direction == output"]
    puts $handle "$name\t[get_property $pin slack_min]"
    incr count
  }
  close $handle
  utl::info FLW 302 "$step: hold slack of $count hold buffers written"
  exit
}

# The worst hold slack of each hold buffer's output over the test modes
# and both corners. A buffer whose output a session leaves untimed counts
# as having no slack: the flow's shift sessions pass no clock edge through
# a clock gate whose test enable is held at 1, where sign-off does.
proc test_mode_hold_slacks {} {
  global build_dir stage test_modes
  set sessions {}
  foreach mode $test_modes {
    lappend sessions slack_${mode}_slow slack_${mode}_fast
  }
  set slack {}
  set seen {}
  foreach session $sessions {
    set file_name $build_dir/$stage.$session.tsv
    if {![file exists $file_name]} {
      utl::error FLW 303 "no hold slack file $file_name"
    }
    set handle [open $file_name r]
    foreach line [split [string trimright [read $handle] "\n"] "\n"] {
      if {$line eq ""} continue
      set fields [split $line "\t"]
      if {[llength $fields] != 2} {
        utl::error FLW 304 "unparsed line in $file_name: $line"
      }
      lassign $fields name value
      if {![string is double -strict $value] || abs($value) > 1e20} {
        set value -1e9
      }
      if {![dict exists $slack $name] || $value < [dict get $slack $name]} {
        dict set slack $name $value
      }
      dict incr seen $name
    }
    close $handle
  }
  dict for {name count} $seen {
    if {$count != [llength $sessions]} {
      dict set slack $name -1e9
    }
  }
  return $slack
}

# A buffer's delay from its input to its output, the larger of rise and
# fall, at the early (min) or late (max) side
proc buffer_delay {inst side} {
  set from [get_pins -of_objects $inst -filter "direction == input"]
  set to [get_pins -of_objects $inst -filter "direction == output"]
  set edge [get_timing_edges -from $from -to $to]
  set delay 0.0
  foreach edge_dir {rise fall} {
    set value [get_property $edge delay_${side}_$edge_dir]
    if {![string is double -strict $value]} {
      utl::error FLW 305 "no $side delay for [get_full_name $inst]"
    }
    set delay [expr {max($delay, $value)}]
  }
  return $delay
}

# Records nets whose pins this stage changed without changing a cell on
# them, for the route step
proc add_rewired {name} {
  global rewired_file
  set handle [open $rewired_file a]
  puts $handle $name
  close $handle
}

# ===========================================================================
# Clock slew: a second driver beside the far sinks
# ===========================================================================
# A leaf net whose far sinks read over the slew target at TT gets a copy
# of its driver on the same input net, placed at those sinks, which it
# takes over, so they stay at the same depth of the tree; a larger driver
# does not shorten the wire. The input net then also runs to the copy, and
# its route can delay the input net's other sinks by tens of picoseconds,
# which this round's sessions estimate only (see the head of this file).
proc clone_clock_drivers {} {
  global block slew_file
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $slew_file r]
  set lines [lrange [split [string trimright [read $handle] "\n"] "\n"] 1 end]
  close $handle
  set sinks {}
  foreach line $lines {
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
      utl::error FLW 306 "unparsed line in $slew_file: $line"
    }
    lassign $fields net_name driver inst_name mterm slew
    dict lappend sinks $net_name [list $inst_name $mterm]
  }
  set count 0
  set number 1
  dict for {net_name pins} $sinks {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 307 "clock net $net_name is not in the database"
    }
    set driver [[net_driver $net] getInst]
    set master [$driver getMaster]
    if {![regexp {^BUF} [$master getName]]} {
      utl::warn FLW 308 "clock net $net_name is driven by [$master getName], not a buffer: left as it is"
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    incr count
    # The numbers go on from those that an earlier round gave.
    while {[$block findInst clock_slew_driver_$number] ne "NULL"
           || [$block findNet clock_slew_net_$number] ne "NULL"} {
      incr number
    }
    set clone [odb::dbInst_create $block $master clock_slew_driver_$number]
    set clone_net [odb::dbNet_create $block clock_slew_net_$number]
    if {$clone eq "NULL" || $clone_net eq "NULL"} {
      utl::error FLW 349 "no clock driver copy clock_slew_driver_$number could be made"
    }
    incr number
    $clone_net setSigType CLOCK
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      $clone_net setNonDefaultRule $rule
    }
    [$clone findITerm A] connect $input_net
    [$clone findITerm Y] connect $clone_net
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign $pin inst_name mterm
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::error FLW 326 "clock sink $inst_name is not in the database"
      }
      set iterm [$inst findITerm $mterm]
      $iterm disconnect
      $iterm connect $clone_net
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {round($x / [llength $pins])}]
    set y [expr {round($y / [llength $pins])}]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    add_rewired $net_name
    utl::info FLW 309 [format "clock slew: %s drives %d sinks of %s from (%.1f, %.1f) um" \
      [$clone getName] [llength $pins] $net_name [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  return $count
}

# The worst path to each endpoint under the setup margin, as a list of
# {endpoint slack hold_buffer_output_pins}, from the start of the path on
proc setup_failing_paths {} {
  global eco_setup_margin
  set report [list report_checks -path_delay max -slack_max $eco_setup_margin \
    -group_path_count 1000 -endpoint_path_count 1 -format full -digits 2]
  with_output_to_variable text $report
  set path_list {}
  set starts [regexp -all -inline -indices {Startpoint:} $text]
  lappend starts [list [string length $text] [string length $text]]
  for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    set from [lindex $starts $i 0]
    set to [expr {[lindex $starts [expr {$i + 1}] 0] - 1}]
    set path_text [string range $text $from $to]
    if {![regexp {Endpoint: (\S+)} $path_text -> endpoint]
        || ![regexp {\n\s*(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)} $path_text -> slack]} {
      utl::error FLW 310 "unparsed path in the setup report: [string range $path_text 0 200]"
    }
    lappend path_list [list $endpoint $slack [regexp -all -inline {\mhold[0-9]+/Y} $path_text]]
  }
  if {![llength $path_list] && [lindex [worst_slacks] 0] < $eco_setup_margin} {
    utl::error FLW 311 "setup misses the margin, but the setup report lists no path"
  }
  return $path_list
}

# Takes out hold buffers on the worst path to each endpoint that misses
# setup at SS, nearest the path's start first, while the path keeps the
# hold margin in func (both corners loaded) and in every test mode at both
# corners, counting what each buffer taken out before it on the same path
# has cost. It stops on a path once the buffers taken out give back its
# miss at SS.
proc remove_setup_hold_buffers {} {
  global eco_setup_margin eco_hold_margin unbuffer_file
  set test_slack [test_mode_hold_slacks]
  set path_list [setup_failing_paths]
  set removed {}
  set log {}
  foreach entry $path_list {
    lassign $entry endpoint slack pin_names
    set needed [expr {$eco_setup_margin - $slack}]
    set lost 0.0
    set gained 0.0
    foreach pin_name $pin_names {
      set name [lindex [split $pin_name /] 0]
      if {[dict exists $removed $name]} {
        lassign [dict get $removed $name] early late
        set lost [expr {$lost + $early}]
        set gained [expr {$gained + $late}]
      }
    }
    foreach pin_name $pin_names {
      if {$gained >= $needed} break
      set name [lindex [split $pin_name /] 0]
      if {[dict exists $removed $name]} continue
      set inst [get_cells $name]
      set func_slack [get_property [get_pins $pin_name] slack_min]
      set test [expr {[dict exists $test_slack $name] ? [dict get $test_slack $name] : -1e9}]
      set early [buffer_delay $inst min]
      set late [buffer_delay $inst max]
      set left [expr {min($func_slack, $test) - $lost - $early}]
      set action kept
      if {$left >= $eco_hold_margin} {
        dict set removed $name [list $early $late]
        set lost [expr {$lost + $early}]
        set gained [expr {$gained + $late}]
        set action removed
      }
      lappend log [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s" \
        $endpoint $name $needed $func_slack $test $early $late $action]
    }
  }
  set handle [open $unbuffer_file w]
  puts $handle "endpoint\tbuffer\tsetup_needed_ps\tfunc_hold_slack_ps\ttest_hold_slack_ps\tearly_delay_ps\tlate_delay_ps\taction"
  foreach line $log {
    puts $handle $line
  }
  close $handle
  set names [dict keys $removed]
  utl::info FLW 312 "[llength $path_list] endpoints below the setup margin; [llength $names] hold buffers on their paths are taken out"
  if {[llength $names]} {
    set before_count [hold_buffer_count]
    # remove_buffers with no argument takes out every buffer: the names
    # go as separate arguments, and the count is checked.
    remove_buffers {*}$names
    set count [expr {$before_count - [hold_buffer_count]}]
    if {$count != [llength $names]} {
      utl::error FLW 313 "$count hold buffers were taken out, not [llength $names]"
    }
  }
  return [llength $names]
}

# The next faster flavor of a cell, or "" (RVT to LVT, LVT to SLVT)
proc faster_flavor {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> stem flavor]} {
    return ""
  }
  set next [dict get {R L L SL SL {}} $flavor]
  return [expr {$next eq "" ? "" : "${stem}_ASAP7_75t_$next"}]
}

# Hold repair in a test mode at FF sees no setup at SS, and can put a hold
# buffer on a functional path that then misses setup. On the worst path to
# each endpoint under the setup margin at SS, each hold buffer, nearest the
# path's start first, gets its next faster flavor while the path keeps the
# hold margin: in func, read at the buffer after the swap with both
# corners loaded, and in every test mode at both corners, from the slack
# files of the repaired database less the fall of the buffer's early delay
# that this session reads at FF, with the falls of the swaps before it on
# the same path. A swap is undone where either falls short, or where it
# gains nothing at SS. It stops on a path once the swaps give back its miss.
# A flavor swap changes no wire.
proc swap_setup_flavors {} {
  global eco_setup_margin eco_hold_margin swap_file
  set test_slack [test_mode_hold_slacks]
  set path_list [setup_failing_paths]
  set swapped {}
  set log {}
  foreach entry $path_list {
    lassign $entry endpoint slack pin_names
    set needed [expr {$eco_setup_margin - $slack}]
    set lost 0.0
    set gained 0.0
    foreach pin_name $pin_names {
      set name [lindex [split $pin_name /] 0]
      if {[dict exists $swapped $name]} {
        lassign [dict get $swapped $name] from to fall gain
        set lost [expr {$lost + $fall}]
        set gained [expr {$gained + $gain}]
      }
    }
    foreach pin_name $pin_names {
      if {$gained >= $needed} break
      set name [lindex [split $pin_name /] 0]
      if {[dict exists $swapped $name]} continue
      set inst [get_cells $name]
      set from [get_property $inst ref_name]
      set to [faster_flavor $from]
      if {$to eq ""} continue
      set early [buffer_delay $inst min]
      set late [buffer_delay $inst max]
      replace_cell $inst [lindex [get_lib_cells */$to] 0]
      # The slack query brings the delays up to date first.
      set func_slack [get_property [get_pins $pin_name] slack_min]
      set fall [expr {$early - [buffer_delay $inst min]}]
      set gain [expr {$late - [buffer_delay $inst max]}]
      set test [expr {[dict exists $test_slack $name] ? [dict get $test_slack $name] : -1e9}]
      set left [expr {$test - $lost - $fall}]
      set action kept
      if {$gain > 0.0 && $func_slack >= $eco_hold_margin && $left >= $eco_hold_margin} {
        dict set swapped $name [list $from $to $fall $gain]
        set lost [expr {$lost + $fall}]
        set gained [expr {$gained + $gain}]
        set action swapped
      } else {
        replace_cell $inst [lindex [get_lib_cells */$from] 0]
      }
      lappend log [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s" \
        $endpoint $name $from $to $needed $func_slack $test $fall $gain $action]
    }
  }
  set handle [open $swap_file w]
  puts $handle "endpoint\tbuffer\tfrom\tto\tsetup_needed_ps\tfunc_hold_slack_after_ps\ttest_hold_slack_ps\tearly_fall_ps\tlate_gain_ps\taction"
  foreach line $log {
    puts $handle $line
  }
  close $handle
  utl::info FLW 334 "setup_vt: [llength $path_list] endpoints below the setup margin; [dict size $swapped] hold buffers on their paths get a faster flavor"
  return [dict size $swapped]
}

# Hold repair, then legalization of the new and resized cells and a new
# estimate of their nets. The repair judges the paths on parasitics of its
# own and can end with an endpoint under the margin that this session's
# timer, on the source extraction and the estimate of the changed nets,
# reads; such an endpoint gets an RVT hold buffer in front of its pin
# (mend_hold_endpoints), up to three passes.
proc repair_hold_passes {corners before} {
  global eco_hold_margin eco_setup_margin hold_cells
  if {[lindex [worst_slacks] 1] >= $eco_hold_margin} {
    return 0
  }
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
  set_dont_use [get_lib_cells $hold_cells]
  legalize_changes $before
  refresh_parasitics $corners
  set passes 0
  while {$passes < 3} {
    lassign [worst_slacks] setup hold
    utl::info FLW 336 [format "hold repair, %d mending passes, legalized: setup %.1f ps, hold %.1f ps" \
      $passes $setup $hold]
    if {$hold >= $eco_hold_margin} break
    incr passes
    if {![mend_hold_endpoints]} break
    legalize_changes $before
    refresh_parasitics $corners
  }
  return $passes
}

# Each endpoint under the hold margin gets an RVT hold buffer in front of
# its pin, where the pin's setup slack in this session leaves room for
# the buffer's late delay at SS with the margin (75 ps; HB2xp67 RVT reads
# about 50 ps at SS). The buffers take the hold buffers' names.
proc mend_hold_endpoints {} {
  global block eco_hold_margin eco_setup_margin mend_count
  if {![info exists mend_count]} {
    set mend_count 0
  }
  set buffer_cell [lindex [get_lib_cells */HB2xp67_ASAP7_75t_R] 0]
  # The path ends are read out first: an edit of the netlist ends them.
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
                      -group_path_count 100 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path_end endpoint]] \
      [sta::time_sta_ui [$path_end slack]]
  }
  set inserted 0
  foreach {pin_name hold} $endpoints {
    set pin [get_pins $pin_name]
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && abs($setup) < 1e20
        && $setup < $eco_setup_margin + 75.0} {
      utl::warn FLW 337 [format "hold %.1f ps at %s left: setup slack %.1f ps" $hold $pin_name $setup]
      continue
    }
    set protected 0
    if {[regexp {^(u_slice_[0-7])/([^/]+)$} $pin_name -> inst_name mterm]} {
      set iterm [[$block findInst $inst_name] findITerm $mterm]
      set protected [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL"
                           && [[$iterm getNet] isDoNotTouch]}]
    }
    if {$protected} {
      utl::warn FLW 348 [format "hold %.1f ps at %s left: its input path is kept free of hold buffers" $hold $pin_name]
      continue
    }
    # The numbers go on from those that an earlier session or round gave.
    incr mend_count
    while {[$block findInst [format "hold9%05d" $mend_count]] ne "NULL"} {
      incr mend_count
    }
    set name [format "hold9%05d" $mend_count]
    set names {}
    foreach inst [$block getInsts] {
      dict set names [$inst getName] 1
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
      -buffer_name $name -net_name ${name}_net
    # insert_buffer may add to the name that it is given: the new cell is
    # found and takes the name.
    set new {}
    foreach inst [$block getInsts] {
      if {![dict exists $names [$inst getName]]} {
        lappend new $inst
      }
    }
    if {[llength $new] != 1} {
      utl::error FLW 338 "insert_buffer made [llength $new] cells at $pin_name, not one"
    }
    set new [lindex $new 0]
    if {[$new getName] ne $name && ![$new rename $name]} {
      utl::error FLW 350 "the hold buffer at $pin_name could not be named $name"
    }
    incr inserted
    utl::info FLW 339 [format "%s in front of %s (hold %.1f ps)" $name $pin_name $hold]
  }
  return $inserted
}

# ===========================================================================
# Repair steps
# ===========================================================================
set repair_steps [list func]
foreach corner {slow fast} {
  foreach mode $test_modes {
    lappend repair_steps ${mode}_$corner
  }
}

if {$step in $repair_steps} {
  if {$step eq "func"} {
    read_top_corners
    set mode func
    set corners {slow fast}
    file delete -force $current_file $rewired_file
  } else {
    regexp {^(.+)_(slow|fast)$} $step -> mode corner
    read_top_corner $corner
    set corners [list $corner]
  }
  read_db [current_db]
  set block [ord::get_db_block]
  if {$step eq "func"} {
    remove_fillers
  }
  set_top_parasitics
  set_cell_choices
  read_timing $mode $corners
  set before [read_places $places_file]
  set start_places [cell_places]
  lassign [worst_slacks] setup_before hold_before
  set buffers_before [hold_buffer_count]
  utl::info FLW 314 [format "%s before repair: setup %.1f ps, hold %.1f ps" $step $setup_before $hold_before]

  if {$step eq "func"} {
    set clones [clone_clock_drivers]
    if {$clones} {
      refresh_parasitics $corners
    }
    set unbuffered 0
    if {[lindex [worst_slacks] 0] < $eco_setup_margin} {
      set unbuffered [remove_setup_hold_buffers]
    }
    lassign [worst_slacks] setup_now hold_now
    utl::info FLW 315 [format "func after %d clock drivers and %d hold buffers taken out: setup %.1f ps, hold %.1f ps" \
      $clones $unbuffered $setup_now $hold_now]
  }
  set protected {}
  if {$step ne "func"} {
    set protected [protect_setup_tight_pins]
  }
  repair_hold_passes $corners $before
  foreach net $protected {
    $net setDoNotTouch 0
  }
  if {$step eq "func"} {
    write_setup_tight_pins
  }
  set added [expr {[hold_buffer_count] - $buffers_before}]
  set changed [expr {[cell_places] ne $start_places}]
  lassign [worst_slacks] setup_after hold_after
  utl::info FLW 316 [format "%s after repair: setup %.1f ps, hold %.1f ps, %d hold buffers added" \
    $step $setup_after $hold_after $added]
  write_step_metrics $build_dir/$stage.$step.metrics $setup_before $hold_before \
    $setup_after $hold_after $added
  if {$changed || $step eq "func"} {
    legalize_changes $before
    write_db $build_dir/$stage.$step.odb
    set_current_db $build_dir/$stage.$step.odb
  }
  exit
}

# ===========================================================================
# Faster flavors on paths that still miss setup
# ===========================================================================
if {$step eq "setup_vt"} {
  read_top_corners
  read_db [current_db]
  set block [ord::get_db_block]
  set_top_parasitics
  set_cell_choices
  read_timing func {slow fast}
  set before [read_places $places_file]
  set start_places [cell_places]
  set buffers_before [hold_buffer_count]
  lassign [worst_slacks] setup_before hold_before
  utl::info FLW 314 [format "setup_vt before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
  set swaps 0
  if {$setup_before < $eco_setup_margin} {
    set swaps [swap_setup_flavors]
  }
  # The swaps are edits that the estimator did not make (EST-0104 in the
  # hold repair after them).
  if {$swaps} {
    refresh_parasitics {slow fast}
  }
  # Functional hold on the places of every step before, with the swaps
  repair_hold_passes {slow fast} $before
  set added [expr {[hold_buffer_count] - $buffers_before}]
  lassign [worst_slacks] setup_after hold_after
  utl::info FLW 316 [format "setup_vt after %d swaps and %d hold buffers: setup %.1f ps, hold %.1f ps" \
    $swaps $added $setup_after $hold_after]
  write_step_metrics $build_dir/$stage.$step.metrics $setup_before $hold_before \
    $setup_after $hold_after $added
  if {$swaps || [cell_places] ne $start_places} {
    write_db $build_dir/$stage.$step.odb
    set_current_db $build_dir/$stage.$step.odb
  }
  exit
}

# ===========================================================================
# Route step
# ===========================================================================
if {$step ne "route"} {
  utl::error FLW 317 "unknown ECO step $step"
}
read_top_corners
read_db [current_db]
set block [ord::get_db_block]

set before [read_places $places_file]
set after [cell_places]
# A cell whose master changed flavor alone, in place, keeps its layout and
# its wires; every other new, resized or moved cell is a placed change.
proc same_footprint {old new} {
  set strip {_ASAP7_75t_(L|R|SL)$}
  lassign $old old_master
  lassign $new new_master
  regsub $strip $old_master "" old_stem
  regsub $strip $new_master "" new_stem
  return [expr {$old_stem eq $new_stem && [lrange $old 1 end] eq [lrange $new 1 end]}]
}
set placed_changes {}
set flavor_swaps 0
dict for {name entry} $after {
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq $entry} continue
    if {[same_footprint [dict get $before $name] $entry]} {
      incr flavor_swaps
      continue
    }
  }
  dict set placed_changes $name $entry
}
set touched {}
dict for {name entry} $placed_changes {
  add_inst_nets touched [$block findInst $name]
}
set removed 0
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    incr removed
  }
}
# Nets whose pins the steps changed: the nets of removed buffers that
# were joined, and every net split or rewired (spef_current.py)
set step route
current_spef
set handle [open $build_dir/$stage.route.estimated.tsv r]
foreach line [split [string trim [read $handle]] "\n"] {
  if {$line eq ""} continue
  set name [lindex [split $line "\t"] 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 335 "net $name with changed pins is not in the database"
  }
  dict set touched [$net getName] $net
}
close $handle
file delete $build_dir/$stage.route.spef
if {[file exists $rewired_file]} {
  set handle [open $rewired_file r]
  foreach name [split [string trim [read $handle]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 318 "rewired net $name is not in the database"
    }
    dict set touched $name $net
  }
  close $handle
}
set touched [dict merge $touched [uncovered_nets]]

# Clock nets whose wires on the lowest layers pass over or beside a new or
# resized cell lose their wires too, since the detailed router finds no
# access point on the pins of wired nets that it rips up later
# (DRT-1231).
set near_layers {M1 V1 M2 V2}
set dbu [$block getDbUnitsPerMicron]
set near_margin [expr {round(0.2 * $dbu)}]
# The widened cell boxes by bins of 2 um, so that each wire shape is
# compared with the boxes of the bins that it spans only
set bin [expr {2 * $dbu}]
set bins {}
dict for {name entry} $placed_changes {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $near_margin}]
  set y0 [expr {[$box yMin] - $near_margin}]
  set x1 [expr {[$box xMax] + $near_margin}]
  set y1 [expr {[$box yMax] + $near_margin}]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend bins $bx,$by [list $x0 $y0 $x1 $y1]
    }
  }
}
proc near_changed_cell {bins bin x0 y0 x1 y1} {
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach box [dict get $bins $bx,$by] {
        lassign $box cx0 cy0 cx1 cy1
        if {$x1 >= $cx0 && $x0 <= $cx1 && $y1 >= $cy0 && $y0 <= $cy1} {
          return 1
        }
      }
    }
  }
  return 0
}
set near 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {name net} [signal_nets] {
  if {[dict exists $touched $name] || [$net getSigType] ne "CLOCK"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set hit 0
  while {!$hit && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? "NULL" : [$via getBottomLayer]}]
      } else {
        set layer [$shape getTechLayer]
      }
      if {$layer eq "NULL" || [$layer getName] ni $near_layers} continue
      if {[near_changed_cell $bins $bin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set hit 1
        break
      }
    }
  }
  rename $paths ""
  if {$hit} {
    dict set touched $name $net
    incr near
  }
}
utl::info FLW 331 "$near untouched clock nets have wires on $near_layers within 0.2 um of a new or resized cell"
utl::info FLW 319 [format "%d cells new, resized or moved, %d removed, %d flavor swaps in place; %d nets to route" \
  [dict size $placed_changes] $removed $flavor_swaps [dict size $touched]]

# Global routes: a global route of the whole design gives the touched nets
# theirs, and every other net gets its own back. (The incremental global
# router, started in a fresh session, leaves the touched nets without a
# route.) The clock nets that the steps did not touch keep their wires,
# so that the tree's arrivals stay as the repair steps timed them; every
# signal net and every touched clock net loses its wires. A detailed route
# that keeps every untouched wire does not start clean: the router's own
# check, in a fresh session, finds hundreds of markers on the wires of a
# database that it routed without one.
set kept {}
set rerouted {}
dict for {name net} [signal_nets] {
  if {![dict exists $touched $name]} {
    dict set kept $name [net_guides $net]
  }
  if {[dict exists $touched $name] || [$net getSigType] eq "SIGNAL"} {
    dict set rerouted $name $net
  }
}
utl::info FLW 328 "[dict size $kept] nets keep their global routes; the untouched clock nets keep their wires"
utl::info FLW 329 "wires of [destroy_wires $rerouted] signal and touched clock nets destroyed"

# A resized or new cell's pins keep no preferred access points from the
# last detailed route (see 7_eco.tcl's route step).
set cleared 0
dict for {name entry} $placed_changes {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[llength [$iterm getPrefAccessPoints]]} {
      $iterm clearPrefAccessPoints
      incr cleared
    }
  }
}
utl::info FLW 330 "preferred access points of $cleared pins of changed cells cleared"

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/$stage.congestion.rpt
dict for {name guides} $kept {
  set_net_guides [$block findNet $name] $guides
}
set unguided [uncovered_nets]
if {[dict size $unguided]} {
  utl::error FLW 320 "[dict size $unguided] nets have a pin outside their global routes, first [lrange [dict keys $unguided] 0 9]"
}

set drc_file $build_dir/$stage.drc.rpt
set route_log $build_dir/$stage.route.log
file delete -force $route_log
route_with_retries $drc_file $route_log 5
if {![design_is_routed -verbose]} {
  write_db $build_dir/$stage.unrouted.odb
  utl::error FLW 321 "nets are left unrouted after the ECO (database in $stage.unrouted.odb)"
}
set markers [count_markers $drc_file]
if {$markers > 0} {
  set marked [marker_nets $drc_file]
  utl::warn FLW 322 "after the ECO route: $markers markers; [dict size $marked] nets at them are routed again"
  destroy_wires $marked
  route_with_retries $drc_file $route_log 5
  set markers [count_markers $drc_file]
}
if {$markers > 0} {
  utl::warn FLW 323 "after the ECO: $markers routing markers"
} else {
  utl::info FLW 323 "after the ECO: no routing markers"
}

source flow/top/fill.tcl
fill_rows
global_connect
require_connected_supplies

save_stage $stage
