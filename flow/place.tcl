source flow/setup.tcl
load_stage 1_floorplan
read_mode_constraints func
set block [ord::get_db_block]
set_dont_use $dont_use_cells
source flow/domain_cells.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# a buffer on every port that switches; buffer_ports leaves out the ports that case analysis
# holds and those behind the kept clamps: scan_en and the scan outputs get theirs by hand
# (the outputs once the chains are stitched); test_mode, static in every mode, gets none
# here, and its long branches get repeaters below
buffer_ports -inputs -outputs
set scan_en_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets scan_en] -buffer_name scan_en_buffer -net_name scan_en_buffered]

# once the ports have their buffers, the reset test multiplexers stay as synthesis kept
# them, one inverter and one AO22 with their pins in order: the repairs would otherwise swap
# the AO22's pin pairs and hang other loads on the inverter, which hides the bypass from
# case analysis in the crossing search
set muxes [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] *bypass/u_*]
set_dont_touch $muxes
foreach name [lsearch -all -inline -glob $muxes */u_inv] {
  set_dont_touch [get_full_name [get_nets -of_objects [get_pins $name/Y]]]
}
puts "reset test multiplexers kept: [llength $muxes] cells"

# first placement, for the chain order
set_thread_count $::env(PNR_THREADS)
global_placement -density 0.62 -pad_left 1 -pad_right 1
source flow/spares.tcl
source flow/scan_stitch.tcl
# the scan output buffers go in after the stitch, which joins each core chain's end to the
# data pin of its clamp's AND and each always-on chain's end to its port, so that each buffer
# stands between the clamp or the last flop and the port, and drives the port alone
for {set chain 0} {$chain < 16} {incr chain} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_ports "scan_out\[$chain\]"] \
    -buffer_name scan_out_${chain}_buffer -net_name scan_out_${chain}_buffered
}

