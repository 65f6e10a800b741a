# ============================================================================
# 3_pdn.tcl : sternway_rdu power grid, bump lattice and supply sources
# ============================================================================

source flow/common/openroad.tcl
source flow/top/settings.tcl

read_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set die [$block getDieArea]

# ---------------------------------------------------------------------------
# Standard cell grid and mesh
# ---------------------------------------------------------------------------
# The port strips are lower than a strap pitch, so the horizontal pairs of
# M6 and of the M8 mesh are laid from the middle of the south strip to the
# middle of the north strip, with their pitch stretched to a whole number
# of pitches between the two, never below the nominal pitch. Each strip
# then holds one pair of each.
set strip_low  [microns [$die yMax]]
set strip_high 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set strip_low  [expr {min($strip_low, [microns [[$inst getBBox] yMin]])}]
  set strip_high [expr {max($strip_high, [microns [[$inst getBBox] yMax]])}]
}
set south_middle [expr {$strip_low / 2}]
set north_middle [expr {($strip_high + [microns [$die yMax]]) / 2}]

# Pitch and offset, the VDD strap centre, of pairs centred on both strips
proc strip_pairs {width spacing pitch} {
  global south_middle north_middle dbu
  set span [expr {$north_middle - $south_middle}]
  set count [expr {max(1, int($span / $pitch))}]
  set stretched [expr {round($span / $count * $dbu) / double($dbu)}]
  set offset [expr {$south_middle - ($width + $spacing) / 2}]
  return [list -pitch $stretched -offset [format %.3f $offset]]
}

# Offset of vertical pairs centred across the die, so the last pair before
# the east edge is whole and the rails at the row ends are fed on both sides.
# The pairs keep pair_edge_clearance from the east and west edges: their M2
# to M5 via stacks put M4 pads under each strap, and the side port pins lie
# on M4 along those edges. A pair 0.09 um from the east edge left 22 markers
# between its via pads and the port pins (run 011).
proc centred_pairs {width spacing pitch} {
  global die dbu pair_edge_clearance
  set die_width [expr {double([$die xMax]) / $dbu}]
  set pair [expr {2 * $width + $spacing}]
  set count [expr {int(($die_width - $pair - 2 * $pair_edge_clearance) / $pitch)}]
  set margin [expr {($die_width - $pair - $count * $pitch) / 2}]
  return [list -pitch $pitch -offset [format %.3f [expr {$margin + $width / 2}]]]
}

# M1 to M6 repeat the slice grid, with the M5 pairs centred and the M6
# pitch stretched as above. The M9 straps are the block's supply pins,
# where the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 {*}[centred_pairs 0.12 0.072 5.4]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 {*}[strip_pairs 0.288 0.096 5.4]
# M7 pairs come twice as often as in the slice, so every channel between
# slices holds at least one whole pair.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing \
  {*}[strip_pairs $m8_width $m8_spacing $m8_pitch]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default M6-M7 via array breaks the V6 spacing rule of the deck.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# The default M8-M9 via array breaks the V8 rules of the deck.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------
