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
source flow/port_clocks.tcl
puts "eco: [balance_port_clocks clk] buffers on the port registers' clock pins and scan inputs"
set released [hold_buffers_after_delayed 12]
if {[llength $released]} {
  remove_buffers {*}$released
}
puts "eco: [llength $released] hold buffers taken off the paths from the delayed registers"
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

# threshold recovery: the repairs before routing swap cells to SLVT on the slack that the
# estimates before routing foretold, which the routed extraction reads tens of ps better; run
# 65's routed layout had 23,100 SLVT cells, a third of the logic, most of them with 50 to 200 ps
# of setup slack at SS. Each SLVT cell on a timed path with at least
# vt_recovery_margin of setup slack takes its LVT twin, the cell of most slack first, and
# goes back where its own slack then falls under the margin. The twins share the footprint
# and pins, so the routes stand; the slower cells only add hold slack. Kept cells, the clock
# tree (every cell that drives a clock net) and untimed cells stay.
set vt_recovery_margin 30.0
proc output_setup_slack {inst} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
set candidates {}
set slvt_cells 0
foreach db_inst [$block getInsts] {
  set master [[$db_inst getMaster] getName]
  if {![regsub {_SL$} $master _L twin] || [$db_inst isDoNotTouch] || ![[$db_inst getMaster] isCore]} {
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAP)} $master]} {
    continue
  }
  incr slvt_cells
  set clock_cell 0
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {$clock_cell} {
    continue
  }
  set inst [get_cells -quiet [$db_inst getName]]
  if {![llength $inst] || ![llength [get_lib_cells -quiet */$twin]]} {
    continue
  }
  set slack [output_setup_slack $inst]
  # no slack: an untimed cell; 1 s or more: unconstrained
  if {$slack eq "" || $slack < $vt_recovery_margin || $slack >= 1e12} {
    continue
  }
  lappend candidates [list $slack [$db_inst getName] $master $twin]
}
set recovered 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack name master twin
  set inst [get_cells $name]
  replace_cell $inst $twin
  set slack [output_setup_slack $inst]
  if {$slack eq "" || $slack < $vt_recovery_margin} {
    replace_cell $inst $master
  } else {
    incr recovered
  }
}
puts "eco: $recovered of $slvt_cells SLVT cells took their LVT twins ([llength $candidates] with $vt_recovery_margin ps of setup slack or more)"
# the slower twins can take a long net past the slew limit
repair_design_test_free
report_worst_slack -max
report_worst_slack -min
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
