# ============================================================================
# spine.sdc : crossbar, drain, control and scan port budgets
# ============================================================================

# The spine ports are registered on both sides of the slice edge, so each
# side gets half of the period.
set spine_outside [expr {0.5 * $slice_period}]

set spine_inputs [get_ports {
  xbs_ready xbr_valid xbr_flit[*] drn_ready ctl_start ctl_length[*] scan_in[*]
}]
set spine_outputs [get_ports {
  xbs_valid xbs_flit[*] xbr_ready drn_valid drn_data[*] drn_addr[*] ctl_error scan_out[*]
}]

set_input_delay  {*}$outside -max $spine_outside $spine_inputs
set_input_delay  {*}$outside -min 0              $spine_inputs
set_output_delay {*}$outside -max $spine_outside $spine_outputs
set_output_delay {*}$outside -min 0              $spine_outputs
