# ============================================================================
# 5_cts.tcl : rdu_slice clock tree, bank clocks and timing repair
# ============================================================================

source flow/common/openroad.tcl
source flow/slice/settings.tcl
source flow/slice/closure.tcl

read_repair_corners
read_db $build_dir/4_place.odb
require_legal_banks [notch_box]

read_mode_sdc flow
set_repair_parasitics
set_cell_choices

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_port_net [[$block findBTerm clk] getNet]

# ---------------------------------------------------------------------------
# Bank clock pins off the tree
# ---------------------------------------------------------------------------
# The tree builder would give the banks a macro tree of their own, with an
# arrival unrelated to the registers. They are joined to the register tree
# after it is built, early by the lead that covers their input hold.
set bank_clock_pins {}
foreach bank [bank_instances] {
  foreach pin {rclk wclk} {
    set iterm [$bank findITerm $pin]
    if {[$iterm getNet] ne $clock_port_net} {
      utl::error FLW 61 "[$bank getName]/$pin is not on the clock port net"
    }
    $iterm disconnect
    lappend bank_clock_pins $iterm
  }
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# The tree is legalized before its branches are measured. Measured at the
# builder's own places, the balance was lost by 20 ps in legalization.
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Tree queries
# ---------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock gate above a register clock pin, or "" for an ungated register
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} {
      utl::error FLW 62 "clock path through [$inst getName] ($master)"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Nets of the ungated tree, from the port through tree buffers only
proc ungated_tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $nets} {
        lappend nets $output
        lappend queue $output
      }
    }
  }
  return $nets
}

proc net_arrival {net {corner slow}} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0.0
  }
  return [clock_pin_arrival [get_pins [$driver getName]] $corner]
}

proc pins_arrival {names {corner slow}} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach name $names {
    set arrival [clock_pin_arrival [get_pins $name] $corner]
    if {$arrival eq ""} {
      utl::error FLW 60 "no clock arrival at $name in corner $corner"
    }
    lappend arrivals $arrival
  }
  return [mean $arrivals]
}

# Moves clock input pins to the net of the ungated tree where the pins that
# measure names arrive within tolerance of target at one corner, or else
# closest to it. The delay from the tap to those pins is estimated first
# and then measured on each try.
proc retap {inputs measure corner target tolerance stage_delay} {
  global clock_port_net
  set candidates {}
  foreach net [ungated_tree_nets $clock_port_net] {
    lappend candidates [list $net [net_arrival $net $corner]]
  }
  set tried {}
  for {set try 0} {$try < 5} {incr try} {
    set best ""
    foreach candidate $candidates {
      lassign $candidate net arrival
      if {[dict exists $tried $net]} continue
      set error [expr {abs($arrival + $stage_delay - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $candidate
        set best_error $error
      }
    }
    lassign $best net arrival
    connect_inputs $inputs $net
    set reached [pins_arrival $measure $corner]
    dict set tried $net [expr {abs($reached - $target)}]
    set stage_delay [expr {$reached - $arrival}]
    if {abs($reached - $target) <= $tolerance} break
  }
  set net [lindex [lsort -real -stride 2 -index 1 $tried] 0]
  connect_inputs $inputs $net
  return [list $net [pins_arrival $measure $corner]]
}

proc connect_inputs {inputs net} {
  foreach input $inputs {
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    odb::dbITerm_connect $input $net
  }
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Gated branches
# ---------------------------------------------------------------------------
# Register clock pins below each gate, "" for the ungated registers
set members {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] eq $bank_master} continue
  set name [get_full_name $pin]
  dict lappend members [gate_above [sta::sta_to_db_pin $pin]] $name
}

proc branch_arrivals {{corner slow}} {
  global members
  set means {}
  dict for {gate names} $members {
    dict set means $gate [pins_arrival $names $corner]
  }
  return $means
}

# ---------------------------------------------------------------------------
# Bank clocks
# ---------------------------------------------------------------------------
# The banks are hung on the tree before the branches are balanced, as their
# buffers load the trunk net that they tap and delay every branch below it.
# Each bank clock pin loads 25 fF, so every bank gets a buffer of its own
# beside its two clock pins.
set bank_buffer_master [[ord::get_db] findMaster $bank_clock_buffer]
set bank_buffers {}
foreach {read_clock write_clock} $bank_clock_pins {
  set x 0
  set y 0
  foreach iterm [list $read_clock $write_clock] {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 4}]
    incr y [expr {([$box yMin] + [$box yMax]) / 4}]
  }
  set index [llength $bank_buffers]
  set buffer [odb::dbInst_create $block $bank_buffer_master bank_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block bank_clock_$index]
  $net setSigType CLOCK
  odb::dbITerm_connect [$buffer findITerm Y] $net
  odb::dbITerm_connect $read_clock $net
  odb::dbITerm_connect $write_clock $net
  lappend bank_buffers $buffer
}
detailed_placement

