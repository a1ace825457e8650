source flow/setup.tcl
read_verilog $::env(NETLIST)
link_design bugloss_vd
read_mode_constraints func

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# scan flops in place of plain ones, before the area is counted
source flow/scan_swap.tcl

# area to place
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d macros, %.0f um2; standard cells %.0f um2" [llength $macros] $macro_area $cell_area]

# outline: release 1.1's, which the chip's floorplan holds for either grade. It was sized at
# 3:1 for cells and macros at 62% of the core, the height a whole number of row pairs on the
# M4 track grid and the width a whole number of site pairs.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set site_pair [expr {2 * $site_width}]
set height_step [expr {8 * $row_height}]
set margin [expr {4 * $row_height}]
set core_width [expr {5975 * $site_pair}]
set core_height [expr {100 * $height_step}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells and macros at %.1f%% of the core" [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macro rows: metric pairs west, decision pairs east, each pair's pins facing across an 18 um
# channel. Wider metric channels (30 um, with 13.2 um decision channels in the same width) gave
# less global-route overflow in some placements and far worse timing and overflow in others.
set macro_master [[lindex $macros 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set channel 18.0
# back-to-back pairs stand two rows apart
set pair_gap [expr {2 * $row_height}]
set west_strip 40.0
set south_band 5.4
# macros stand a tap halo inside the switched region
set macro_halo [expr {4 * $row_height}]
set core_left [expr {$margin + $west_strip + $macro_halo}]
set south_y [expr {ceil(($margin + $south_band) / $height_step) * $height_step}]
set north_y [expr {floor(($margin + $core_height - $macro_height) / $height_step) * $height_step}]

proc macro_by_name {pattern} {
  set found {}
  foreach inst $::macros {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

# pair columns from west to east, each as wide as its two macros and the channel
set column_x {}
set x $core_left
for {set column 0} {$column < 7} {incr column} {
  set x [expr {ceil($x / $site_pair) * $site_pair}]
  lappend column_x $x
  set x [expr {$x + 2 * $macro_width + $channel + $pair_gap}]
}

proc place_pair {west east column y} {
  set x [lindex $::column_x $column]
  set x_east [expr {ceil(($x + $::macro_width + $::channel) / $::site_pair) * $::site_pair}]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list $x_east $y] -orientation R0
}

# copy A north, copy B south, A_k above B_k
foreach {column first second} {0 0 1 1 2 3} {
  place_pair [macro_by_name "u_pm_a$first\\."] [macro_by_name "u_pm_a$second\\."] $column $north_y
  place_pair [macro_by_name "u_pm_b$first\\."] [macro_by_name "u_pm_b$second\\."] $column $south_y
}

# decision macros, D0 to D9 north and D10 to D19 south, in five columns
proc decision_macro {index} {
  set found {}
  foreach inst $::macros {
    if {[regexp {g_bank\D*(\d+)} [$inst getName] -> number] && $number == $index} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: decision macro $index matches [llength $found] instances"
  }
  return [lindex $found 0]
}
for {set column 0} {$column < 5} {incr column} {
  set first [expr {2 * $column}]
  set second [expr {2 * $column + 1}]
  place_pair [decision_macro $first] [decision_macro $second] [expr {$column + 2}] $north_y
  place_pair [decision_macro [expr {$first + 10}]] [decision_macro [expr {$second + 10}]] [expr {$column + 2}] $south_y
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

set macro_east [expr {$x - $pair_gap}]
set east_strip [expr {$margin + $core_width - $macro_east}]
puts [format "floorplan: macros end at x = %.3f um, east strip %.3f um" $macro_east $east_strip]
if {$east_strip < 5.0} {
  error "floorplan: the east always-on strip is [format %.2f $east_strip] um wide"
}

# switched region: the core area less the west strip, the south band and the east strip
set region_llx [expr {$core_left - $macro_halo}]
set region_lly [expr {$south_y - $macro_halo}]
set region_urx [expr {$macro_east + $macro_halo}]
set region_ury [expr {$margin + $core_height}]
set region_llx [expr {round($region_llx / $site_pair) * $site_pair}]
set region_urx [expr {round($region_urx / $site_pair) * $site_pair}]
source flow/domains.tcl

# the east clamps and their handshake register stand in the east strip, beside the decoded-stream pins,
# so that the single-cycle handshake enable reaches dec_valid within its output budget. The bank
# keeps to the height of the central channel, where the pins are: spread over the whole strip,
# its gates needed repeaters that cost the 1.5 GHz output budget 50 ps.
set east_region [odb::dbRegion_create $block east_bank]
odb::dbBox_create $east_region [expr {round($region_urx * $dbu)}] [expr {round(($south_y + $macro_height) * $dbu)}] \
  [expr {round(($margin + $core_width) * $dbu)}] [expr {round($north_y * $dbu)}]
$east_region setRegionType INCLUSIVE
set east_group [odb::dbGroup_create $east_region east_bank]
set east_cells 0
foreach inst [$block getInsts] {
  if {[string match "u_clamp_east/*" [$inst getName]] || [string match "u_aon/u_power_ctrl.handshake_open_east*" [$inst getName]]} {
    $east_group addInst $inst
    incr east_cells
  }
}
puts "floorplan: $east_cells cells in the east strip"

# pins: release 1.1's shapes, so that the chip takes either grade unchanged. That floorplan
# grouped them by interface: on the west edge the scan ports, clk and rst_n at the foot of the
# central channel, the symbol stream at its middle beside the input buffer, and pclk, APB and
# the power handshake beside the always-on controller; on the east edge the decoded stream.
source flow/pins.tcl
set placed_pins 0
foreach pin $release_pins {
  lassign $pin name layer x0 y0 x1 y1
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "floorplan: release 1.1's pin $name is no port"
  }
  set bpin [odb::dbBPin_create $term]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
  incr placed_pins
}
set signal_ports 0
foreach term [$block getBTerms] {
  if {[$term getSigType] eq "SIGNAL"} {
    incr signal_ports
  }
}
if {$placed_pins != $signal_ports} {
  error "floorplan: $placed_pins pins for $signal_ports signal ports"
}
puts "floorplan: $placed_pins pins as in release 1.1"

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl

save_stage 1_floorplan
