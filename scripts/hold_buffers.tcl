# ============================================================================
# hold_buffers.tcl : hold buffer share of the cell area of one level
# ============================================================================
# openroad -no_init -exit scripts/hold_buffers.tcl, with LEVEL and ODB set.
# A hold buffer is an instance that hold repair created, which it names
# hold<N>. The area counts standard cells without taps, fillers and decaps.

set limit_pct 8.0

proc fail {message} {
  puts "hold_buffers: FAIL: $message"
  exit 1
}

proc hold_buffers {level odb} {
  global limit_pct
  if {![file isfile $odb]} {
    fail "cannot run: missing $odb"
  }
  read_db $odb

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cell_area  0.0
  set hold_area  0.0
  set hold_count 0
  set other_delay_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      if {![regexp {^(HB|BUF)} $name]} {
        fail "[$inst getName] is named as a hold buffer but is a $name"
      }
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    } elseif {[string match HB* $name]} {
      incr other_delay_cells
    }
  }
  if {$cell_area == 0.0} {
    fail "cannot run: no standard cells in $odb"
  }

  # Delay cells under other names are listed, since an edit that names its
  # buffers differently would hide them from the rule.
  set share [expr {100.0 * $hold_area / $cell_area}]
  puts [format "%-6s %-20s cell area %8.1f um2, hold buffers %5d of %7.1f um2, other HB cells %d" \
    $level [file tail $odb] $cell_area $hold_count $hold_area $other_delay_cells]
  puts [format "FIGURE hold_buffers_%s_area_pct %.2f" $level $share]
  if {$share >= $limit_pct} {
    fail [format "%s: hold buffers %.2f%% of cell area, not under %.0f%%" $level $share $limit_pct]
  }
  puts [format "hold_buffers: PASS (%s %.2f%%, limit under %.0f%%)" $level $share $limit_pct]
}

foreach name {LEVEL ODB} {
  if {![info exists ::env($name)]} {
    fail "cannot run: $name is not set"
  }
}
if {[catch {hold_buffers $::env(LEVEL) $::env(ODB)} message]} {
  fail "cannot run: $message"
}