# The slice supply pins are its M7 straps, joined by the M8 mesh above. The
# grid keeps half the rows' distance from the slices, so the straps still
# reach the outermost rail of the rows beside them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# ---------------------------------------------------------------------------
# Bank clusters
# ---------------------------------------------------------------------------
# The banks sit inside the slice, so their cluster is read from the slice
# floorplan and carried into each slice's place and orientation.
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(SLICE_FLOORPLAN)
set slice_block [[$slice_db getChip] getBlock]
set master [[ord::get_db] findMaster $slice_master]
set slice_die [$slice_block getDieArea]
if {[$slice_die dx] != [$master getWidth] || [$slice_die dy] != [$master getHeight]} {
  utl::error FLW 125 "the slice floorplan and the slice abstract differ in size"
}
set cluster {}
foreach inst [$slice_block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set box [$inst getBBox]
  if {$cluster eq ""} {
    set cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $cluster x0 y0 x1 y1
    set cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                   [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
odb::dbDatabase_destroy $slice_db
if {$cluster eq ""} {
  utl::error FLW 120 "no $bank_master instance in $::env(SLICE_FLOORPLAN)"
}
lassign $cluster bank_x0 bank_y0 bank_x1 bank_y1

# Bank cluster of every slice in die coordinates, with its column
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set box [$inst getBBox]
  set column_x [$box xMin]
  if {[$inst getOrient] eq "R0"} {
    set low  [expr {[$box yMin] + $bank_y0}]
    set high [expr {[$box yMin] + $bank_y1}]
  } else {
    set low  [expr {[$box yMax] - $bank_y1}]
    set high [expr {[$box yMax] - $bank_y0}]
  }
  lappend bank_boxes [list $column_x [microns [expr {$column_x + $bank_x0}]] [microns $low] \
                        [microns [expr {$column_x + $bank_x1}]] [microns $high]]
}

set bank_file [open $build_dir/3_pdn.banks.tsv w]
puts $bank_file "x0_um\ty0_um\tx1_um\ty1_um"
foreach bank $bank_boxes {
  puts $bank_file [join [lmap value [lrange $bank 1 end] { format %.3f $value }] \t]
}
close $bank_file

# ---------------------------------------------------------------------------
# Bump lattice
# ---------------------------------------------------------------------------
# VDD and VSS alternate in a checkerboard. The offset of the lattice is the
# one that fits the most bumps on the die, then puts pads of both rails over
# the banks of the most columns, then the most pads over banks, and then
# leaves the most even margins at opposite edges.
set die [$block getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
set half_pad   [expr {$bump_pad / 2}]

proc bump_rail {column row} {
  return [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
}

proc lattice {x0 y0} {
  global bump_pitch half_pad die_width die_height
  set bumps {}
  for {set row 0} {$y0 + $row * $bump_pitch <= $die_height - $half_pad} {incr row} {
    set y [expr {$y0 + $row * $bump_pitch}]
    if {$y < $half_pad} continue
    for {set column 0} {$x0 + $column * $bump_pitch <= $die_width - $half_pad} {incr column} {
      set x [expr {$x0 + $column * $bump_pitch}]
      if {$x < $half_pad} continue
      lappend bumps [list [bump_rail $column $row] $x $y]
    }
  }
  return $bumps
}

# Pads over each column's banks, as {column,rail count}
proc rails_over_banks {bumps} {
  global bank_boxes half_pad
  set found {}
  foreach bank $bank_boxes {
    lassign $bank column x0 y0 x1 y1
    foreach bump $bumps {
      lassign $bump rail x y
      if {$x + $half_pad > $x0 && $x - $half_pad < $x1 && $y + $half_pad > $y0 && $y - $half_pad < $y1} {
        dict incr found $column,$rail
      }
    }
  }
  return $found
}

set columns [lsort -unique -integer [lmap bank $bank_boxes { lindex $bank 0 }]]
set best_score -1e12
set steps 100
for {set y_step 0} {$y_step < $steps} {incr y_step} {
  set y0 [expr {$y_step * $bump_pitch / $steps}]
  for {set x_step 0} {$x_step < $steps} {incr x_step} {
    set x0 [expr {$x_step * $bump_pitch / $steps}]
    set bumps [lattice $x0 $y0]
    set found [rails_over_banks $bumps]
    set both 0
    foreach column $columns {
      if {[dict exists $found $column,VDD] && [dict exists $found $column,VSS]} {
        incr both
      }
    }
    set xs [lmap bump $bumps { lindex $bump 1 }]
    set ys [lmap bump $bumps { lindex $bump 2 }]
    set uneven [expr {abs($die_width - [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                      + abs($die_height - [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set score [expr {1e6 * [llength $bumps] + 1000 * $both
                     + 10 * [tcl::mathop::+ 0 {*}[dict values $found]] - $uneven}]
    if {$score > $best_score} {
      set best_score $score
      set lattice_x $x0
      set lattice_y $y0
      set best_both $both
    }
  }
}
set bumps [lattice $lattice_x $lattice_y]
set found [rails_over_banks $bumps]
utl::info FLW 121 [format "bump lattice at (%.2f, %.2f) um, %d bumps, both rails over the banks of %d of %d columns" \
  $lattice_x $lattice_y [llength $bumps] $best_both [llength $columns]]
set index 0
foreach column $columns {
  set vdd [expr {[dict exists $found $column,VDD] ? [dict get $found $column,VDD] : 0}]
  set vss [expr {[dict exists $found $column,VSS] ? [dict get $found $column,VSS] : 0}]
  utl::info FLW 122 "column $index: $vdd VDD and $vss VSS bumps over its banks"
  incr index
}

# ---------------------------------------------------------------------------
# Supply sources
# ---------------------------------------------------------------------------
# Each bump feeds its rail where that rail's M9 straps cross its M8 straps
# under the pad, which is where the mesh has a node.
proc strap_boxes {net layer_name} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

set source_file [open $build_dir/3_pdn.sources.toml w]
puts $source_file "# Generated by flow/top/3_pdn.tcl from the bump lattice at ([format %.2f $lattice_x], [format %.2f $lattice_y]) um"
puts $source_file "\[power\]"
set bump_file [open $build_dir/3_pdn.bumps.tsv w]
puts $bump_file "rail\tx_um\ty_um\tpoints"
set unfed 0
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set verticals   [strap_boxes $net M9]
  set horizontals [strap_boxes $net M8]
  set points {}
  foreach bump $bumps {
    lassign $bump bump_rail x y
    if {$bump_rail ne $rail} continue
    set count 0
    foreach vertical $verticals {
      lassign $vertical vx0 vy0 vx1 vy1
      set px [microns [expr {($vx0 + $vx1) / 2}]]
      if {abs($px - $x) > $half_pad} continue
      foreach horizontal $horizontals {
        lassign $horizontal hx0 hy0 hx1 hy1
        set py [microns [expr {($hy0 + $hy1) / 2}]]
        if {abs($py - $y) > $half_pad} continue
        set px_dbu [expr {($vx0 + $vx1) / 2}]
        set py_dbu [expr {($hy0 + $hy1) / 2}]
        if {$py_dbu < $vy0 || $py_dbu > $vy1 || $px_dbu < $hx0 || $px_dbu > $hx1} continue
        lappend points [format {["M9", %.3f, %.3f]} $px $py]
        incr count
      }
    }
    puts $bump_file [format "%s\t%.3f\t%.3f\t%d" $rail $x $y $count]
    if {!$count} {
      incr unfed
    }
  }
  puts $source_file "sources.$rail = \[\n  [join $points ",\n  "]\n\]"
}
close $source_file
close $bump_file
if {$unfed} {
  utl::warn FLW 123 "$unfed bumps lie over no strap crossing of their rail and feed nothing"
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
require_connected_supplies
check_power_grid -net VDD -error_file $build_dir/3_pdn.VDD.rpt
check_power_grid -net VSS -error_file $build_dir/3_pdn.VSS.rpt

save_stage 3_pdn
