# ============================================================================
# odb_fault.tcl : database copies that break a cell mix or layout target
# ============================================================================
# openroad -no_init -exit tests/cases/odb_fault.tcl, with FAULT, ODB and
# OUT set. FAULT is one of
#   slvt     every third logic cell swapped for its SLVT twin
#   hold     hold buffers named as hold repair names them, 10% of the area
#   cells    buffers of 10% of the die area, unplaced
#   channel  the slices east of u_slice_0 and u_slice_4 moved 5 um east

read_db $::env(ODB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lappend cells $inst
  }
  return $cells
}

switch $::env(FAULT) {
  slvt {
    set swapped 0
    set index 0
    foreach inst [logic_cells] {
      if {[incr index] % 3 || [$inst isDoNotTouch]} continue
      set name [[$inst getMaster] getName]
      set twin [$db findMaster [regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL]]
      if {$twin ne "NULL" && $twin ne [$inst getMaster]} {
        $inst swapMaster $twin
        incr swapped
      }
    }
    puts "swapped $swapped cells to SLVT"
  }
  hold {
    set area 0.0
    foreach inst [logic_cells] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set buffer [$db findMaster HB4xp67_ASAP7_75t_R]
    set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
    set count [expr {int(0.10 * $area / $buffer_area)}]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbInst_create $block $buffer hold[expr {900000 + $index}]
    }
    puts "added $count hold buffers"
  }
  cells {
    set buffer [$db findMaster BUFx4_ASAP7_75t_R]
    set die [$block getDieArea]
    set count [expr {int(0.10 * [$die dx] * [$die dy] / ([$buffer getWidth] * [$buffer getHeight]))}]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbInst_create $block $buffer extra_$index
    }
    puts "added $count buffers"
  }
  channel {
    foreach name {u_slice_1 u_slice_2 u_slice_3 u_slice_5 u_slice_6 u_slice_7} {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + 5 * $dbu}] $y
      $inst setPlacementStatus $status
    }
    puts "moved six slices 5 um east"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
write_db $::env(OUT)
