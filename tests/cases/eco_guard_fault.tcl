# ============================================================================
# eco_guard_fault.tcl : bad timer reports for the ECO's path reader
# ============================================================================
# tclsh tests/cases/eco_guard_fault.tcl  (ECO_TCL names another copy of the stage)
# tclsh tests/cases/eco_guard_fault.tcl fix  (the last-violation ECO, 7_fix.tcl)
#
# Takes remove_setup_hold_buffers from flow/top/7_eco.tcl (with
# setup_failing_paths, its path reader, from 7_fix.tcl) as it stands and
# runs it on stand-ins for the timer, each of which gives a
# bad report:
#   empty      setup misses the margin, but the report lists no path
#   unparsed   a path whose slack line is cut off
# Each case must stop the procedure with its own error (FLW 264 and 263 in
# 7_eco.tcl, FLW 311 and 310 in 7_fix.tcl).
# A good report with no hold buffer on its path is the control: it must
# pass and take no buffer out. Exits 1 if any case does not behave so.

set stage [expr {[lindex $argv 0] eq "fix" ? "7_fix" : "7_eco"}]
set empty_id [dict get {7_eco 0264 7_fix 0311} $stage]
set unparsed_id [dict get {7_eco 0263 7_fix 0310} $stage]
set source_file [file join [file dirname [info script]] .. .. flow top $stage.tcl]
if {[info exists ::env(ECO_TCL)]} {
  set source_file $::env(ECO_TCL)
}
set handle [open $source_file r]
set text [read $handle]
close $handle
# In 7_fix.tcl the path reader is a procedure of its own.
set procs [dict get {7_eco {remove_setup_hold_buffers}
  7_fix {setup_failing_paths remove_setup_hold_buffers}} $stage]
foreach proc_name $procs {
  set start [string first "proc $proc_name " $text]
  if {$start < 0} {
    puts "eco_guard_fault: $proc_name not found in $source_file"
    exit 1
  }
  set definition ""
  foreach line [split [string range $text $start end] "\n"] {
    append definition $line "\n"
    if {[info complete $definition]} break
  }
  if {![info complete $definition]} {
    puts "eco_guard_fault: incomplete definition of $proc_name"
    exit 1
  }
  eval $definition
}

# Stand-ins for the timer and the logger
set eco_setup_margin 5.0
set eco_hold_margin 5.0
set build_dir [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] \
  eco_guard_fault.[pid]]
file mkdir $build_dir
set unbuffer_file $build_dir/unbuffer.tsv
namespace eval utl {}
proc utl::error {tool id message} {
  ::error [format "%s-%04d %s" $tool $id $message]
}
proc utl::info {tool id message} {}
proc test_mode_hold_slacks {} { return {} }
proc hold_buffer_count {} { return 0 }
proc remove_buffers {args} { error "remove_buffers called with $args" }
set ::report_text ""
set ::worst {0.0 0.0}
proc worst_slacks {} { return $::worst }
proc with_output_to_variable {name command} {
  upvar 1 $name value
  set value $::report_text
}

set good_path {Startpoint: core_valid[30] (input port clocked by clk_core)
Endpoint: u_slice_7/core_valid[2] (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max

   Delay     Time   Description
---------------------------------------------------------
  807.50   807.50   data arrival time
---------------------------------------------------------
            2.10   slack (MET)
}
set cut_path {Startpoint: core_valid[30] (input port clocked by clk_core)
Endpoint: u_slice_7/core_valid[2] (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
   Delay     Time   Description
  807.50   807.50   data arrival
}

set failures 0
proc expect {label report worst pattern} {
  set ::report_text $report
  set ::worst $worst
  set failed [catch {remove_setup_hold_buffers} message]
  if {$pattern eq ""} {
    set ok [expr {!$failed}]
  } else {
    set ok [expr {$failed && [string match $pattern $message]}]
  }
  puts [format "%-9s %s  (%s)" $label [expr {$ok ? "as expected" : "NOT AS EXPECTED"}] \
    [expr {$failed ? $message : "passed"}]]
  if {!$ok} {
    incr ::failures
  }
}

expect empty    ""          {-12.0 3.0} "FLW-$empty_id *"
expect unparsed $cut_path   {-12.0 3.0} "FLW-$unparsed_id *"
expect control  $good_path  {2.1 3.0}   ""

file delete -force $build_dir
if {$failures} {
  puts "eco_guard_fault: $stage: $failures case(s) not as expected"
  exit 1
}
puts "eco_guard_fault: $stage: every case as expected"
