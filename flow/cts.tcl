source flow/setup.tcl
load_stage 2_place
read_mode_constraints func
set block [ord::get_db_block]
set_dont_use $dont_use_cells
source flow/domain_cells.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count $::env(PNR_THREADS)

# clock wires on M5 and above, where the resistance is a third of the platform's mean
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -useful_skew 60
join_domains
detailed_placement

# in the shift mode the resets reach the synchronizers' clears straight from their ports,
# with no minimum delay, so six buffers there meet removal after the clock edge; kept from the repairs
foreach clear {u_aon/u_clk_reset_sync.stage1*/RESETN u_aon/u_clk_reset_sync.stage2*/RESETN u_aon/u_pclk_reset_sync.stage1*/RESETN u_aon/u_pclk_reset_sync.stage2*/RESETN} {
  set pin [get_pins $clear]
  set name [regsub -all {[^A-Za-z0-9]} [get_full_name $pin] _]
  set buffers {}
  for {set stage 0} {$stage < 6} {incr stage} {
    lappend buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name ${name}_delay${stage} -net_name ${name}_delayed${stage}]
  }
  # the later repairs see only the functional mode, where these buffers are pure delay
  # on a false hold path, and would otherwise take them out again
  foreach buffer $buffers {
    set_dont_touch [list [get_full_name $buffer] [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]]
  }
}
join_domains
detailed_placement

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_mode_constraints func
estimate_parasitics -placement
repair_design_test_free
repair_timing -setup
repair_timing -hold -hold_margin 15
join_domains
detailed_placement
check_placement -verbose
source flow/supplies.tcl
connect_supplies
check_supplies

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
save_stage 3_cts
