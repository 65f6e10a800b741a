# ============================================================================
# 3_pdn.tcl : rdu_slice power grid and supply pins
# ============================================================================

source flow/common/openroad.tcl
source flow/slice/settings.tcl

read_db $build_dir/2_floorplan.odb

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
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
add_pdn_stripe -grid slice -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.000

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}
# The default M6-M7 via array breaks the V6 spacing rule of the deck.
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# ---------------------------------------------------------------------------
# Banks
# ---------------------------------------------------------------------------
# The bank supply pins are M4 bars across the macro, joined by the M5 straps
# that run over it.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master \
  -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
require_connected_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
