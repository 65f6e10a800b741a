# ============================================================================
# 1_synth.tcl : rdu_slice synthesis to ASAP7 cells
# ============================================================================

yosys -import
source flow/common/platform.tcl

set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)

# ---------------------------------------------------------------------------
# Libraries and sources
# ---------------------------------------------------------------------------
# Kit cells instantiated by the RTL (clock gates, clock muxes) and the bank
# macro are black boxes taken from Liberty.
set mapping_libs {}
foreach vt $mapping_vts {
  lappend mapping_libs {*}[kit_liberty SS $vt]
}
read_liberty -lib -overwrite {*}$mapping_libs {*}$macro_libs

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions \
  --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------
synth -top $design -flatten -run :fine

# Synchronizer scopes, for the scan stitcher
set sync_file [open $build_dir/1_synth.sync.txt w]
foreach scope [tee -q -s result.string select -list t:\$scopeinfo] {
  set cell [lindex [split $scope /] 1]
  set module [rtlil::get_attr -string $design $cell module]
  if {[regexp {^(rdu_reset_sync|rdu_sync)(\$|$)} $module -> kind]} {
    puts $sync_file "$kind [join [rtlil::get_attr -string $design $cell hdlname] .]"
  }
}
close $sync_file

# No stock adder map: full and half adders from the kit are slow here.
synth -top $design -run fine: -noabc

# ---------------------------------------------------------------------------
# Register names
# ---------------------------------------------------------------------------
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_SDFF* t:\$_DLATCH*
opt -purge

# ---------------------------------------------------------------------------
# Technology mapping
# ---------------------------------------------------------------------------
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty [kit_flop_liberty SS [lindex $mapping_vts 0]] {*}$dont_use_args
opt

set constraint_file $build_dir/1_synth.abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell [lindex $buffer_cell 0]"
puts $handle "set_load 3.898"
close $handle

set liberty_args {}
foreach lib $mapping_libs {
  lappend liberty_args -liberty $lib
}
# ABC's area script maps for least delay (map -B). On this RTL it left 41 ps
# of placed slack where the speed script missed by 170 ps, for 2% more area.
# No delay target is given: ABC's model has no wires or clock margins, so a
# target at the clock period would trade the real slack for area.
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args \
  {*}$dont_use_args -constr $constraint_file

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------
tee -o $build_dir/1_synth.check.rpt check -assert -mapped
tee -o $build_dir/1_synth.stat.rpt stat {*}$liberty_args -liberty {*}$macro_libs

# Cell counts by kind and threshold voltage
proc count_cells {args} {
  set text [tee -q -s result.string select -count {*}$args]
  if {![regexp {(\d+) objects} $text -> count]} {
    error "cannot count $args"
  }
  return $count
}
set all_cells [count_cells t:*]
set kinds [dict create \
  flops       [count_cells t:DFF* t:SDF*] \
  buffers     [count_cells t:BUF* t:HB*] \
  inverters   [count_cells t:INV*] \
  clock_gates [count_cells t:ICG*] \
  macros      [count_cells t:$bank_master] \
  ties        [count_cells t:TIE*]]
set logic_cells $all_cells
dict for {kind count} $kinds {
  set logic_cells [expr {$logic_cells - $count}]
}
set handle [open $build_dir/1_synth.cells.rpt w]
puts $handle [format "%-12s %8d" "all cells" $all_cells]
puts $handle [format "%-12s %8d" "logic" $logic_cells]
dict for {kind count} $kinds {
  puts $handle [format "%-12s %8d" $kind $count]
}
foreach vt {L R SL} {
  puts $handle [format "%-12s %8d" "${vt}VT cells" [count_cells t:*_ASAP7_75t_$vt]]
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
