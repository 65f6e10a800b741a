# ============================================================================
# vt_share.tcl : SLVT share of the cells of one level
# ============================================================================
# openroad -no_init -exit scripts/vt_share.tcl, with LEVEL and ODB set.
# Cells are the standard cells without taps, fillers and decaps. The
# slices at the top and the banks are blocks and do not count.

set limit_pct 28.0

proc fail {message} {
  puts "vt_share: FAIL: $message"
  exit 1
}

proc vt_share {level odb} {
  global limit_pct
  if {![file isfile $odb]} {
    fail "cannot run: missing $odb"
  }
  read_db $odb

  set cells 0
  set slvt  0
  set flavors {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavor]} {
      fail "cannot tell the threshold voltage of $name ([$inst getName])"
    }
    dict incr flavors $flavor
    incr cells
    if {$flavor eq "SL"} {
      incr slvt
    }
  }
  if {$cells == 0} {
    fail "cannot run: no standard cells in $odb"
  }

  set share [expr {100.0 * $slvt / $cells}]
  puts [format "%-6s %-20s cells %7d  %s" $level [file tail $odb] $cells \
    [join [lmap {flavor count} $flavors {format "%sVT %d" $flavor $count}] ", "]]
  puts [format "FIGURE vt_share_%s_slvt_pct %.2f" $level $share]
  if {$share > $limit_pct} {
    fail [format "%s: SLVT %.2f%% of cells, over %.0f%%" $level $share $limit_pct]
  }
  puts [format "vt_share: PASS (%s %.2f%%, limit %.0f%%)" $level $share $limit_pct]
}

foreach name {LEVEL ODB} {
  if {![info exists ::env($name)]} {
    fail "cannot run: $name is not set"
  }
}
if {[catch {vt_share $::env(LEVEL) $::env(ODB)} message]} {
  fail "cannot run: $message"
}
