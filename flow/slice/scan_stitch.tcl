# ============================================================================
# scan_stitch.tcl : stitch the scan flops into chains by location
# ============================================================================

set block [ord::get_db_block]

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
# Chain order
# ---------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  utl::error FLW 40 "only $flop_count scan flops for $scan_chains chains"
}

# Chains take vertical strips of equal flop count from west to east, and
# each chain snakes through its strip in bands from the spine edge down.
set band_height [expr {5.4 * [$block getDbUnitsPerMicron]}]
set top_y [[$block getCoreArea] yMax]
set by_x [lsort -integer -index 1 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains)}]
  set strip [lrange $by_x $start [expr {$start + $length - 1}]]
  incr start $length

  set keyed {}
  foreach flop $strip {
    lassign $flop inst x y
    set band [expr {int(($top_y - $y) / $band_height)}]
    set sweep [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $sweep $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }

  # A chain must not end on a synchronizer flop, so the nearest other flop
  # takes the last place.
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![in_sync_scope [[lindex $order $index] getName]]} break
  }
  if {$index < 0} {
    utl::error FLW 41 "chain $chain holds synchronizer flops only"
  }
  if {$index != $last} {
    set tail [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $tail
  }
  lappend chains $order
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------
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

set chain 0
foreach order $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    odb::dbITerm_disconnect $scan_input
    odb::dbITerm_connect $scan_input $previous
    set previous [output_net $inst QN]
  }

  # The scan output was tied low through a buffer in the RTL netlist. That
  # buffer now carries the chain, or the port joins the last flop's net.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set buffer_input [$driver findITerm A]
    odb::dbITerm_disconnect $buffer_input
    odb::dbITerm_connect $buffer_input $previous
  } else {
    if {$driver ne ""} {
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          odb::dbITerm_disconnect $iterm
        }
      }
    }
    $port disconnect
    $port connect $previous
  }
  utl::info FLW 42 "scan chain $chain: [llength $order] flops"
  incr chain
}

# Tie cells left with no load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
