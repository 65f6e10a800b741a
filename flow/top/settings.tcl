# ============================================================================
# settings.tcl : sternway_rdu floorplan, grid and placement settings
# ============================================================================

set slice_master       rdu_slice

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set channel_width      10.0
set channel_limit      12.0
set port_strip         4.0
set end_strip          5.0
set core_margin        0.54
set row_halo           1.08

# Spine wires running east to west, and the share of the M4 and M6 tracks
# that they may take
set crossbar_wires     640
set drain_wires        150
set control_wires      100
set spine_layers       {M4 M6}
set spine_track_share  0.5

# Macro origins on a common multiple of the site width and the M5 pitch, so
# the slice pins stay on the top's tracks in either orientation
set macro_grid_x       0.432

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set core_pin_layer     M5
set side_pin_layer     M4
set pin_depth          0.192
set east_ports {
  clk_axi rst_axi_n l2_valid l2_ready l2_data l2_addr
  axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb
  axi_bvalid axi_bready axi_bresp axi_arvalid axi_arready axi_araddr
  axi_rvalid axi_rready axi_rdata axi_rresp axi_irq
}
set west_ports {
  clk_core rst_core_n clk_test clk_test_q test_mode scan_en scan_in scan_out
}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# The spine and channels carry the slice's own grid up to M6. M8 and M9
# form a mesh of VDD and VSS pairs over the whole die, fed from the bumps.
# An M8 pair must fit in a port strip clear of the notch above it, so M8
# stays under 1 um wide, where 0.5 um of spacing holds. Both layers are
# as dense as their spacing rules allow.
set m8_width           0.98
set m8_spacing         0.5
set m8_pitch           2.96
set m9_width           2.0
set m9_spacing         1.0
set m9_pitch           6.0
set bump_pitch         50.0
set bump_pad           16.0
set supply_volts       0.7
set grid_halo          0.54
# Least distance of the M5 strap pairs from the east and west die edges,
# beyond the side port pins (pin_depth) and their spacing to via pads
set pair_edge_clearance 1.0

# Load for the grid estimate, in W/mm2, over the standard cells and over
# each slice's bank cluster
set load_density       2.0
set bank_density       4.6
set top_drop_share     2.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density      0.55

# The spine nets fan out to slices up to 500 um apart, and the slice views
# set no slew limit at their pins, so long wires are buffered by length.
set max_wire_length    200

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_buffer       BUFx12_ASAP7_75t_L
set delay_buffer       BUFx4_ASAP7_75t_L
set balance_tolerance  8.0

# Register skew inside the slice at SS, from its own clock tree report.
# The slice view gives only its earliest and latest clock pins.
set slice_register_skew 30.0

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
set setup_margin       10.0
set hold_margin        5.0
# Hold margin of the shift-mode repair at FF (6_test_hold.tcl). Run 014
# read -11.3 ps in sign-off where no stage repaired that mode; the margin
# covers the change from the placed estimate to the extracted wires.
set test_hold_margin   10.0
# Slew and capacitance margin, in percent of the Liberty limits, of the
# ECO's repair on the extracted wires (7_eco.tcl).
set eco_slew_margin    20
# Setup and hold margins of the ECO's repair steps on the extracted wires.
# The route step keeps the clock wires and routes only the touched nets,
# whose wires may differ from the estimate that repair made for them.
set eco_setup_margin   5.0
set eco_hold_margin    5.0
# Hold repair picks the hold buffer with the most delay per area. Offered
# HB3xp67 and HB4xp67 as well, it put HB4xp67 (37 ps at FF) on paths that
# needed under 20 ps, and the hold buffer area at the tree rose from 317 to
# 382 um2 (run 012), so it keeps to HB2xp67.
set hold_cells         {HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R}

# ---------------------------------------------------------------------------
# Routing and fill
# ---------------------------------------------------------------------------
set top_routing_layer  M7
# Share of each layer's tracks that the global router keeps back. The first
# detailed route of the top left most of its markers on M2, which the
# global route had filled to 20% in the spine against 10% on M3 (run 006),
# so M2 keeps half its tracks back and M3 a third.
set routing_adjustments {M2 0.50 M3 0.35 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