# always-on nets that cross the whole switched region, where no always-on buffer may stand,
# would keep 600 um wires (1.7 ns slew on test_mode to the east clamp bank in an earlier run):
# chains of always-on repeaters in the south band carry them, fixed through placement and kept
# from the repairs. One repeater every 120 um holds each wire's slew to a third of the limit, and
# a chain stops half a step short of the far end of the span.
set core_box [lindex [[$block findRegion PD_CORE] getBoundaries] 0]
set core_area_box [$block getCoreArea]
set band_y [expr {([$core_area_box yMin] + [$core_box yMin]) / 2000.0}]
set core_west [expr {[$core_box xMin] / 1000.0}]
set core_east [expr {[$core_box xMax] / 1000.0}]
set repeater_step 120.0
set repeater_end [expr {$repeater_step / 2.0}]
# the east chains start in the middle of the east strip; the west one starts 8 um into the west
# strip, beside the switched region, where the chain's last flop in the east hands over
set east_start [expr {($core_east + [$core_area_box xMax] / 1000.0) / 2.0}]
set west_start [expr {$core_west - 8.0}]
set repeaters {}
# loads: the pins or ports to drive; from x towards the driver in steps, while inside the span
proc band_repeaters {loads x step name} {
  global band_y core_west core_east repeaters repeater_end
  set count 0
  while {$x > $core_west + $repeater_end && $x < $core_east - $repeater_end || $count == 0} {
    set repeater [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -location [list $x $band_y] \
      -buffer_name ${name}_repeater -net_name ${name}_repeated]
    lappend repeaters [get_full_name $repeater]
    set loads [get_pins -of_objects $repeater -filter "direction == input"]
    set x [expr {$x + $step}]
    incr count
  }
  puts "$name: $count repeaters in the south band"
}
proc east_loads {net} {
  set pins {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[group_name [$::block findInst [get_full_name [get_cells -of_objects $pin]]]] eq "east_bank"} {
      lappend pins $pin
    }
  }
  return $pins
}
# test_mode to the east clamp bank, scan_en to the east strip's flops, and the always-on
# clk chain's output from its last flop in the east strip to its port in the west
band_repeaters [get_pins [lsearch -all -inline -glob [lmap pin [get_pins -of_objects [get_nets test_mode] -filter "direction == input"] { get_full_name $pin }] u_clamp_east/*]] \
  $east_start -$repeater_step test_mode_east
band_repeaters [east_loads [get_nets -of_objects [get_pins -of_objects $scan_en_buffer -filter "direction == output"]]] $east_start -$repeater_step scan_en_east
band_repeaters [get_ports {scan_out[14]}] $west_start $repeater_step scan_out_14
foreach name $repeaters {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch $repeaters

# the clamp banks stay as written: a repair once copied the east handshake clamp, so that the
# dec_valid port and the data clamps' hold inputs came from two cells
set clamps [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] u_clamp_*]
set_dont_touch $clamps
puts "clamp bank cells kept: [llength $clamps]"

# each port net keeps its one buffer: a repair once hung the pwr_req gate straight on
# rst_n beside the port's buffer, and sign-off wants a buffer between every port and logic
set port_nets {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    lappend port_nets [$net getName]
  }
}
set_dont_touch $port_nets
puts "port nets kept: [llength $port_nets]"

# the input buffer belongs by the symbol pins at the west end of the central channel, and is held
# there through the timing-driven placement, since its wires to the branch-metric unit outweigh
# the few port nets. It takes a 16 um by 24 um block, the span that the floorplan gives its pins.
proc hold_cells {pattern llx lly urx ury} {
  set insts [lsearch -all -inline -glob [lmap inst [$::block getInsts] { $inst getName }] $pattern]
  set count [llength $insts]
  set columns [expr {max(1, int(ceil(sqrt($count * ($urx - $llx) / ($ury - $lly)))))}]
  set index 0
  foreach name $insts {
    set inst [$::block findInst $name]
    set x [expr {$llx + ($index % $columns) * ($urx - $llx) / $columns}]
    set y [expr {$lly + ($index / $columns) * ($ury - $lly) / ceil($count / double($columns))}]
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts "hold_cells: $count cells of $pattern"
  return $insts
}
set channel_low 0
set channel_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
      set channel_low [expr {max($channel_low, [$box yMax])}]
    } else {
      set channel_high [expr {min($channel_high, [$box yMin])}]
    }
  }
}
set channel_middle [expr {($channel_low + $channel_high) / 2000.0}]
set hold_width 16.0
set hold_half_height 12.0
set band_low [expr {$channel_middle - $hold_half_height}]
set band_high [expr {$channel_middle + $hold_half_height}]
set west_x [expr {$core_west + 1.0}]
set held [hold_cells "u_core/u_fifo.*" $west_x $band_low [expr {$west_x + $hold_width}] $band_high]
# the output packer likewise at the east end, by the decoded-stream pins: at 1.5 GHz the port
# budgets leave its registers no more than a short wire to the east clamps
set east_x [expr {$core_east - 1.0 - $hold_width}]
lappend held {*}[hold_cells "u_core/u_out.*" $east_x $band_low [expr {$east_x + $hold_width}] $band_high]
# halt_req stands in the west strip beside the input buffer, since its path to sym_ready through
# the buffer missed by 42 ps from where placement put it
lappend held {*}[hold_cells "u_aon/u_power_ctrl.halt_req*" [expr {$core_west - 4.0}] $band_low [expr {$core_west - 2.0}] [expr {$band_low + 2.0}]]
# the core clock gate stands at the root of the core tree, so its enable is due some 400 ps before
# the registers' clock: the gate and its enable register stand together by the clk pin
lappend held {*}[hold_cells "u_aon/u_core_clk_gate.*" [expr {$core_west - 8.0}] [expr {$band_low - 4.0}] [expr {$core_west - 6.0}] [expr {$band_low - 2.0}]]
lappend held {*}[hold_cells "u_aon/u_power_ctrl.core_clock_enable*" [expr {$core_west - 4.0}] [expr {$band_low - 4.0}] [expr {$core_west - 2.0}] [expr {$band_low - 2.0}]]

# timing-driven placement with the chains in
global_placement -density 0.62 -pad_left 1 -pad_right 1 -timing_driven -routability_driven
foreach name [concat $held $repeaters] {
  [$block findInst $name] setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_design_test_free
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
