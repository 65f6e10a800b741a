# ============================================================================
# settings.tcl : rdu_slice floorplan, pin and scan settings
# ============================================================================

# ---------------------------------------------------------------------------
# Outline sizing
# ---------------------------------------------------------------------------
set growth_factor      1.12
set hold_buffer_share  0.04
set utilization_target 0.54
set utilization_low    0.50
set utilization_high   0.58
set l_share_of_box     0.88
set box_aspect         1.6
set notch_width_share  0.30
set notch_height_share 0.40
set core_margin        1.08

# ---------------------------------------------------------------------------
# Banks
# ---------------------------------------------------------------------------
set bank_west_of_notch 20.0
set bank_channel       10.0
set spine_row_strip    10.0
set spine_row_strip_min 4.0
set bank_halo          1.08

# ---------------------------------------------------------------------------
# Power grid pitches (see pdn_grid.tcl)
# ---------------------------------------------------------------------------
set m5_pitch           2.7
set m6_pitch           2.7
set m7_pitch           5.4
set bank_m5_pitch      1.08

# ---------------------------------------------------------------------------
# Pins and layers
# ---------------------------------------------------------------------------
set pin_layer          M5
set pin_depth          0.192
set top_routing_layer  M6
set top_supply_layer   M7
set place_density      0.60

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chains        8
set chain_balance      0.05

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_buffer       BUFx12_ASAP7_75t_L
set bank_clock_buffer  BUFx16f_ASAP7_75t_L
set bank_clock_lead    35.0
set branch_tolerance   12.0

# Clock wire estimate in kohm/um and fF/um. With M5's own capacitance the
# branch arrivals read 15 to 31 ps later than on the extracted slice, which
# undid the branch balance. This capacitance reads them within 7 ps.
set clock_wire_rc      {-resistance 0.0193 -capacitance 0.123}

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
set setup_margin       10.0
set hold_margin        10.0
set hold_cells         {HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R}

# ---------------------------------------------------------------------------
# Routing and fill
# ---------------------------------------------------------------------------
set routing_adjustment 0.25
set filler_cells       {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL}
