# ============================================================================
# scan_chains.tcl : trace the stitched chains and write their definitions
# ============================================================================

source flow/common/openroad.tcl

# Any database from the scan stage on; the stitched one by default
set scan_db [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$build_dir/5_scan.odb"}]
read_db $scan_db
set block [ord::get_db_block]

set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(SLICE_DB)
set slice_block [[$slice_db getChip] getBlock]

set scan_chains  8
set test_period  5000
set phase_step   1250
set balance      0.05
set out_file     $build_dir/$design.chains

# ---------------------------------------------------------------------------
# Synchronizer first stages
# ---------------------------------------------------------------------------
proc first_stages {sync_file} {
  set names {}
  set handle [open $sync_file r]
  while {[gets $handle line] >= 0} {
    if {[llength $line] == 2} {
      lappend names "[lindex $line 1].sync_first_reg"
    }
  }
  close $handle
  return $names
}
set top_first_stages   [first_stages $build_dir/1_synth.sync.txt]
set slice_first_stages [first_stages $::env(SLICE_SYNC)]

# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------
# The next scan element on a net: a scan flop's SI, a slice's scan_in bit,
# or a scan output port, searched through buffers and inverters, which
# are counted.
# True where the other input of a two-input AND gate comes from the
# test_mode port, directly or through buffers.
proc gated_by_test_mode {inst pin} {
  set other [dict get {A B B A} $pin]
  set net [[$inst findITerm $other] getNet]
  for {set level 0} {$level < 20 && $net ne "NULL"} {incr level} {
    foreach port [$net getBTerms] {
      if {[$port getName] eq "test_mode"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc next_element {net} {
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
        return [list port [$port getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop $inst $inversions]
      }
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
        return [list slice [list $inst $bit] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      # Buffers and inverters pass the chain, and so does the AND gate that
      # holds scan_out low outside the test modes.
      set pin [[$iterm getMTerm] getName]
      if {([regexp {^(BUF|HB|INV)} $master] && $pin eq "A") || \
          ([regexp {^AND2} $master] && [gated_by_test_mode $inst $pin])} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inversions + [string match INV* $master]}]]
        }
      }
    }
  }
  return [list none "" 0]
}

# Flops of a chain from a net to an output port, with the inversions on it
proc trace_flops {net} {
  set flops {}
  set inversions 0
  while 1 {
    lassign [next_element $net] kind item count
    incr inversions $count
    switch $kind {
      flop {
        lappend flops $item
        incr inversions
        set net [[$item findITerm QN] getNet]
      }
      port {
        return [list $flops $inversions $item]
      }
      default {
        return [list $flops $inversions ""]
      }
    }
  }
}

# Slice chains from its own database
set slice_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$slice_block findBTerm "scan_in\[$chain\]"]
  lassign [trace_flops [$port getNet]] flops inversions end
  if {$end ne "scan_out\[$chain\]"} {
    utl::error FLW 180 "slice chain $chain ends at '$end', not at scan_out\[$chain\]"
  }
  if {[[lindex $flops end] getName] in $slice_first_stages} {
    utl::error FLW 181 "slice chain $chain ends on a synchronizer first stage"
  }
  dict set slice_chains $chain [list [llength $flops] $inversions \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# Column of a clock pin from the clock mux above it, through buffers,
# inverters and clock gates; the AXI mux feeds column 3's phase
proc clock_column {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set name [$driver getName]
    if {[regexp {u_column_mux_([0-3])\.u_mux$} $name -> column]} {
      return $column
    }
    if {[string match *u_axi_mux.u_mux $name]} {
      return 3
    }
    set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $pin] getNet]
  }
  utl::error FLW 182 "[[$iterm getInst] getName] is clocked by no column or AXI clock mux"
}

proc flop_column {inst} {
  return [clock_column [$inst findITerm CLK]]
}

