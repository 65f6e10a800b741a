# ============================================================================
# timing_summary.tcl : timing summary of one level, mode and corner
# ============================================================================
# A session for each level, mode (func, shift, capture, scan_enable) and corner
# (SS, TT, FF), as sign-off reads them: one corner loaded, the routed database with
# its extracted parasitics, the mode's SDC with propagated clocks. It writes
# setup and hold WNS, TNS and the count of missing endpoints, the worst
# endpoints of each side and the worst path of each side in full. It gives
# figures only; the verdicts are sign-off's.
#
#   LEVEL   slice or top
#   MODE    func, shift, capture or scan_enable
#   CORNER  SS, TT or FF
#   ODB, SPEF, OUT        final database, its parasitics, the report file
#   SLICE_LIB_CORNER      the slice's timing view at CORNER (top only)

source flow/common/openroad.tcl

set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set odb    $::env(ODB)
set spef   $::env(SPEF)
set out    $::env(OUT)

foreach file [list $odb $spef] {
  if {![file exists $file]} {
    utl::error FLW 300 "timing summary: missing input $file"
  }
}
if {$mode ni {func shift capture scan_enable} || $corner ni {SS TT FF} || $level ni {slice top}} {
  utl::error FLW 301 "timing summary: unknown level, mode or corner $level $mode $corner"
}

if {$level eq "slice"} {
  source flow/slice/settings.tcl
  source flow/slice/closure.tcl
} else {
  source flow/top/settings.tcl
  source flow/top/closure.tcl
  set slice_lib $::env(SLICE_LIB_CORNER)
  if {![file exists $slice_lib]} {
    utl::error FLW 302 "timing summary: missing slice view $slice_lib"
  }
  lappend macro_libs $slice_lib
}
load_stage $odb $corner

# The SDC measures the tree for its port budgets, so the parasitics come
# first, and are read again after the loads that it sets.
read_spef $spef
read_propagated_sdc $mode
read_spef $spef

# With scan_en held at 1, OpenSTA passes no clock edge through a clock gate,
# so in shift mode the gated registers are unclocked here while sign-off
# times them: their endpoints count as unconstrained, and the summary says
# how many it left out.
check_setup -unconstrained_endpoints > $out.check
set check_file [open $out.check r]
set check_text [read $check_file]
close $check_file
file delete $out.check
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $check_text -> unconstrained

proc side_figures {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0]
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set wns [expr {$worst eq "" ? "none" : [format %.1f [sta::time_sta_ui [$worst slack]]]}]
  set tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  return [list $wns $tns [llength $paths]]
}

# The worst endpoints over every path group, worst first, each with the
# register or port that launches its worst path.
proc worst_endpoints {handle side count} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $count \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set pins [lreverse [[$path_end path] pins]]
    set start [lindex $pins 0]
    foreach pin $pins {
      if {[get_property $pin is_register_clock]} {
        set start $pin
      }
    }
    set start_name [expr {[get_property $start is_register_clock] ?
                          [get_full_name [$start instance]] : [get_full_name $start]}]
    lappend rows [list [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]] $start_name]
  }
  puts $handle [format "%-10s %-60s %s" slack_ps endpoint startpoint]
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    lassign $row slack endpoint start_name
    puts $handle [format "%-10.1f %-60s %s" $slack $endpoint $start_name]
  }
}

set handle [open $out w]
puts $handle "# Timing summary: $level, mode $mode, corner $corner"
puts $handle "# Written by scripts/timing_summary.tcl from $odb and $spef."
puts $handle "# Figures only: the verdicts are sign-off's."
foreach {kind side} {setup max hold min} {
  lassign [side_figures $side] wns tns count
  puts $handle [format "%-28s %s" ${kind}_wns_ps $wns]
  puts $handle [format "%-28s %s" ${kind}_tns_ps $tns]
  puts $handle [format "%-28s %s" ${kind}_missing_endpoints $count]
}
puts $handle [format "%-28s %d" unconstrained_endpoints $unconstrained]
if {$unconstrained > 0} {
  puts $handle "# These endpoints are not timed here (in shift mode, the registers behind clock gates"
  puts $handle "# whose test enable is held at 1); sign-off times them."
}
foreach {kind side} {setup max hold min} {
  puts $handle "\n## Worst $kind endpoints"
  worst_endpoints $handle $side 10
}

# ---------------------------------------------------------------------------
# Crossings between clk_core and clk_axi
# ---------------------------------------------------------------------------
# Worst setup and hold slack of the register paths between the two clocks,
# each way, for the skew that the block tolerates between their ports.
proc crossing_slack {side from to} {
  set path [lindex [find_timing_paths -path_delay $side -from [get_clocks $from] \
                      -to [get_clocks $to] -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    utl::error FLW 303 "timing summary: no $side path from $from to $to"
  }
  return [format %.1f [sta::time_sta_ui [$path slack]]]
}

if {$level eq "top" && $mode eq "func"} {
  puts $handle "\n## Crossings between clk_core and clk_axi"
  puts $handle [format "%-10s %-10s %-10s %s" from to setup_ps hold_ps]
  foreach {from to} {clk_core clk_axi clk_axi clk_core} {
    puts $handle [format "%-10s %-10s %-10s %s" $from $to \
      [crossing_slack max $from $to] [crossing_slack min $from $to]]
  }
}

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------
# Arrival at every scan flop and clock gate SE pin, and at the slices'
# scan_en pins, counted from the input pins that the port drives, so that
# the mode's input delay and the port's driver are left out.
proc pin_arrival {pin kind} {
  set rise [get_property $pin arrival_${kind}_rise]
  set fall [get_property $pin arrival_${kind}_fall]
  return [expr {$kind eq "max" ? max($rise, $fall) : min($rise, $fall)}]
}

if {$mode eq "scan_enable"} {
  set roots [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
  set endpoints [get_pins -hierarchical */SE]
  if {$level eq "top"} {
    set endpoints [concat $endpoints [get_pins u_slice_*/scan_en]]
  }
  if {[llength $roots] == 0 || [llength $endpoints] == 0} {
    utl::error FLW 304 "timing summary: no scan enable tree found"
  }
  set root_late  [tcl::mathfunc::min {*}[lmap pin $roots {pin_arrival $pin max}]]
  set root_early [tcl::mathfunc::min {*}[lmap pin $roots {pin_arrival $pin min}]]
  set late  [lmap pin $endpoints {expr {[pin_arrival $pin max] - $root_late}}]
  set early [lmap pin $endpoints {expr {[pin_arrival $pin min] - $root_early}}]
  set latest   [tcl::mathfunc::max {*}$late]
  set earliest [tcl::mathfunc::min {*}$late]
  puts $handle "\n## Scan enable tree"
  puts $handle [format "%-28s %d" scan_enable_endpoints [llength $endpoints]]
  puts $handle [format "%-28s %.1f" scan_enable_insertion_ps $latest]
  puts $handle [format "%-28s %.1f" scan_enable_spread_ps [expr {$latest - $earliest}]]
  puts $handle [format "%-28s %.1f" scan_enable_earliest_ps [tcl::mathfunc::min {*}$early]]
}
close $handle

foreach {kind side} {setup max hold min} {
  set handle [open $out a]
  puts $handle "\n## Worst $kind path"
  close $handle
  report_checks -path_delay $side -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 1 >> $out
}
