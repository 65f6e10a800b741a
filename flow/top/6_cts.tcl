# ============================================================================
# 6_cts.tcl : sternway_rdu clock trees, balancing and timing repair
# ============================================================================

source flow/common/openroad.tcl
source flow/top/settings.tcl
source flow/top/closure.tcl

read_top_corners
read_db $build_dir/5_scan.odb
read_mode_sdc func
set_top_parasitics
set_cell_choices

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc mux_instance {column} {
  global block
  set name [expr {$column eq "axi" ? "u_test_ctrl.u_axi_mux.u_mux" : "u_test_ctrl.u_column_mux_$column.u_mux"}]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 170 "no clock mux $name"
  }
  return $inst
}

# ---------------------------------------------------------------------------
# Clock muxes
# ---------------------------------------------------------------------------
# In the test modes the AXI domain and column 3 share phase 0 from the
# clk_test port. The AXI mux sits beside the column 3 mux, so both take
# that phase over the same wire.
# The tree builder moves the muxes to their sinks, which took the AXI mux
# 290 um east, so they are held where placement put them.
set muxes [lmap column {0 1 2 3 axi} {mux_instance $column}]
set mux_places {}
foreach mux $muxes {
  $mux setPlacementStatus FIRM
  lappend mux_places [$mux getLocation]
}
set axi_mux [mux_instance axi]

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The builder takes the slices' insertion delay from their views, and
# builds one tree behind each column mux and one behind the AXI mux.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach mux $muxes place $mux_places {
  if {[$mux getLocation] ne $place} {
    utl::error FLW 174 "[$mux getName] moved from $place to [$mux getLocation]"
  }
}

# ---------------------------------------------------------------------------
# Mux outputs and the latency balancer's root chains
# ---------------------------------------------------------------------------
# Each mux (AO22x2) drives the first wire of its tree itself. In run 012 the
# column 3 mux drove 28 fF with 229 ps of slew at SS, and the mux and the
# buffer after it took 182 ps. The tree builder's latency balancing then put
# chains of delay buffers ahead of the other muxes, and the whole tree grew
# to about 860 ps at SS, so that the 5% derate on the clock paths took about
# 90 ps of every port path's window. A root buffer now goes beside each mux
# output, and the chains ahead of the muxes are taken out: the columns are
# balanced below, at the muxes' functional inputs.
proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Joins a buffer's loads to its input net and removes it.
proc bypass_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output [$inst findITerm Y]
  set output_net [$output getNet]
  foreach iterm [$output_net getITerms] {
    if {$iterm eq $output} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

set mux_buffers {}
set bypassed 0
foreach mux $muxes {
  set output [$mux findITerm Y]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $loads]} {
    utl::error FLW 175 "[$mux getName] drives no clock loads"
  }
  set box [$output getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins $loads \
    -location [list $x $y] -buffer_name mux_clock_buffer -net_name mux_clock]
  lappend mux_buffers [get_full_name $buffer]

  set net [[$mux findITerm B1] getNet]
  while 1 {
    set driver [driver_of_net $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[$inst findITerm A] eq "NULL"} break
    set net [[$inst findITerm A] getNet]
    if {[string match delaybuf_* [$inst getName]]} {
      bypass_buffer $inst
      incr bypassed
    }
  }
}
utl::info FLW 176 "[llength $mux_buffers] mux output buffers; $bypassed delay buffers taken out ahead of the muxes"
# The column 3 mux buffer then drove a long wire to its tree's root: 93 ps
# at FF and 88 at SS, so that the column, balanced at SS, came 43 ps late
# at FF. Clock wires are buffered to a shorter length, so that each column
# is made of cells and short wires alike.
repair_clock_nets -max_wire_length 80
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Slice clock pins
# ---------------------------------------------------------------------------
# The builder drives each slice clock pin over a long leaf wire, which left
# 260 ps of slew at the pin. Every slice gets a buffer beside its pin.
set slice_clock_buffers {}
foreach pin [slice_clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [list $pin] \
    -location [list $x $y] -buffer_name slice_clock_buffer -net_name slice_clock]
  lappend slice_clock_buffers [get_full_name $buffer]
}
estimate_parasitics -placement
write_clock_report $build_dir/6_cts.built.clock.rpt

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

