# ============================================================================
# core.sdc : core port budgets, outer long edge
# ============================================================================

# Every core port is registered inside the slice. The top allows 470 ps
# outside and adds a buffer and wire within 40 ps, so the slice sees 510 ps.
# At the 5 ns test clock the core ports share the period as the spine
# ports do, so they get half of it.
set core_outside [expr {max(510, 0.5 * $slice_period)}]

set core_inputs  [get_ports {core_valid[*] core_data[*] core_addr[*]}]
set core_outputs [get_ports {core_ready[*]}]

set_input_delay  {*}$outside -max $core_outside $core_inputs
set_input_delay  {*}$outside -min 0             $core_inputs
set_output_delay {*}$outside -max $core_outside $core_outputs
set_output_delay {*}$outside -min 0             $core_outputs
