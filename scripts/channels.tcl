# ============================================================================
# channels.tcl : top channels and final slice utilization
# ============================================================================
# openroad -no_init -exit scripts/channels.tcl, with SLICE_ODB and TOP_ODB
# set. The placed slice is held to its floorplan by check_floorplan.py;
# this script judges the final layouts.

source flow/slice/settings.tcl
set slice_utilization_low  $utilization_low
set slice_utilization_high $utilization_high
source flow/top/settings.tcl

set failures 0

proc fail {message} {
  global failures
  puts "channels: FAIL: $message"
  incr failures
}

proc open_block {variable} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
  set path $::env($variable)
  if {![file isfile $path]} {
    error "missing $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL"} {
    error "no design in $path"
  }
  return [[$db getChip] getBlock]
}

# ---------------------------------------------------------------------------
# Slice utilization over the L area
# ---------------------------------------------------------------------------
# Cells, taps and banks count. Fillers and decaps fill what is left and do
# not. The notch is the blockage in the south-east corner of the die.
proc slice_utilization {} {
  global slice_utilization_low slice_utilization_high
  set block [open_block SLICE_ODB]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set notch ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    error "no notch blockage in $::env(SLICE_ODB)"
  }

  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set l_area [expr {double([$die dx]) * [$die dy] -
                    double([$notch xMax] - [$notch xMin]) * ([$notch yMax] - [$notch yMin])}]
  set utilization [expr {100.0 * $used / $l_area}]
  set low  [expr {100 * $slice_utilization_low}]
  set high [expr {100 * $slice_utilization_high}]
  puts [format "slice  %-20s used %7.1f um2 of the L area of %7.1f um2: %.1f%% (window %.0f%% to %.0f%%)" \
    [file tail $::env(SLICE_ODB)] [expr {$used / $dbu / $dbu}] [expr {$l_area / $dbu / $dbu}] \
    $utilization $low $high]
  puts [format "FIGURE slice_utilization_pct %.1f" $utilization]
  if {$utilization < $low || $utilization > $high} {
    fail [format "slice utilization %.1f%% outside %.0f%% to %.0f%%" $utilization $low $high]
  }
}

# ---------------------------------------------------------------------------
# Top channels
# ---------------------------------------------------------------------------
# A channel is the gap between the outlines of two neighbouring slices in
# one row. Both rows must hold four slices.
proc top_channels {} {
  global slice_master channel_limit
  set block [open_block TOP_ODB]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set counts [lmap {y row} $rows {llength $row}]
  if {[llength $counts] != 2 || [lsort -unique $counts] ne 4} {
    error "expected two rows of four slices, found rows of [join $counts {, }]"
  }

  set channels {}
  dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    for {set index 1} {$index < [llength $row]} {incr index} {
      lassign [lindex $row [expr {$index - 1}]] -> west_end west_name
      lassign [lindex $row $index] east_start -> east_name
      set gap [expr {double($east_start - $west_end) / $dbu}]
      puts [format "top    %-20s channel %-10s to %-10s %6.2f um" \
        [file tail $::env(TOP_ODB)] $west_name $east_name $gap]
      lappend channels $gap
      if {$gap <= 0 || $gap > $channel_limit} {
        fail [format "channel between %s and %s is %.2f um, limit %.0f um" \
          $west_name $east_name $gap $channel_limit]
      }
    }
  }
  puts [format "FIGURE top_channel_max_um %.2f" [tcl::mathfunc::max {*}$channels]]
}

foreach check {slice_utilization top_channels} {
  if {[catch $check message]} {
    fail "cannot run $check: $message"
  }
}
if {$failures} {
  exit 1
}
puts "channels: PASS"
