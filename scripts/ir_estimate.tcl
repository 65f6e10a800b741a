# ============================================================================
# ir_estimate.tcl : static drop of the top grid at the floorplan
# ============================================================================

source flow/top/settings.tcl

set build_dir $::env(BUILD_DIR)
set report    $build_dir/3_ir.rpt
set_thread_count $::env(THREADS)

read_db $build_dir/3_pdn.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Resistances
# ---------------------------------------------------------------------------
# The technology LEF has no resistance. Ohms a square are the kit's RC
# per micron at minimum width, and ohms a cut its via values. M8 and M9 have
# no kit value and take that of M7.
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2  V2 17.2  V3 17.2  V4 11.8  V5 11.8  V6 8.2   V7 8.2   V8 6.3
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# ---------------------------------------------------------------------------
# Load
# ---------------------------------------------------------------------------
# Each slice draws the standard load over its L and the bank load over its
# bank cluster. The top's own logic is not placed yet, so the standard load
# over each row is drawn through the taps and end caps of that row.
proc area_um2 {box} {
  global dbu
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

set handle [open $build_dir/3_pdn.banks.tsv r]
gets $handle
set bank_area 0.0
set bank_count 0
while {[gets $handle line] >= 0} {
  lassign $line x0 y0 x1 y1
  set bank_area [expr {$bank_area + ($x1 - $x0) * ($y1 - $y0)}]
  incr bank_count
}
close $handle
set bank_area [expr {$bank_area / $bank_count}]

set slices {}
set row_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $slice_master} {
    lappend slices $inst
  } elseif {[string match TAPCELL* [$master getName]]} {
    lappend row_cells $inst
  }
}

set master [[lindex $slices 0] getMaster]
set notch_area 0.0
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M9"} {
    set notch_area [expr {$notch_area + [area_um2 $box]}]
  }
}
set l_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu - $notch_area}]
set slice_watts [expr {1e-6 * ($load_density * ($l_area - $bank_area) + $bank_density * $bank_area)}]

set cells_at {}
foreach inst $row_cells {
  lassign [$inst getLocation] x y
  dict lappend cells_at $y [list $x $inst]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set members {}
  if {[dict exists $cells_at [$box yMin]]} {
    foreach entry [dict get $cells_at [$box yMin]] {
      lassign $entry x inst
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend members $inst
      }
    }
  }
  if {![llength $members]} {
    utl::error FLW 134 "row [$row getName] has no tap or end cap to draw its load"
  }
  set area [area_um2 $box]
  set row_area [expr {$row_area + $area}]
  foreach inst $members {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {1e-6 * $load_density * $area / [llength $members]}]
  }
}
set row_watts [expr {1e-6 * $load_density * $row_area}]

foreach inst $slices {
  psm::set_inst_power $inst [sta::cmd_scene] $slice_watts
}
set total_watts [expr {[llength $slices] * $slice_watts + $row_watts}]

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# The solver feeds a net over its pins, so the M9 pins become plain wires
# and the bump points become the only pins, as sign-off models them.
set sources {VDD {} VSS {}}
set handle [open $build_dir/3_pdn.sources.toml r]
set rail ""
while {[gets $handle line] >= 0} {
  if {[regexp {^sources\.(\w+)} $line -> rail]} continue
  foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $line] {
    dict lappend sources $rail [list $layer $x $y]
  }
}
close $handle

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply_volts : 0}]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  set half [expr {round($m9_width * $dbu / 2)}]
  foreach point [dict get $sources $net_name] {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Solve
# ---------------------------------------------------------------------------
set out [open $report w]
puts $out [format "%-28s %.3f um straps, pairs every %.2f um" "mesh M8" $m8_width $m8_pitch]
puts $out [format "%-28s %.3f um straps, pairs every %.2f um" "mesh M9" $m9_width $m9_pitch]
puts $out [format "%-28s %.2f mW each, %d slices" "slice load" [expr {1e3 * $slice_watts}] [llength $slices]]
puts $out [format "%-28s %.2f mW over %.0f um2 of rows" "top row load" [expr {1e3 * $row_watts}] $row_area]
puts $out [format "%-28s %.1f mW at %.2f V" "total load" [expr {1e3 * $total_watts}] $supply_volts]
set failed 0
foreach net_name {VDD VSS} {
  set voltage_file $build_dir/3_ir.$net_name.csv
  analyze_power_grid -net $net_name -voltage_file $voltage_file
  set supply [expr {$net_name eq "VDD" ? $supply_volts : 0}]
  set handle [open $voltage_file r]
  set header [split [gets $handle] ,]
  set column [lsearch $header Voltage]
  set worst 0.0
  set count 0
  while {[gets $handle line] >= 0} {
    set value [lindex [split $line ,] $column]
    if {![string is double -strict $value]} {
      utl::error FLW 130 "unreadable line in $voltage_file: $line"
    }
    set worst [expr {max($worst, abs($value - $supply))}]
    incr count
  }
  close $handle
  if {!$count} {
    utl::error FLW 131 "no instance voltages in $voltage_file"
  }
  set share [expr {100.0 * $worst / $supply_volts}]
  set verdict [expr {$share <= $top_drop_share ? "within" : "over"}]
  if {$share > $top_drop_share} {
    set failed 1
  }
  set line [format "%-28s %.2f mV, %.2f%% of supply, %s the %.1f%% share" \
    "drop $net_name" [expr {1e3 * $worst}] $share $verdict $top_drop_share]
  puts $out $line
  utl::info FLW 132 $line
}
close $out

if {$failed} {
  utl::error FLW 133 "static drop over the top's share, see $report"
}
