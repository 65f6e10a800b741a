# ============================================================================
# 1_synth.tcl : sternway_rdu synthesis around the hardened slices
# ============================================================================

yosys -import
source flow/common/platform.tcl

set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set period_ps  $::env(CLOCK_PERIOD_PS)
set slice_lib  $::env(SLICE_LIB)

# ---------------------------------------------------------------------------
# Libraries and sources
# ---------------------------------------------------------------------------
# The slice is a hardened block: its Liberty view makes it a black box, so
# only the top's own logic is synthesized.
set mapping_libs {}
foreach vt $mapping_vts {
  lappend mapping_libs {*}[kit_liberty SS $vt]
}
read_liberty -lib -overwrite {*}$mapping_libs
read_liberty -lib $slice_lib

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions \
  --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------
# No stock adder map: full and half adders from the kit are slow here.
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
# DFFHQx4 is in the dont-use list: it has no scan twin, and the flops are
# swapped for scan flops in the database after synthesis.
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
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args \
  {*}$dont_use_args -constr $constraint_file -D $period_ps

setundef -zero
splitnets
opt_clean -purge
# One tie cell for each constant, so it is placed beside the port it holds
hilomap -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------
tee -o $build_dir/1_synth.check.rpt check -assert -mapped
tee -o $build_dir/1_synth.stat.rpt stat {*}$liberty_args -liberty $slice_lib

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
