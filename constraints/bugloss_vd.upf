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

# VDD_SW is switched on the board, so the block has no switch cells
add_port_state VDD -state {on 0.63}
add_port_state VDD_SW -state {on 0.63} -state {off off}
add_port_state VSS -state {gnd 0}
create_pst bugloss_vd_pst -supplies {VDD VDD_SW VSS}
add_pst_state run -pst bugloss_vd_pst -state {on on gnd}
add_pst_state core_off -pst bugloss_vd_pst -state {on off gnd}

# the library has no isolation cells: every core output passes an AND2 clamp instantiated in
# u_clamp_west or u_clamp_east, which sit in always-on rows and take the enable from u_aon
set_isolation iso_core_outputs -domain PD_CORE -applies_to outputs -no_isolation
