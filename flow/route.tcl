source flow/setup.tcl
load_stage 3_cts
set ::clock_tree_built 1
read_mode_constraints func
set block [ord::get_db_block]
set_dont_use $dont_use_cells
source flow/domain_cells.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count $::env(PNR_THREADS)

# global route, repair on its parasitics
global_route -congestion_report_file $build/4_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 5
join_domains
detailed_placement
global_route -congestion_report_file $build/4_congestion.rpt
save_stage 4_groute

# detailed route
detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64
source flow/fill.tcl
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
save_stage 5_route