# Whether a net leads to a slice clock pin through tree cells
proc reaches_slice {net} {
  global slice_master
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq $slice_master} {
        return 1
      }
      if {[$master isSequential]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return 0
}

set slice_insertion_slow [slice_register_latency $::env(SLICE_LIB)]

# Mean slow arrival of the top registers and the slice registers behind
# each column, and of the AXI registers
proc column_means {} {
  global slice_insertion_slow
  set groups [group_arrivals slow $slice_insertion_slow]
  set means {}
  dict for {group values} $groups {
    dict set means $group [mean $values]
  }
  return $means
}

proc pin_arrival {inst_name pin_name} {
  sta::worst_slack_cmd max
  return [clock_pin_arrival [get_pins $inst_name/$pin_name] slow]
}

# Puts count delay buffers in series ahead of the given input pins. Pins on
# different nets get a chain each. Returns the new buffer names.
set delay_buffers {}
proc add_delay {iterms count label} {
  global delay_buffer delay_buffers dbu
  set groups {}
  foreach iterm $iterms {
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set added {}
  for {set index 0} {$index < $count} {incr index} {
    foreach group [dict values $groups] {
      set first [lindex $group 0]
      set box [$first getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set name clock_delay_${label}_[llength $delay_buffers]
      set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      # insert_buffer appends a number to the names it is given.
      set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net]
      lappend delay_buffers [get_full_name $buffer]
      lappend added [get_full_name $buffer]
    }
  }
  estimate_parasitics -placement
  return $added
}

# Delays pins until the measured arrival gains the wanted amount: one
# buffer to learn its delay, the estimated rest, then single steps.
proc delay_by {iterms wanted measure label} {
  global balance_tolerance
  if {$wanted <= $balance_tolerance} {
    utl::info FLW 171 [format "%s: within %.1f ps" $label $wanted]
    return 0
  }
  set before [eval $measure]
  add_delay $iterms 1 $label
  set step [expr {max(1.0, [eval $measure] - $before)}]
  set rest [expr {int(round(($wanted - $step) / $step))}]
  if {$rest > 0} {
    add_delay $iterms $rest $label
  }
  set gained [expr {[eval $measure] - $before}]
  set added [expr {1 + max(0, $rest)}]
  while {$wanted - $gained > $balance_tolerance && $added < 60} {
    add_delay $iterms 1 $label
    set gained [expr {[eval $measure] - $before}]
    incr added
  }
  utl::info FLW 171 [format "%s: %d delay buffers, %.1f ps of %.1f ps" $label $added $gained $wanted]
  return $added
}

# ---------------------------------------------------------------------------
# Slices against the top registers, per column
# ---------------------------------------------------------------------------
# Behind each column mux, the tree to the slices and the tree to the top
# registers are brought to the same register arrival. The earlier side is
# delayed at its own loads of the mux output net, so the balance holds in
# every mode.
# The tree's root buffers below the mux are shared, and a branch may hold
# both sides (column 2 once the mux had its buffer). The two sides are told
# apart at the first loads whose subtrees hold only slices or only top
# registers; a load whose subtree holds both is followed down.
proc output_net {inst} {
  foreach candidate [$inst getITerms] {
    if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
      return [$candidate getNet]
    }
  }
  return ""
}

# Whether a net leads to a top register (or a clock gate) through tree cells
proc reaches_register {net} {
  global slice_master
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq $slice_master} continue
      if {[$master isSequential]} {
        return 1
      }
      set output [output_net $inst]
      if {$output ne ""} {
        lappend queue $output
      }
    }
  }
  return 0
}

