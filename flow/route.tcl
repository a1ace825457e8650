source flow/setup.tcl
load_stage 3_cts
set ::clock_tree_built 1
read_mode_constraints func
set block [ord::get_db_block]
set_dont_use $dont_use_cells
source flow/domain_cells.tcl
set_thread_count $::env(PNR_THREADS)

# signals on M2 to M7, clocks from M4; a quarter of each layer kept back for the detailed router
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/4_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global-route parasitics, then route the moved cells again
repair_design_test_free
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
join_domains
detailed_placement
source flow/supplies.tcl
connect_supplies
check_supplies
global_route -congestion_report_file $build/4_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 4_groute

# detailed route, fill
detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
source flow/fill.tcl
check_placement -verbose
save_stage 5_route
