# ============================================================================
# platform.tcl : ASAP7 kit files and cell choices
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ---------------------------------------------------------------------------
# Liberty by corner and threshold voltage
# ---------------------------------------------------------------------------
# corner is SS, TT or FF; vt is L, R or SL
proc kit_liberty {corner vt} {
  global lib_dir
  set flavor ${vt}VT
  return [list \
    $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib]
}

proc kit_flop_liberty {corner vt} {
  global lib_dir
  return $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}

# LVT first, so flops and clock buffers come out LVT
set mapping_vts {L R}
set repair_vts  {L R SL}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The banks have a typical view only, so every corner reads the same file.
set bank_master  fakeregfile_128x64
set macro_lefs   [list $lef_dir/$bank_master.lef]
set macro_libs   [list $lib_dir/$bank_master.lib]

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set site_name asap7sc7p5t

# ---------------------------------------------------------------------------
# Cell choices
# ---------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so flops must map to DFFHQN.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
set slvt_cells     {*_ASAP7_75t_SL}
set tie_low_cell   {TIELOx1_ASAP7_75t_L L}
set tie_high_cell  {TIEHIx1_ASAP7_75t_L H}
set buffer_cell    {BUFx2_ASAP7_75t_L A Y}
set tap_cell       TAPCELL_ASAP7_75t_R
set tap_distance   25

# Scan twin of each plain flop. SDFH has only QN, like DFFHQN, so the
# function is kept and the scan data inverts at every stage of a chain.
set scan_twin {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