# Returns the slice-side and register-side loads below a net.
proc split_sides {net} {
  global slice_master
  set slice_side {}
  set register_side {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $slice_master} {
      lappend slice_side $iterm
      continue
    }
    set output [output_net $inst]
    if {$output eq "" || [[$inst getMaster] isSequential]} {
      lappend register_side $iterm
      continue
    }
    set to_slice [reaches_slice $output]
    set to_register [reaches_register $output]
    if {$to_slice && $to_register} {
      lassign [split_sides $output] slices registers
      lappend slice_side {*}$slices
      lappend register_side {*}$registers
    } elseif {$to_slice} {
      lappend slice_side $iterm
    } else {
      lappend register_side $iterm
    }
  }
  return [list $slice_side $register_side]
}

for {set column 0} {$column < 4} {incr column} {
  set mux [mux_instance $column]
  lassign [split_sides [[$mux findITerm Y] getNet]] slice_side register_side
  set means [column_means]
  set top    [dict get $means "top $column"]
  set slices [dict get $means "slice registers $column"]
  utl::info FLW 172 [format "column %d: top registers %.1f ps, slice registers %.1f ps, %d and %d loads" \
    $column $top $slices [llength $register_side] [llength $slice_side]]
  if {![llength $slice_side] || ![llength $register_side]} {
    utl::error FLW 173 "column $column: the slices and top registers share one branch of the tree"
  }
  if {$top < $slices} {
    delay_by $register_side [expr {$slices - $top}] \
      "dict get \[column_means\] {top $column}" column_${column}_registers
  } else {
    delay_by $slice_side [expr {$top - $slices}] \
      "dict get \[column_means\] {slice registers $column}" column_${column}_slices
  }
}

# ---------------------------------------------------------------------------
# Columns against each other
# ---------------------------------------------------------------------------
# The core clock enters each column mux on B1, which only the functional
# clock passes. The columns are brought to the latest one there.
proc column_mean {column} {
  set means [column_means]
  return [mean [list [dict get $means "top $column"] [dict get $means "slice registers $column"]]]
}

set column_arrivals {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_arrivals [column_mean $column]
}
set latest [tcl::mathfunc::max {*}$column_arrivals]
for {set column 0} {$column < 4} {incr column} {
  set pin [[mux_instance $column] findITerm B1]
  delay_by [list $pin] [expr {$latest - [lindex $column_arrivals $column]}] \
    "column_mean $column" column_${column}_root
}

# ---------------------------------------------------------------------------
# AXI clock
# ---------------------------------------------------------------------------
# clk_axi meets clk_core at the registers that pass job settings and
# events. Behind the muxes, the AXI tree is first made as long as the
# column 3 tree, which holds phase 0 together in the test modes. The rest
# goes on the functional input of the AXI mux.
proc tree_depth {column} {
  set means [column_means]
  set group [expr {$column eq "axi" ? "top axi" : "top $column"}]
  set inst [[mux_instance $column] getName]
  return [expr {[dict get $means $group] - [pin_arrival $inst Y]}]
}

set axi_net [[$axi_mux findITerm Y] getNet]
set axi_loads {}
foreach iterm [$axi_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend axi_loads $iterm
  }
}
delay_by $axi_loads [expr {[tree_depth 3] - [tree_depth axi]}] "tree_depth axi" axi_tree

proc axi_offset {} {
  set means [column_means]
  return [expr {[dict get $means "top axi"] - [dict get $means "top 3"]}]
}
delay_by [list [$axi_mux findITerm B1]] [expr {-[axi_offset]}] \
  {expr {[axi_offset]}} axi_root

# ---------------------------------------------------------------------------
# Late registers
# ---------------------------------------------------------------------------
# The builder leaves a few registers far from their column's leaves: in run
# 018 u_drain.u_merge_0.priority_mask[1]_reg sat 87 um west of column 0's
# tree root behind two wire-repair buffers, 100 ps after the column's mean,
# and set the core spread (146.4 ps at SS against the 100 ps limit). Each top
# register later than its column's mean by more than late_register_margin
# gets a buffer of its own beside its clock pin, fed from the tree net above
# it whose driver's arrival plus the estimated wire delay to the register
# comes nearest the column's mean. The walk stops at the column's clock mux,
# so every tap lies behind the mux and the register keeps its column's phase
# in the test modes. On a copy of run 018's tree database this took the
# spread from 149.5 to 94.1 ps at SS (runs/018-top-on-slice-017.rst).
set late_register_margin 40.0
set tap_ps_per_um        0.9
set tap_buffer_delay_ps  20.0