# The banks take the tap that brings them nearest their lead at the fast
# corner, where their 50 ps input hold binds. Their wire does not speed up
# with the cells, so a lead set at SS shrank to 12 ps at FF. The lead is
# taken from the latest branch, where the balance below brings them all.
set bank_target [expr {[tcl::mathfunc::max {*}[dict values [branch_arrivals fast]]] - \
  $bank_clock_lead}]
set bank_pin_names [lmap iterm $bank_clock_pins {$iterm getName}]
lassign [retap [lmap buffer $bank_buffers {$buffer findITerm A}] $bank_pin_names fast \
  $bank_target 5.0 25.0] tap_net bank_mean
utl::info FLW 64 [format "banks on %s: %.1f ps, target %.1f ps" \
  [$tap_net getName] $bank_mean $bank_target]

# ---------------------------------------------------------------------------
# Branch balance
# ---------------------------------------------------------------------------
# The builder balances the gated branches against the ungated registers in
# steps of about 20 ps and misjudges a gate's own delay, which left 50 ps
# between branches. Every branch is brought to the latest one by buffers
# ahead of its gate, each put in only where it brings the branch nearer.
set means [branch_arrivals]
set late [tcl::mathfunc::max {*}[dict values $means]]
set step 20.0
set branch_buffers {}
for {set pass 0} {$pass < 4} {incr pass} {
  set early {}
  dict for {gate arrival} $means {
    if {$gate ne "" && $late - $arrival > 0.6 * $step} {
      lappend early $gate
    }
  }
  utl::info FLW 65 [format "pass %d: branch means %.1f to %.1f ps, %d early" $pass \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
    [llength $early]]
  if {![llength $early]} break
  foreach gate $early {
    set inst [$block findInst $gate]
    lassign [$inst getLocation] x y
    set name clock_branch_delay_[llength $branch_buffers]
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $gate/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    lappend branch_buffers $name
  }
  detailed_placement
  estimate_parasitics -placement
  set previous $means
  set means [branch_arrivals]
  set gains {}
  foreach gate $early {
    lappend gains [expr {[dict get $means $gate] - [dict get $previous $gate]}]
  }
  set step [mean $gains]
}
utl::info FLW 63 "gated branches: [llength $branch_buffers] delay buffers"

# Repair must leave the hand-made parts of the tree alone. Their supplies
# are joined first, as global_connect skips cells marked so.
global_connect
set_dont_touch [get_cells [concat $branch_buffers [lmap buffer $bank_buffers {$buffer getName}]]]

# ---------------------------------------------------------------------------
# Timing repair, slow and fast corners
# ---------------------------------------------------------------------------
read_propagated_sdc flow
require_constrained 5_cts
estimate_parasitics -placement

repair_design

# SLVT is offered to setup repair alone, so it lands on failing paths only.
unset_dont_use [get_lib_cells $slvt_cells]
repair_timing -setup -setup_margin $setup_margin
set_dont_use [get_lib_cells $slvt_cells]

# The platform bars the delay cells. Most hold misses are scan shift paths
# short by a few ps, where HB2 gives 40% more delay than a buffer of the
# same area and wastes less than the larger delay cells.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]

detailed_placement
check_placement -verbose
require_legal_banks [notch_box]
global_connect
require_connected_supplies

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement

set report_file $build_dir/5_cts.timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_worst_paths $build_dir/5_cts.paths.rpt 30

set handle [open $build_dir/5_cts.clock.rpt w]
puts $handle [format "%-60s %9s %9s" branch slow_ps fast_ps]
dict for {gate names} $members {
  set label [expr {$gate eq "" ? "(ungated)" : $gate}]
  puts $handle [format "%-60s %9.1f %9.1f" $label [pins_arrival $names slow] \
    [pins_arrival $names fast]]
}
foreach corner {slow fast} {
  set banks [pins_arrival $bank_pin_names $corner]
  set registers [mean [dict values [register_arrivals $corner]]]
  puts $handle [format "%-60s %9.1f" "bank clock pins, $corner" $banks]
  puts $handle [format "%-60s %9.1f" "bank lead on the register mean, $corner" \
    [expr {$registers - $banks}]]
}
puts $handle "bank tap net [$tap_net getName]"
puts $handle "branch delay buffers [llength $branch_buffers]"
close $handle

write_stage_metrics 5_cts
save_stage 5_cts