# Top chains: segments of top flops between the slices, each on one phase
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set segments {}
  set flops {}
  set inversions 0
  set end ""
  while 1 {
    lassign [next_element $net] kind item count
    incr inversions $count
    if {$kind eq "flop"} {
      lappend flops $item
      incr inversions
      set net [[$item findITerm QN] getNet]
      continue
    }
    if {[llength $flops]} {
      set column [flop_column [lindex $flops 0]]
      foreach flop $flops {
        if {[flop_column $flop] != $column} {
          utl::error FLW 183 "chain $chain: [$flop getName] leaves the phase of its segment"
        }
      }
      foreach position {0 end} {
        if {[[lindex $flops $position] getName] in $top_first_stages} {
          utl::error FLW 184 "chain $chain: a top segment ends on a synchronizer first stage"
        }
      }
      lappend segments [list "top column $column" $column [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
      set flops {}
    }
    if {$kind eq "slice"} {
      lassign $item inst bit
      if {$bit != $chain} {
        utl::error FLW 185 "chain $chain enters [$inst getName] at scan_in\[$bit\]"
      }
      lassign [dict get $slice_chains $chain] length slice_inversions first last
      incr inversions $slice_inversions
      lappend segments [list "[$inst getName] chain $chain" [clock_column [$inst findITerm clk]] $length \
        "[$inst getName]/$first" "[$inst getName]/$last"]
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      continue
    }
    set end $item
    break
  }
  if {$end ne "scan_out\[$chain\]"} {
    utl::error FLW 186 "chain $chain ends at '$end', not at scan_out\[$chain\]"
  }
  dict set chains $chain [list $segments $inversions]
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Segments run from column 0 to column 3, so every crossing goes from a
# later phase to an earlier one, and the chains stay within the balance.
set lengths {}
dict for {chain entry} $chains {
  lassign $entry segments inversions
  set previous 0
  set total 0
  foreach segment $segments {
    lassign $segment name column length
    if {$column < $previous} {
      utl::error FLW 187 "chain $chain: $name in column $column follows column $previous"
    }
    set previous $column
    incr total $length
  }
  lappend lengths $total
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set spread [expr {double($longest - $shortest) / $shortest}]
if {$spread > $balance} {
  utl::error FLW 188 [format "chain lengths %d to %d differ by %.1f%%" $shortest $longest [expr {100 * $spread}]]
}

# ---------------------------------------------------------------------------
# Definitions
# ---------------------------------------------------------------------------
set handle [open $out_file w]
puts $handle "# $design scan chain and phase definitions"
# The databases are named without their build folder, so that every build
# of the same databases writes the same file.
puts $handle "# Generated by flow/top/scan_chains.tcl from the top's [file tail $scan_db] and the slice's [file tail $::env(SLICE_DB)]"
puts $handle ""
puts $handle "\[modes\]"
puts $handle [format "%-8s %-10s %s" mode test_mode scan_en]
puts $handle [format "%-8s %-10s %s" shift 1 1]
puts $handle [format "%-8s %-10s %s" capture 1 0]
puts $handle ""
puts $handle "\[scan_enable\]"
puts $handle "# The test clocks stop for two test periods around a scan_en change, which comes"
puts $handle "# at most one phase step after the first left-out clk_test rise."
puts $handle [format "%-18s %s" item value]
puts $handle [format "%-18s %s" dead_cycles 2]
puts $handle [format "%-18s %s" change_after_ps "0 to $phase_step"]
puts $handle [format "%-18s %s" next_edge_ps "[expr {2 * $test_period}] + phase x $phase_step"]
puts $handle ""
puts $handle "\[phases\]"
puts $handle [format "%-6s %-11s %-5s %-8s %-8s %-10s %s" phase port edge rise_ps fall_ps period_ps columns]
foreach {phase port edge columns} {
  0 clk_test   rise "3 and the AXI domain"
  1 clk_test_q rise 2
  2 clk_test   fall 1
  3 clk_test_q fall 0
} {
  set rise [expr {$phase * $phase_step}]
  set fall [expr {($rise + $test_period / 2) % $test_period}]
  puts $handle [format "%-6s %-11s %-5s %-8d %-8d %-10d %s" $phase $port $edge $rise $fall $test_period $columns]
}
puts $handle ""
puts $handle "\[capture_order\]"
puts $handle "# Capture pulses every phase once, in the order of its rising edges."
puts $handle [format "%-6s %-6s %s" order phase columns]
puts $handle [format "%-6s %-6s %s" 0 0 "3 and the AXI domain"]
puts $handle [format "%-6s %-6s %s" 1 1 2]
puts $handle [format "%-6s %-6s %s" 2 2 1]
puts $handle [format "%-6s %-6s %s" 3 3 0]
puts $handle ""
puts $handle "\[chains\]"
puts $handle "# Every scan flop shifts out inverted on QN, so a chain inverts once per flop."
puts $handle [format "%-6s %-12s %-12s %-7s %s" chain input output flops inversions]
dict for {chain entry} $chains {
  lassign $entry segments inversions
  set total 0
  foreach segment $segments {
    incr total [lindex $segment 2]
  }
  puts $handle [format "%-6d %-12s %-12s %-7d %d" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $total $inversions]
}
puts $handle ""
puts $handle "\[segments\]"
puts $handle [format "%-6s %-6s %-22s %-6s %-7s %s" chain order segment phase flops "first and last flop"]
dict for {chain entry} $chains {
  set order 0
  foreach segment [lindex $entry 0] {
    lassign $segment name column length first last
    puts $handle [format "%-6d %-6d %-22s %-6d %-7d %s %s" $chain $order $name [expr {3 - $column}] $length $first $last]
    incr order
  }
}
close $handle
utl::info FLW 189 [format "%d chains of %d to %d flops, written to %s" $scan_chains $shortest $longest $out_file]
odb::dbDatabase_destroy $slice_db
