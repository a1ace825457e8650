# isolation to the clamped stream ports: isolation switches only at an edge after which sym_ready and
# dec_valid have been low for a whole cycle behind their handshake clamps, so a change that reaches the
# east edge within two cycles decides no transfer; the clamp banks assert this rule in simulation
if {!$vd_test_mode} {
  set isolation_register [get_cells u_aon/u_power_ctrl.isolation_open*]
  set_multicycle_path -setup 2 -from $isolation_register -to [get_ports {sym_ready dec_valid dec_data[*]}]
  # hold stays at the launching edge
  set_multicycle_path -hold 1 -from $isolation_register -to [get_ports {sym_ready dec_valid dec_data[*]}]
}
