source flow/setup.tcl
load_stage 1_floorplan
read_mode_constraints func
set block [ord::get_db_block]
set_dont_use $dont_use_cells
source flow/domain_cells.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# first placement, for the chain order
set_thread_count $::env(PNR_THREADS)
global_placement -density 0.62 -pad_left 1 -pad_right 1 -skip_io
source flow/scan_stitch.tcl

# timing-driven placement with the chains in
global_placement -density 0.62 -pad_left 1 -pad_right 1 -timing_driven -routability_driven
estimate_parasitics -placement
repair_design
join_domains
detailed_placement

# setup repair against placement parasitics; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup
join_domains
detailed_placement
improve_placement
check_placement -verbose
source flow/supplies.tcl
connect_supplies
check_supplies

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
save_stage 2_place
