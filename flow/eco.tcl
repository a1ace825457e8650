source flow/setup.tcl
load_stage 5_route
set ::clock_tree_built 1
read_mode_constraints func
set block [ord::get_db_block]
set_dont_use $dont_use_cells
source flow/domain_cells.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count $::env(PNR_THREADS)

# the last repairs on the routed wires: slew, then setup and hold at both corners with margin,
# since the routes take more than the global routes foretold; the timer reads the extraction,
# so 10 ps of hold margin covers the re-routed nets. Setup takes 15 ps: at 666.6 ps a repaired
# compare-select path lost 10 ps to its new routes, and ended 5 ps short with a margin of 5
extract_routed 5_route
report_worst_slack -max
report_worst_slack -min
remove_fillers
global_route -start_incremental
repair_design_test_free
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10
# the hold buffers take setup slack back on paths that were close, and can load a net past
# the slew limit
repair_timing -setup -setup_margin 15
repair_design_test_free

# at a fall of rst_n dec_valid must fall before any dec_data bit, and the data clamps' hold
# inputs branch off dec_valid's net ahead of its port buffer. A hold buffer there, which the
# hold repair adds to pad an end that already meets, delays dec_valid alone and undoes that
# order (by 1.3 ps at FF in one build), so it is taken out; the port keeps tens of ps of hold
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set valid_hold_buffers {}
set net [[[net_driver [[$block findBTerm dec_valid] getNet]] findITerm A] getNet]
for {set driver [net_driver $net]} {$driver ne "" && [string match hold* [$driver getName]]} {set driver [net_driver $net]} {
  lappend valid_hold_buffers [$driver getName]
  set net [[$driver findITerm A] getNet]
}
if {[llength $valid_hold_buffers] > 0} {
  remove_buffers {*}$valid_hold_buffers
}
puts "eco: [llength $valid_hold_buffers] hold buffers taken off dec_valid ahead of its port buffer"
join_domains
detailed_placement
source flow/supplies.tcl
connect_supplies
check_supplies
global_route -end_incremental

# route the nets that changed, then fill again
detailed_route -output_drc $build/6_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
source flow/fill.tcl
check_placement -verbose
save_stage 6_eco
