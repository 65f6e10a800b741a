# ============================================================================
# 5_scan.tcl : sternway_rdu top scan segments stitched by column
# ============================================================================

source flow/common/openroad.tcl
source flow/top/settings.tcl

lappend macro_libs $::env(SLICE_LIB)
load_stage $build_dir/4_place.odb SS

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Synchronizer scopes
# ---------------------------------------------------------------------------
set sync_scopes {}
set handle [open $build_dir/1_synth.sync.txt r]
while {[gets $handle line] >= 0} {
  if {[llength $line] == 2} {
    lappend sync_scopes [lindex $line 1]
  }
}
close $handle
if {![llength $sync_scopes]} {
  utl::error FLW 150 "no synchronizer scopes in $build_dir/1_synth.sync.txt"
}

proc in_sync_scope {name} {
  global sync_scopes
  foreach scope $sync_scopes {
    if {[string match "$scope.*" $name]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Shift phase of every top flop
# ---------------------------------------------------------------------------
# A flop's phase is that of the clock mux above it, found through clock
# gates and buffers. Column k runs on phase 3-k, and the AXI domain on
# phase 0, which it shares with column 3.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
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
      return 3
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set column_flops {0 {} 1 {} 2 {} 3 {}}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set column [clock_source [$inst findITerm CLK]]
  if {$column eq ""} {
    utl::error FLW 151 "[$inst getName] is clocked by no column or AXI clock mux"
  }
  lassign [$inst getLocation] x y
  dict lappend column_flops $column [list $inst $x $y]
  incr flop_count
}
utl::info FLW 152 "top scan flops: $flop_count"

# ---------------------------------------------------------------------------
# Slices by column
# ---------------------------------------------------------------------------
# Each column's chain i passes its south slice and then its north slice,
# found by the core ports that they serve.
proc slice_cluster {inst} {
  set net [[$inst findITerm "core_valid\[0\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [[[$iterm getInst] findITerm A] getNet]
    }
  }
  foreach port [$net getBTerms] {
    if {[regexp {^core_valid\[([0-9]+)\]$} [$port getName] -> bit]} {
      return [expr {$bit / 4}]
    }
  }
  utl::error FLW 153 "[$inst getName] core_valid\[0\] does not reach a core_valid port"
}

set slice_of_cluster {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    dict set slice_of_cluster [slice_cluster $inst] $inst
  }
}
if {[dict size $slice_of_cluster] != 8} {
  utl::error FLW 154 "expected 8 slices by cluster, found [dict size $slice_of_cluster]"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# ---------------------------------------------------------------------------
# Segment order
# ---------------------------------------------------------------------------
# Each column's flops are cut into eight vertical strips of equal count,
# strip i for chain i. A strip is swept in bands of two rows, alternately
# east and west, and run from whichever end lies nearer the chain's entry.
set band_height [expr {round(2 * 0.27 * $dbu)}]

proc strip_order {strip entry exit} {
  global band_height
  set keyed {}
  foreach flop $strip {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    set sweep [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $sweep $inst]
  }
  set order {}
  foreach entry_key [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry_key 2]
  }
  set first [[lindex $order 0] getLocation]
  set last  [[lindex $order end] getLocation]
  if {[distance $entry $last] + [distance $first $exit] < [distance $entry $first] + [distance $last $exit]} {
    set order [lreverse $order]
  }
  return $order
}

# A synchronizer flop never takes either end of a segment, where its output
# would leave for a slice or another column.
proc keep_sync_inside {order} {
  set size [llength $order]
  foreach end {0 last} {
    set index [expr {$end eq "last" ? $size - 1 : 0}]
    if {![in_sync_scope [[lindex $order $index] getName]]} continue
    set swap ""
    for {set offset 1} {$offset < $size - 1} {incr offset} {
      set other [expr {$end eq "last" ? $index - $offset : $index + $offset}]
      if {![in_sync_scope [[lindex $order $other] getName]]} {
        set swap $other
        break
      }
    }
    if {$swap eq ""} {
      utl::error FLW 155 "a segment of $size flops holds synchronizer flops only"
    }
    set moved [lindex $order $index]
    set order [lreplace $order $index $index [lindex $order $swap]]
    set order [lreplace $order $swap $swap $moved]
  }
  return $order
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# Column k's segment of chain i goes in ahead of the south slice of column
# k, on the net that feeds that slice's scan_in[i]: from the port for
# column 0, and from the north slice of column k-1 beyond it.
proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    odb::dbITerm_connect $iterm $net
  }
  return $net
}

set scan_chains 8
set segment_file [open $build_dir/5_scan.segments.tsv w]
puts $segment_file "chain\tcolumn\tflops\tfirst\tlast"
for {set column 0} {$column < 4} {incr column} {
  set flops [lsort -integer -index 1 [dict get $column_flops $column]]
  set count [llength $flops]
  if {$count < 3 * $scan_chains} {
    utl::error FLW 156 "column $column has only $count top scan flops"
  }
  set south [dict get $slice_of_cluster $column]
  set start 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set slice_input [$south findITerm "scan_in\[$chain\]"]
    set feed [$slice_input getNet]
    if {$feed eq "NULL"} {
      utl::error FLW 157 "[$south getName]/scan_in\[$chain\] is unconnected"
    }
    set entry ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set entry [pin_centre $iterm]
      }
    }
    foreach port [$feed getBTerms] {
      set box [[lindex [$port getBPins] 0] getBBox]
      set entry [list [$box xMin] [$box yMin]]
    }
    if {$entry eq ""} {
      set entry [pin_centre $slice_input]
    }
    set order [keep_sync_inside [strip_order $strip $entry [pin_centre $slice_input]]]

    set previous $feed
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      odb::dbITerm_disconnect $scan_input
      odb::dbITerm_connect $scan_input $previous
      set previous [output_net $inst QN]
    }
    odb::dbITerm_disconnect $slice_input
    odb::dbITerm_connect $slice_input $previous

    puts $segment_file [join [list $chain $column [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]] \t]
  }
  utl::info FLW 158 "column $column: $count top scan flops in $scan_chains segments"
}
close $segment_file

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------
# The new scan nets are buffered by length, with the enables freed as in
# placement.
read_mode_sdc func
set_wire_parasitics
set_cell_choices
require_constrained 5_scan

estimate_parasitics -placement
set held_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $held_inputs
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 $held_inputs

detailed_placement
check_placement -verbose
global_connect
require_connected_supplies

# ---------------------------------------------------------------------------
# Placed timing, slow corner, ideal clocks
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set report_file $build_dir/5_scan.timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_file
report_wns -digits 1 >> $report_file
report_tns -digits 1 >> $report_file

save_stage 5_scan
