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
set trunk_cell BUFx16f_ASAP7_75t_SL
set branch_cell BUFx8_ASAP7_75t_SL
set delay_cell BUFx4_ASAP7_75t_SL

# the macros' clocks lead the registers' mean by this much at the slow corner, so that their
# input hold needs few buffers and the read paths gain as much
set macro_lead 70

# the early trunk takes about 0.6 ps/um at the slow corner, where the register tree takes
# 0.45, so its lead holds only near the core gate: the metric macros are within 150 um of it,
# the decision banks from 210 um on; the banks stay on the register tree, whose builder
# balances their gates against the registers
set early_reach 150
set balance_tolerance 8
set delay_step 20

proc microns {value} {
  expr {$value / double([$::block getDbUnitsPerMicron])}
}

proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  list [microns $x] [microns $y]
}

proc centroid {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_xy $pin] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

proc output_net {inst} {
  get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]
}

proc input_pin {inst} {
  get_pins -of_objects $inst -filter "direction == input"
}

proc clock_loads {net} {
  get_pins -of_objects $net -filter "direction == input"
}

proc is_macro {pin} {
  set inst [get_cells -of_objects $pin]
  expr {[get_property $inst is_macro] || [get_property $inst is_memory]}
}

# floorplan: the macro rows, the middle channel between them and the pin channels of the pairs
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set south_row {}
set north_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $die_middle} {
      lappend south_row [list [$box xMin] [$box xMax] [$box yMax]]
    } else {
      lappend north_row [list [$box xMin] [$box xMax] [$box yMin]]
    }
  }
}
set south_top [tcl::mathfunc::max {*}[lmap macro $south_row {lindex $macro 2}]]
set north_bottom [tcl::mathfunc::min {*}[lmap macro $north_row {lindex $macro 2}]]
set middle_y [microns [expr {($south_top + $north_bottom) / 2}]]
set channels {}
set previous {}
foreach macro [lsort -integer -index 0 $south_row] {
  if {$previous ne "" && [lindex $macro 0] - [lindex $previous 1] > 5 * [$block getDbUnitsPerMicron]} {
    lappend channels [microns [expr {([lindex $previous 1] + [lindex $macro 0]) / 2}]]
  }
  set previous $macro
}
set switched_region [lindex [[$block findRegion PD_CORE] getBoundaries] 0]
puts "cts: middle channel at y $middle_y, pin channels at x $channels"

proc nearest_channel {x} {
  set best 0
  for {set index 1} {$index < [llength $::channels]} {incr index} {
    if {abs($x - [lindex $::channels $index]) < abs($x - [lindex $::channels $best])} {
      set best $index
    }
  }
  return $best
}

# the early branch's pins: the metric macros' clock pins and the clock pins of the gates in
# front of the decision macros within reach, grouped by pin channel and row; they come off the
# core clock while the register tree is built
set core_gate [get_cells u_aon/u_core_clk_gate.u_icg]
set core_net [output_net $core_gate]
lassign [pin_xy [get_pins -of_objects $core_gate -filter "direction == output"]] gate_x gate_y
array set early {}
set bank_gates {}
set early_pins {}
foreach pin [clock_loads $core_net] {
  set inst [get_cells -of_objects $pin]
  if {[is_macro $pin]} {
    set macro_pin $pin
  } elseif {[get_property $inst is_clock_gate]} {
    set macro_pin [lsearch -inline -all -not [lmap load [clock_loads [output_net $inst]] {expr {[is_macro $load] ? $load : ""}}] {}]
    if {![llength $macro_pin]} {
      continue
    }
  } else {
    continue
  }
  lassign [pin_xy $macro_pin] x y
  if {abs($x - $gate_x) > $early_reach} {
    continue
  }
  if {[get_property $inst is_clock_gate]} {
    lappend bank_gates $inst
  }
  lappend early([nearest_channel $x],[expr {$y < $middle_y ? "south" : "north"}]) $pin
  lappend early_pins $pin
}
set held {}
foreach pin $early_pins {
  set iterm [sta::sta_to_db_pin $pin]
  lappend held $iterm
  $iterm disconnect
}
puts "cts: [llength $early_pins] macro and bank gate clock pins held for the early branch, [llength $bank_gates] bank gates"

