# ============================================================================
# vt_guard_fault.tcl : bad timer reports for the threshold-voltage ECO
# ============================================================================
# tclsh tests/cases/vt_guard_fault.tcl  (VT_TCL names another copy of the stage)
#
# Takes failing_paths and slew_violators from flow/top/7_vt.tcl as they
# stand and runs them on stand-ins for the timer, each giving a bad report:
#   empty       setup misses the margin, but the report lists no path
#   cut         a path whose slack line is cut off
#   no-data     a path with no data-path line
#   slew-line   a slew violator line that is not understood
#   slew-count  a slew report that lists fewer pins than the timer counts
# Each must stop with its own error. A good path report and a good slew
# report are the controls: they must pass and give the path's pins and the
# violator. Exits 1 if any case does not behave so.

set source_file [file join [file dirname [info script]] .. .. flow top 7_vt.tcl]
if {[info exists ::env(VT_TCL)]} {
  set source_file $::env(VT_TCL)
}
set handle [open $source_file r]
set text [read $handle]
close $handle
foreach name {failing_paths slew_violators} {
  set start [string first "proc $name " $text]
  if {$start < 0} {
    puts "vt_guard_fault: $name not found in $source_file"
    exit 1
  }
  set definition ""
  foreach line [split [string range $text $start end] "\n"] {
    append definition $line "\n"
    if {[info complete $definition]} break
  }
  if {![info complete $definition]} {
    puts "vt_guard_fault: incomplete definition of $name"
    exit 1
  }
  eval $definition
}

# Stand-ins for the timer and the logger
namespace eval utl {}
proc utl::error {tool id message} {
  ::error [format "%s-%04d %s" $tool $id $message]
}
namespace eval sta {}
set ::violation_count 0
proc sta::max_slew_violation_count {} { return $::violation_count }
set ::report_text ""
set ::worst {0.0 0.0}
proc worst_slacks {} { return $::worst }
proc with_output_to_variable {name command} {
  upvar 1 $name value
  set value $::report_text
}

set good_path {Startpoint: core_valid[30] (input port clocked by clk_core)
Endpoint: u_slice_7 (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max

  Delay    Time   Description
---------------------------------------------------------
   0.00    0.00   clock clk_core (rise edge)
 470.00 1277.50 v input external delay
   1.80 1279.30 v core_valid[30] (in)
  50.20 1329.50 v hold16345/Y (HB2xp67_ASAP7_75t_R)
  43.40 1427.30 v hold12004/Y (HB2xp67_ASAP7_75t_SL)
   0.30 1427.60 v u_slice_7/core_valid[2] (rdu_slice)
        1427.60   data arrival time
---------------------------------------------------------
         -37.70   slack (VIOLATED)
}
set cut_path {Startpoint: core_valid[30] (input port clocked by clk_core)
Endpoint: u_slice_7 (rising edge-triggered flip-flop clocked by clk_core)
 470.00 1277.50 v input external delay
   1.80 1279.30 v core_valid[30] (in)
}
set no_data_path {Startpoint: core_valid[30] (input port clocked by clk_core)
Endpoint: u_slice_7 (rising edge-triggered flip-flop clocked by clk_core)
        1427.60   data arrival time
         -37.70   slack (VIOLATED)
}
set good_slew {max slew

Pin                                    Limit    Slew   Slack
------------------------------------------------------------
_28799_/Y                             320.00  343.73  -23.73 (VIOLATED)
}
set bad_slew_line {max slew

Pin                                    Limit    Slew   Slack
------------------------------------------------------------
_28799_/Y                             320.00  (VIOLATED)
}

set failures 0
proc expect {label command report worst count pattern expected} {
  set ::report_text $report
  set ::worst $worst
  set ::violation_count $count
  set failed [catch {eval $command} result]
  if {$pattern eq ""} {
    set ok [expr {!$failed && $result eq $expected}]
  } else {
    set ok [expr {$failed && [string match $pattern $result]}]
  }
  puts [format "%-10s %s  (%s)" $label [expr {$ok ? "as expected" : "NOT AS EXPECTED"}] \
    [string range [expr {$failed ? $result : "passed: $result"}] 0 150]]
  if {!$ok} {
    incr ::failures
  }
}

set good_result [list [list u_slice_7/core_valid\[2\] -37.70 \
  [list core_valid\[30\] in hold16345/Y HB2xp67_ASAP7_75t_R hold12004/Y HB2xp67_ASAP7_75t_SL]]]
expect empty      {failing_paths max 5.0} ""             {-12.0 3.0} 0 "FLW-0275 *" ""
expect cut        {failing_paths max 5.0} $cut_path      {-12.0 3.0} 0 "FLW-0273 *" ""
expect no-data    {failing_paths max 5.0} $no_data_path  {-12.0 3.0} 0 "FLW-0274 *" ""
expect path       {failing_paths max 5.0} $good_path     {-37.7 3.0} 0 "" $good_result
expect slew-line  {slew_violators}        $bad_slew_line {0 0}       1 "FLW-0284 *" ""
expect slew-count {slew_violators}        $good_slew     {0 0}       2 "FLW-0290 *" ""
expect slew       {slew_violators}        $good_slew     {0 0}       1 "" {_28799_/Y 320.00}

if {$failures} {
  puts "vt_guard_fault: $failures case(s) not as expected"
  exit 1
}
puts "vt_guard_fault: every case as expected"