proc iterm_centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The tree net above a register whose estimated arrival at the register
# comes nearest the wanted one, as {net driver_name arrival distance}
proc nearest_tap {iterm wanted} {
  global tap_ps_per_um tap_buffer_delay_ps
  lassign [iterm_centre $iterm] x y
  set net [$iterm getNet]
  set best ""
  set best_error ""
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match u_test_ctrl.* [$inst getName]]} break
    set arrival [clock_pin_arrival [get_pins [$inst getName]/[[$driver getMTerm] getName]] slow]
    if {$arrival eq ""} break
    lassign [iterm_centre $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set estimate [expr {$arrival + $tap_buffer_delay_ps + $tap_ps_per_um * $distance}]
    set error [expr {abs($estimate - $wanted)}]
    if {$best_error eq "" || $error < $best_error} {
      set best_error $error
      set best [list $net [$inst getName] $arrival $distance]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $best
}

sta::worst_slack_cmd max
set column_registers {}
foreach pin [top_register_pins] {
  set column [pin_column $pin]
  if {$column ni {0 1 2 3}} continue
  set arrival [clock_pin_arrival $pin slow]
  if {$arrival eq ""} continue
  dict lappend column_registers $column [list $arrival $pin]
}
set late_registers {}
dict for {column rows} $column_registers {
  set column_mean [mean [lmap row $rows {lindex $row 0}]]
  foreach row $rows {
    if {[lindex $row 0] > $column_mean + $late_register_margin} {
      lappend late_registers [list {*}$row $column_mean]
    }
  }
}
set tap_buffers {}
set buffer_master [[ord::get_db] findMaster $clock_buffer]
foreach late $late_registers {
  lassign $late arrival pin column_mean
  set iterm [sta::sta_to_db_pin $pin]
  set tap [nearest_tap $iterm $column_mean]
  if {$tap eq ""} {
    utl::error FLW 177 "no tree net above [get_full_name $pin]"
  }
  lassign $tap tap_net tap_driver tap_arrival distance
  set index [llength $tap_buffers]
  set buffer [odb::dbInst_create $block $buffer_master late_clock_buffer_$index]
  set net [odb::dbNet_create $block late_clock_$index]
  $net setSigType CLOCK
  lassign [iterm_centre $iterm] x y
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap_net
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  lappend tap_buffers [$buffer getName]
  utl::info FLW 178 [format "%s: %.1f ps against the column's %.1f ps, fed from %s (%.1f ps, %.1f um away)" \
    [get_full_name $pin] $arrival $column_mean $tap_driver $tap_arrival $distance]
}
global_connect
estimate_parasitics -placement
if {[llength $tap_buffers]} {
  repair_clock_nets -max_wire_length 80
  estimate_parasitics -placement
}
utl::info FLW 179 "[llength $tap_buffers] late registers fed from earlier tree nets"

write_clock_report $build_dir/6_cts.balanced.clock.rpt

# Repair leaves the balancing buffers alone. Their supplies are joined
# first, as global_connect skips cells marked so.
global_connect
set_dont_touch [get_cells [concat $mux_buffers $slice_clock_buffers $delay_buffers $tap_buffers]]
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing repair, slow and fast corners
# ---------------------------------------------------------------------------
read_propagated_sdc func
require_constrained 6_cts
estimate_parasitics -placement

set held_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $held_inputs
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 $held_inputs

# SLVT is offered to setup repair alone, so it lands on failing paths only.
unset_dont_use [get_lib_cells $slvt_cells]
repair_timing -setup -setup_margin $setup_margin
set_dont_use [get_lib_cells $slvt_cells]

# The platform bars the delay cells, which hold repair needs.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]

detailed_placement
check_placement -verbose
global_connect
require_connected_supplies

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
write_stage_reports 6_cts
save_stage 6_cts