proc clock_sinks {net kind} {
  set found {}
  foreach pin [clock_loads $net] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_buffer] || [get_property $inst is_inverter] || [get_property $inst is_clock_gate]} {
      set found [concat $found [clock_sinks [output_net $inst] $kind]]
    } elseif {[get_property $pin is_register_clock] && [is_macro $pin] == ($kind eq "macro")} {
      lappend found $pin
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# the register tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -useful_skew 60
set core_net [output_net $core_gate]
set core_registers [clock_sinks $core_net register]

foreach iterm $held {
  $iterm connect [sta::sta_to_db_net $core_net]
}

# behind each bank gate, one buffer at the gate for its registers and one at the macro's
# clock pin, so that the gate drives two short wires
foreach gate $bank_gates {
  set gated_registers {}
  set macros {}
  foreach load [clock_loads [output_net $gate]] {
    if {[is_macro $load]} {
      lappend macros $load
    } else {
      lappend gated_registers $load
    }
  }
  insert_buffer -buffer_cell $trunk_cell -load_pins $gated_registers -location [pin_xy [get_pins -of_objects $gate -filter "direction == output"]] \
    -buffer_name clk_bank_registers -net_name clk_bank_registers
  insert_buffer -buffer_cell $trunk_cell -load_pins $macros -location [centroid $macros] -buffer_name clk_bank_macro -net_name clk_bank_macro
}

# the early branch: a buffer for each group of macro pins, a driver for each channel, and a
# trunk along the middle channel with one node at each pin channel, a chain each way from the
# channel nearest the core gate; its root sits at the switched region's edge nearest the gate
set branches {}
array set nodes {}
foreach key [array names early] {
  lassign [split $key ,] channel side
  set branch [insert_buffer -buffer_cell $branch_cell -load_pins $early($key) -location [centroid $early($key)] \
    -buffer_name clk_macro_${channel}_$side -net_name clk_macro_${channel}_$side]
  lappend branches $branch
  lappend nodes($channel) [input_pin $branch]
}
foreach channel [array names nodes] {
  set driver [insert_buffer -buffer_cell $trunk_cell -load_pins $nodes($channel) -location [list [lindex $channels $channel] $middle_y] \
    -buffer_name clk_early_$channel -net_name clk_early_$channel]
  set nodes($channel) [input_pin $driver]
}

proc trunk_chain {order} {
  set next {}
  foreach channel $order {
    set pins $next
    if {[info exists ::nodes($channel)]} {
      set pins [concat $::nodes($channel) $pins]
    }
    if {![llength $pins]} {
      continue
    }
    set node [insert_buffer -buffer_cell $::trunk_cell -load_pins $pins -location [list [lindex $::channels $channel] $::middle_y] \
      -buffer_name clk_early_trunk_$channel -net_name clk_early_trunk_$channel]
    set next [input_pin $node]
  }
  return $next
}
set root_channel [nearest_channel $gate_x]
set east_order {}
for {set channel [expr {[llength $channels] - 1}]} {$channel >= $root_channel} {incr channel -1} {
  lappend east_order $channel
}
set west_order {}
for {set channel 0} {$channel < $root_channel} {incr channel} {
  lappend west_order $channel
}
set heads [concat [trunk_chain $east_order] [trunk_chain $west_order]]

# the tree builder moves the core gate beside its own root, so the early root goes beside the
# gate where it now stands: a long wire there slows the gate, and the whole register tree with it
lassign [pin_xy [get_pins -of_objects $core_gate -filter "direction == output"]] gate_x gate_y
set root_x [expr {max($gate_x, [microns [$switched_region xMin]] + 1.0)}]
set root_y [expr {min(max($gate_y, [microns [$switched_region yMin]] + 1.0), [microns [$switched_region yMax]] - 1.0)}]
insert_buffer -buffer_cell $trunk_cell -load_pins $heads -location [list $root_x $root_y] -buffer_name clk_early_root -net_name clk_early_root

# each branch gets delay buffers ahead of it until its macros lead the registers' mean by
# the margin above; a branch that is later than that cannot be helped here and is reported
proc delay_ahead {inst count} {
  for {set stage 0} {$stage < $count} {incr stage} {
    insert_buffer -buffer_cell $::delay_cell -load_pins [input_pin $inst] -location [pin_xy [input_pin $inst]] \
      -buffer_name clk_delay -net_name clk_delay
  }
}

estimate_parasitics -placement
set aim [expr {[mean_arrival $core_registers] - $macro_lead}]
set branch_sinks [lmap branch $branches {clock_sinks [output_net $branch] macro}]
for {set round 0} {$round < 16} {incr round} {
  set added 0
  foreach branch $branches sinks $branch_sinks {
    set short [expr {$aim - [mean_arrival $sinks]}]
    if {$short > $balance_tolerance} {
      set count [expr {max(1, int(($short - $balance_tolerance) / $delay_step))}]
      delay_ahead $branch $count
      incr added $count
    }
  }
  puts [format "cts: early branch round %d, macros aimed at %.1f ps, %d delay buffers" $round $aim $added]
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
foreach branch $branches sinks $branch_sinks {
  puts [format "cts: %s leads the registers by %.1f ps" [get_full_name $branch] [expr {$aim + $macro_lead - [mean_arrival $sinks]}]]
}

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
