# ============================================================================
# 7_fix_slice_allowance.tcl : the last-violation ECO's slice pin allowance
# ============================================================================
# Neither the build nor CI reads this file. It is the part of
# flow/top/7_fix.tcl that timed the slice clock pins with 28 ps more setup
# and 4 ps more hold clock uncertainty in every session of that stage, as
# flow/top/7_fix.tcl holds it at commit 9134f4c (the flow of run 032's
# layouts); it runs there, inline, and read_timing called
# apply_slice_allowance after refresh_parasitics. It stood in for the
# slices' timing views giving their input check arcs without the derate;
# the views carry that derate now (flow/slice/views.tcl), and the
# allowance would count it twice.
#
# The text from 9134f4c follows unchanged.

# ---------------------------------------------------------------------------
# Slice pin allowance
# ---------------------------------------------------------------------------
# The slice's timing view gives each input pin's setup and hold as a check
# arc on its clock pin, and the top's timing derate does not act on check
# arcs: flat timing derates the slice's own input paths by 5% late and its
# tree by 5% early, and reads a path into a slice worse than the view at
# the pin does. On run 029's final top, the gap between the flat slack of
# the worst path through a slice input pin and the view's slack at the pin
# was 25.1 to 33.3 ps for setup at SS on the core_valid pins that flat
# timing failed, and up to 11.5 ps (func) and 12.7 ps (capture) for hold
# at FF (runs/030). Every session of this stage times the paths that the
# slices capture with these allowances added to the clock uncertainty at
# the slices' clock pins; sign-off and the other stages time the views
# without them.
# Setup: the largest of those setup gaps less the stage's setup margin.
# Hold: by run 029's gaps, raising every pin to the margin plus 4 ps leaves
# flat hold at +0.6 ps in capture and -2.0 ps in func, for about 180 and
# 300 pins under it; each further picosecond adds about 90 pins, against
# the 8% cap on hold buffer area. The repairs keep every hold buffer off a
# path whose setup, with its allowance, would miss the margin, so a pin
# where both do not fit keeps less hold than its allowance.
set slice_setup_allowance 28.0
set slice_hold_allowance  4.0

# The clock uncertainty that the mode's SDC sets on all clocks, by kind
proc sdc_uncertainty {mode} {
  global design
  set files [list constraints/$design/$mode.sdc]
  set text ""
  foreach file_name $files {
    set handle [open $file_name r]
    append text [read $handle]
    close $handle
  }
  if {[regexp {\nsource (constraints/\S+\.sdc)} $text -> sourced]} {
    set handle [open $sourced r]
    append text [read $handle]
    close $handle
  }
  set values {}
  foreach kind {setup hold} {
    set found [regexp -all -inline -line \
      "^set_clock_uncertainty -$kind +(\[0-9.\]+) +\\\[all_clocks\\\]" $text]
    if {[llength $found] != 2} {
      utl::error FLW 340 "$mode: [expr {[llength $found] / 2}] clock uncertainties for $kind on all clocks, not one"
    }
    dict set values $kind [lindex $found 1]
  }
  return $values
}

proc apply_slice_allowance {mode} {
  global slice_setup_allowance slice_hold_allowance
  set pins [get_pins u_slice_*/clk]
  if {[llength $pins] != 8} {
    utl::error FLW 341 "[llength $pins] slice clock pins, not 8"
  }
  set base [sdc_uncertainty $mode]
  set_clock_uncertainty -setup [expr {[dict get $base setup] + $slice_setup_allowance}] $pins
  set_clock_uncertainty -hold [expr {[dict get $base hold] + $slice_hold_allowance}] $pins
  utl::info FLW 342 [format "%s: slice clock pins timed with %.1f ps more setup and %.1f ps more hold uncertainty" \
    $mode $slice_setup_allowance $slice_hold_allowance]
}

