# ============================================================================
# flat_sta.tcl : flat OpenSTA session of one mode and one corner
# ============================================================================
# flat_timing.py and clock_skew.py run it with the FLAT_* variables set and
# read the lines that begin with a capital keyword.

source flow/common/platform.tcl

set corner  $::env(FLAT_CORNER)
set design  $::env(FLAT_DESIGN)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
suppress_msg 1212
foreach vt $repair_vts {
  foreach lib [kit_liberty $corner $vt] {
    set copy [file join $::env(FLAT_LIBERTY_DIR) [file tail $lib]]
    read_liberty [expr {[file exists $copy] ? $copy : $lib}]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $design

# The SDC measures the tree for its port budgets, so the parasitics come
# first. They are read again after it, because a load that the SDC sets is
# timed wrongly until then.
proc read_parasitics {} {
  foreach {instance spef} $::env(FLAT_SPEFS) {
    if {$instance eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
read_parasitics

# ---------------------------------------------------------------------------
# Parasitic annotation
# ---------------------------------------------------------------------------
# Drivers without parasitics count only where their net has a load. The
# tree's dummy loads and unread inputs drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set loaded 0
set partial ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) partially unannotated drivers} $name -> partial]} break
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set net [get_nets -quiet $name]
    set own_pins 0
  } else {
    set net [get_nets -quiet -of_objects $driver]
    set own_pins 1
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $own_pins} {
    incr loaded
  }
}
puts "ANNOTATION loaded_unannotated $loaded partially_unannotated $partial"

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
# A register that no clock reaches has no path to report, so the count of
# such clock pins comes first.
proc report_slack {} {
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin clocks] eq ""} {
      incr unclocked
    }
  }
  puts "UNCLOCKED_PINS $unclocked"
  foreach {kind side} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      puts "SLACK $kind none -"
      continue
    }
    puts [format "SLACK %s %.1f %s" $kind [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path pin]]]
  }
}

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------
# Every flop clock pin, slices included, grouped by clock and source edge,
# so the inverted test clocks form phases of their own. The arrival is the
# mean of the early and late rising arrival, less the source edge time.
# Banks are clocked early on purpose and clock gates are not sinks, so
# neither counts.
proc report_arrivals {} {
  global bank_master
  sta::worst_slack_cmd max
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {$cell eq $bank_master || [string match ICG* $cell]} continue
    if {![regexp {^(SDFH|DFFHQN)} $cell]} {
      error "[get_full_name $pin] is on a $cell, not a rising-edge flop"
    }
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        dict lappend times "$clock $edge" $time
      }
      $paths finish
    }
    if {![dict size $times]} {
      puts "UNCLOCKED [get_full_name $pin]"
      continue
    }
    dict for {key values} $times {
      set arrival [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$values] +
                                            [tcl::mathfunc::max {*}$values]) / 2}]]
      dict lappend groups $key [list $arrival [get_full_name $pin]]
    }
  }
  dict for {key entries} $groups {
    set entries [lsort -real -index 0 $entries]
    lassign [lindex $entries 0] early early_pin
    lassign [lindex $entries end] late late_pin
    puts [format "ARRIVALS %s %d %.1f %.1f %s %s" $key [llength $entries] $early $late \
      $early_pin $late_pin]
  }
}

switch $::env(FLAT_REPORT) {
  slack    { report_slack }
  arrivals { report_arrivals }
  default  { error "unknown report $::env(FLAT_REPORT)" }
}
puts "DONE"
