# ============================================================================
# top_abstract.tcl : sternway_rdu abstract for the chip
# ============================================================================

source flow/common/openroad.tcl

read_db $build_dir/8_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------
# The M9 straps are the top's supply pins, where the bumps land. The lower
# straps also end in pins at the die edge, which are left out so that the
# chip feeds the block through its bumps alone.
set supply_layer M9
set supply_level [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 310 "no $name port on the top"
  }
  set kept 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $supply_layer} {
        incr kept
      } else {
        odb::dbBox_destroy $box
      }
    }
  }
  if {!$kept} {
    utl::error FLW 311 "$name has no pin on $supply_layer"
  }
}

# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------
# The notches belong to the cluster's mesh routers on every layer, so they
# are cut out of the covered layers below. They are the obstructions on M1;
# the gaps east of the east column's notches block M8 and M9 alone and stay
# covered. Pad is left open for the bumps.
set notches {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {[$layer getName] eq "M1"} {
    lappend notches [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[$layer getRoutingLevel] > $supply_level} {
    odb::dbObstruction_destroy $obstruction
  }
}
if {![llength $notches]} {
  utl::error FLW 312 "no notch obstructions in $build_dir/8_final.odb"
}

set lef_file $::env(HANDOFF_DIR)/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# ---------------------------------------------------------------------------
# Notches cut out
# ---------------------------------------------------------------------------
# Covering rectangle less the notches
proc carve {box holes} {
  lassign $box x0 y0 x1 y1
  set ys [list $y0 $y1]
  foreach hole $holes {
    lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
    if {$hole_y0 > $y0 && $hole_y0 < $y1} { lappend ys $hole_y0 }
    if {$hole_y1 > $y0 && $hole_y1 < $y1} { lappend ys $hole_y1 }
  }
  set ys [lsort -integer -unique $ys]
  set rects {}
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set cursor $x0
    foreach hole [lsort -integer -index 0 $holes] {
      lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
      if {$hole_y0 > $low || $hole_y1 < $high || $hole_x1 <= $cursor || $hole_x0 >= $x1} continue
      if {$hole_x0 > $cursor} {
        lappend rects [list $cursor $low $hole_x0 $high]
      }
      set cursor $hole_x1
    }
    if {$cursor < $x1} {
      lappend rects [list $cursor $low $x1 $high]
    }
  }
  return $rects
}

# Obstruction rectangles rewritten
set handle [open $lef_file r]
set lines [split [read $handle] "\n"]
close $handle

set out_lines {}
set in_obstructions 0
set carved 0
foreach line $lines {
  if {[regexp {^  OBS$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^  END$} $line]} {
    set in_obstructions 0
  }
  if {$in_obstructions && [regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x0 y0 x1 y1]} {
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    foreach rect [carve $box $notches] {
      set microns [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]
      lappend out_lines "${indent}RECT  [join $microns] ;"
    }
    incr carved
    continue
  }
  lappend out_lines $line
}
if {!$carved} {
  utl::error FLW 313 "no obstruction rectangles in $lef_file"
}

set handle [open $lef_file w]
puts -nonewline $handle [join $out_lines "\n"]
close $handle
utl::info FLW 314 "[llength $notches] notches cut from $carved covered layers of $lef_file"
