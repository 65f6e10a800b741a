# ============================================================================
# pdn_grid.tcl : rdu_slice power grid definition, sourced by 3_pdn.tcl
# ============================================================================
# The slice may drop 0.4% of the supply (2.8 mV) below its M7 pins. Each
# M2 rail reaches M5 through a single stack of V2 to V4 cuts (46 ohm), so
# the M5 pitch sets how much rail current each stack carries, and the M6
# and M7 pitches set the lateral run to the pins. M5 and M6 carry few
# signals (4% and 7% of their tracks at global route), so both run at
# 2.7 um; M7 carries none.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard cell grid
# ---------------------------------------------------------------------------
# The M7 straps are the slice's supply pins, which the top reaches from M8.
define_pdn_grid -name slice -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch \
  -offset 0.300
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset 0.513
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch \
  -offset 2.000

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}
# The default M6-M7 via array breaks the V6 spacing rule of the deck.
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# ---------------------------------------------------------------------------
# Banks
# ---------------------------------------------------------------------------
# Each bank draws milliamperes through the M4 bars across it. M5 straps run
# over it at the bank pitch and join the slice's M6 straps, which pass over
# the bank.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master \
  -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.42 -pitch $bank_m5_pitch \
  -offset 0.300
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
