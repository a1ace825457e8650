# power intent of bugloss_vd: an always-on domain on VDD and the decoder core on VDD_SW
upf_version 2.1
set_design_top bugloss_vd

# domains
create_power_domain PD_AON -include_scope
create_power_domain PD_CORE -elements {u_core}

# supplies
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD -domain PD_AON
create_supply_net VSS -domain PD_AON
create_supply_net VDD_SW -domain PD_CORE
create_supply_net VSS -domain PD_CORE -reuse
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_CORE -primary_power_net VDD_SW -primary_ground_net VSS

# supply states at the SS, TT and FF corners; VDD_SW is switched on the board, so the
# block has no switch cells
add_port_state VDD -state {on 0.63 0.70 0.77}
add_port_state VDD_SW -state {on 0.63 0.70 0.77} -state {off off}
add_port_state VSS -state {gnd 0}
create_pst bugloss_vd_pst -supplies {VDD VDD_SW VSS}
add_pst_state run -pst bugloss_vd_pst -state {on on gnd}
add_pst_state core_off -pst bugloss_vd_pst -state {on off gnd}

# isolation of the core outputs
# Every core output passes a clamp instantiated in the RTL, a kept AND2x2_ASAP7_75t_R (u_and)
# in u_clamp_west or u_clamp_east on always-on rows, which passes the output while its enable
# is high. The router refuses set_isolation -instance and use_interface_cell -inst, so the
# strategies name the clamp cell, and these existing instances are listed here (OpenROAD's own
# reader refuses more, from upf_version and the supply commands to -elements):
#   iso_stream     u_clamp_west/u_iso_sym_ready/u_and, u_clamp_east/u_iso_dec_valid/u_and,
#                  u_clamp_west/g_scan[0..13].u_iso_scan_out/u_and
#   iso_status     u_clamp_west/u_iso_halted/u_and, u_clamp_west/u_iso_decoding/u_and
#   iso_dec_data_* u_clamp_east/g_data[0..7].u_iso_dec_data/u_and

# isolation_enable is test_mode || (isolation_open && rst_n)
set_isolation iso_stream -domain PD_CORE -elements {u_core/sym_ready u_core/dec_valid u_core/scan_out} \
  -applies_to outputs -clamp_value 0 -isolation_signal u_aon/isolation_enable -isolation_sense low \
  -location parent -isolation_power_net VDD -isolation_ground_net VSS

# status_enable is test_mode || isolation_open, the register alone
set_isolation iso_status -domain PD_CORE -elements {u_core/halted u_core/decoding} \
  -applies_to outputs -clamp_value 0 -isolation_signal u_aon/status_enable -isolation_sense low \
  -location parent -isolation_power_net VDD -isolation_ground_net VSS

# each data clamp is held open while the clamped dec_valid is high: its enable is
# isolation_enable || dec_valid, from an OR2 of its own (g_data[bit].u_hold_dec_data)
foreach bit {0 1 2 3 4 5 6 7} {
  set_isolation iso_dec_data_$bit -domain PD_CORE -elements [list u_core/dec_data\[$bit\]] \
    -applies_to outputs -clamp_value 0 -isolation_signal [list u_clamp_east/g_data\[$bit\].u_iso_dec_data/enable] \
    -isolation_sense low -location parent -isolation_power_net VDD -isolation_ground_net VSS
}

use_interface_cell clamp_and2 -domain PD_CORE -lib_cells {AND2x2_ASAP7_75t_R} \
  -strategy {iso_stream iso_status iso_dec_data_0 iso_dec_data_1 iso_dec_data_2 iso_dec_data_3 iso_dec_data_4 iso_dec_data_5 iso_dec_data_6 iso_dec_data_7}
