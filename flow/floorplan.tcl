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

# outline: 3:1, cells and macros at 62% of the core
set site_width 0.054
set row_height 0.270
set margin 1.08
set utilization 0.62
set core_area [expr {($macro_area + $cell_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / 3.0) / 2.16) * 2.16}]
set core_width [expr {round($core_area / $core_height / 0.108) * 0.108}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macro rows: metric pairs west, decision pairs east, pins facing across 18 um channels
set macro_width 33.25
set macro_height 84.0
set channel 18.0
set pair_gap 0.54
set pair_pitch [expr {ceil((2 * $macro_width + $channel) / 0.108) * 0.108 + $pair_gap}]
set west_strip 40.0
set south_band 5.4
set core_left [expr {$margin + $west_strip + 1.08}]
set south_y [expr {ceil(($margin + $south_band) / 2.16) * 2.16}]
set north_y [expr {floor(($margin + $core_height - $macro_height) / 2.16) * 2.16}]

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

proc place_pair {west east column y} {
  set x [expr {ceil(($::core_left + $column * $::pair_pitch) / 0.108) * 0.108}]
  set x_east [expr {ceil(($x + $::macro_width + $::channel) / 0.108) * 0.108}]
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

set macro_east [expr {$core_left + 7 * $pair_pitch - $pair_gap}]
set east_strip [expr {$margin + $core_width - $macro_east}]
puts [format "floorplan: macros end at x = %.3f um, east strip %.3f um" $macro_east $east_strip]
if {$east_strip < 5.0} {
  error "floorplan: the east always-on strip is [format %.2f $east_strip] um wide"
}

# switched region: the core area less the west strip, the south band and the east strip
set region_llx [expr {$core_left - 1.08}]
set region_lly [expr {$south_y - 1.08}]
set region_urx [expr {$macro_east + 1.08}]
set region_ury [expr {$margin + $core_height}]
set region_llx [expr {round($region_llx / 0.108) * 0.108}]
set region_urx [expr {round($region_urx / 0.108) * 0.108}]
source flow/domains.tcl

# the east clamps and their handshake register stand in the east strip, beside the decoded-stream pins,
# so that the single-cycle handshake enable reaches dec_valid within its output budget
set east_region [odb::dbRegion_create $block east_bank]
odb::dbBox_create $east_region [expr {round($region_urx * $dbu)}] [expr {round($margin * $dbu)}] \
  [expr {round(($margin + $core_width) * $dbu)}] [expr {round(($margin + $core_height) * $dbu)}]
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

# pins: control, symbols and test on the west edge, decoded stream on the east edge
set west_pins {}
foreach port {clk pclk rst_n presetn sym_valid sym_ready sym_data psel penable pwrite paddr pwdata prdata pready pslverr pwr_req pwr_ack scan_en test_mode scan_in scan_out} {
  lappend west_pins {*}[lmap term [$block getBTerms] {
    if {[regexp "^${port}(\\\[\\d+\\\])?\$" [$term getName]]} { $term getName } else { continue }
  }]
}
set east_pins {}
foreach port {dec_valid dec_ready dec_data} {
  lappend east_pins {*}[lmap term [$block getBTerms] {
    if {[regexp "^${port}(\\\[\\d+\\\])?\$" [$term getName]]} { $term getName } else { continue }
  }]
}
puts "floorplan: [llength $west_pins] west pins, [llength $east_pins] east pins"
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 0.5

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

source flow/pdn.tcl

save_stage 1_floorplan
