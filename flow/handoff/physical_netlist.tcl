# ============================================================================
# physical_netlist.tcl : final netlist with physical cells and supplies
# ============================================================================

source flow/common/openroad.tcl

read_db $::env(FINAL_DB)

# Every instance, with its supply pins
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/$design.physical.v
