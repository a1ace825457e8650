# supply nets
foreach name {VDD VDD_SW VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType [expr {$name eq "VSS" ? "GROUND" : "POWER"}]
}

set region_x0 [expr {round($region_llx * $dbu)}]
set region_y0 [expr {round($region_lly * $dbu)}]
set region_x1 [expr {round($region_urx * $dbu)}]
set region_y1 [expr {round($region_ury * $dbu)}]
set core_x0 [expr {round($margin * $dbu)}]
set core_y0 $core_x0
set core_x1 [expr {round(($margin + $core_width) * $dbu)}]
set core_y1 [expr {round(($margin + $core_height) * $dbu)}]

# rows that cross a side edge of the switched region are split there, so that each
# domain draws rails along its own rows only. The always-on part stops 1.08 um short
# of the edge to keep VDD and VDD_SW cells apart. Pieces under 20 sites are dropped.
set domain_gap [expr {round(1.08 * $dbu)}]
set min_row_sites 20
set split_rows 0
set freed {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  if {$y < $region_y0 || [$box yMax] > $region_y1 || $x1 <= $region_x0 || $x0 >= $region_x1} {
    continue
  }
  if {$x0 >= $region_x0 && $x1 <= $region_x1} {
    continue
  }
  set step [$row getSpacing]
  set site [$row getSite]
  set orient [$row getOrient]
  set name [$row getName]
  set pieces [list \
    ${name}_west $x0 [expr {min($x1, $region_x0 - $domain_gap)}] \
    $name [expr {max($x0, $region_x0)}] [expr {min($x1, $region_x1)}] \
    ${name}_east [expr {max($x0, $region_x1 + $domain_gap)}] $x1]
  odb::dbRow_destroy $row
  set free_from $x0
  foreach {piece start end} $pieces {
    set sites [expr {($end - $start) / $step}]
    if {$sites < $min_row_sites} {
      continue
    }
    odb::dbRow_create $block $piece $site $start $y $orient HORIZONTAL $sites $step
    if {$start > $free_from} {
      lappend freed [list $free_from $y $start [$box yMax]]
    }
    set free_from [expr {$start + $sites * $step}]
  }
  if {$free_from < $x1} {
    lappend freed [list $free_from $y $x1 [$box yMax]]
  }
  incr split_rows
}

# taps and endcaps that no row holds any more
set lost_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach area $freed {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr lost_taps
      break
    }
  }
}
puts "pdn: $split_rows rows split at the region edges, $lost_taps taps left without a row removed"

source flow/supplies.tcl
connect_supplies

# domain grids: rails, M5 and M6 straps, the macros' M4 pins
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set rail_width [expr {[[$tech findLayer M1] getWidth] / double($dbu)}]
set m5_width 0.216
set m5_pitch [expr {16 * $row_height}]
set m5_offset 1.0
set m6_width 0.288

# M6 power straps lie a quarter of the pitch above the M8 lines, which start in the middle
# of the south band, and ground straps half a pitch further on
set strap_pitch [expr {40 * $row_height}]
set band_y [expr {($margin + $region_lly) / 2.0}]
set m6_power_y [expr {$band_y + $strap_pitch / 4}]
set m6_ground_y [expr {$m6_power_y + $strap_pitch / 2}]

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -region PD_CORE -power VDD_SW -ground VSS

define_pdn_grid -name always_on -voltage_domains CORE
add_pdn_stripe -grid always_on -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid always_on -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid always_on -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid always_on -layer M6 -width $m6_width -pitch $strap_pitch \
  -offset [expr {$m6_power_y - $margin}] -starts_with POWER
add_pdn_connect -grid always_on -layers {M1 M2}
add_pdn_connect -grid always_on -layers {M2 M5}
add_pdn_connect -grid always_on -layers {M5 M6}

define_pdn_grid -name switched -voltage_domains PD_CORE
add_pdn_stripe -grid switched -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid switched -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid switched -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid switched -layer M6 -width $m6_width -pitch $strap_pitch \
  -offset [expr {$m6_ground_y - $region_lly}] -starts_with GROUND
add_pdn_connect -grid switched -layers {M1 M2}
add_pdn_connect -grid switched -layers {M2 M5}
add_pdn_connect -grid switched -layers {M5 M6}

define_pdn_grid -name macros -macro -cells fakeram7_256x256 -voltage_domains PD_CORE -halo 1.0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M8 straps take turns between power and VSS every 5.4 um, midway between the M6
# straps, starting with VDD in the south band. VSS runs the full width and joins the
# two domains. A power strap is VDD_SW over the region and VDD beyond it.
set m8_width 1.6
set half_m8 [expr {round($m8_width / 2 * $dbu)}]
foreach name {VDD VDD_SW VSS} {
  set top_wire($name) [odb::dbSWire_create [$block findNet $name] ROUTED]
}
set band_width [$m8 getMaxWidth]
set wide_space [$m8 findV55Spacing $band_width $band_width]
set first_line [expr {round($band_y * $dbu)}]
set line_step [expr {round($strap_pitch / 2 * $dbu)}]

# the lines are as wide as M8 allows, but for the first one above the band, which keeps
# the wide spacing from the band's second strap. A line's stacks keep their size, since
# they are held to six rows of cuts.
set y $first_line
set index 0
set power_strap 1
set m8_lines {}
while {$y + $band_width / 2 <= $core_y1} {
  set half [expr {$index == 1 ? $half_m8 : $band_width / 2}]
  set y0 [expr {$y - $half}]
  set y1 [expr {$y + $half}]
  if {!$power_strap} {
    odb::dbSBox_create $top_wire(VSS) $m8 $core_x0 $y0 $core_x1 $y1 STRIPE
    lappend m8_lines $y0 $y1
  } elseif {$y1 < $region_y0} {
    # the band carries the east strip's and its own current 600 um from the west bumps:
    # its strap is as wide as M8 allows, with a second VDD strap above it, at the wide
    # spacing from each neighbour, over the region's first rows
    set band_m8 [list [expr {$y - $band_width / 2}] [expr {$y + $band_width / 2}] \
      [expr {$y + $band_width / 2 + $wide_space}] [expr {$y + $band_width / 2 + $wide_space + 2 * $half_m8}]]
    foreach {y0 y1} $band_m8 {
      odb::dbSBox_create $top_wire(VDD) $m8 $core_x0 $y0 $core_x1 $y1 STRIPE
      lappend m8_lines $y0 $y1
    }
  } else {
    odb::dbSBox_create $top_wire(VDD) $m8 $core_x0 $y0 [expr {$region_x0 - $domain_gap}] $y1 STRIPE
    odb::dbSBox_create $top_wire(VDD_SW) $m8 $region_x0 $y0 $region_x1 $y1 STRIPE
    odb::dbSBox_create $top_wire(VDD) $m8 [expr {$region_x1 + $domain_gap}] $y0 $core_x1 $y1 STRIPE
    lappend m8_lines $y0 $y1
  }
  set y [expr {$y + $line_step}]
  incr index
  set power_strap [expr {!$power_strap}]
}

# each bump sits on M9 stripes that fill its 50 um cell less a 2 um gap. They stay
# inside the area of the bump (the region or an always-on strip) and run on to the
# edge of that area where no bump of the same area follows.
# The always-on area keeps 8 um VDD straps along the west and east core edges, since it
# has few VDD bumps and none over the band or, on a narrow die, over the east strip.
set strap_gap [expr {round(2.0 * $dbu)}]
set edge_strap [expr {round(8.0 * $dbu)}]
set stripe_width [expr {round(1.9 * $dbu)}]
set stripe_pitch [expr {$stripe_width + [$m9 findV55Spacing $stripe_width $stripe_width]}]

# the band and the east strip draw their VDD current 600 um from the west bumps, more than
# the band's M8 straps carry within the limit. Five VDD M9 lines run along the bottom of
# the core from edge strap to edge strap, below the first bump row's pads, and the
# upright stripes start above them.
set band_m9_lines 5
for {set line 0} {$line < $band_m9_lines} {incr line} {
  set y0 [expr {$core_y0 + $line * $stripe_pitch}]
  odb::dbSBox_create $top_wire(VDD) $m9 $core_x0 $y0 $core_x1 [expr {$y0 + $stripe_width}] STRIPE
}
set m9_floor [expr {max($region_y0, $core_y0 + $band_m9_lines * $stripe_pitch)}]

set west_area [list [expr {$core_x0 + $edge_strap + $strap_gap}] $m9_floor \
  [expr {$region_x0 - $domain_gap}] $core_y1]
set east_area [list [expr {$region_x1 + $domain_gap}] $m9_floor \
  [expr {$core_x1 - $edge_strap - $strap_gap}] $core_y1]
set bumps {}
set bump_area [dict create]
foreach line [split [exec python3 flow/bumps.py $die_width $die_height \
    --region $region_llx $region_lly $region_urx $region_ury] "\n"] {
  if {![regexp {^(VDD|VDD_SW|VSS) ([0-9.]+) ([0-9.]+)$} $line -> name x y]} {
    continue
  }
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  if {$x >= $region_x0 && $x <= $region_x1 && $y >= $region_y0 && $y <= $region_y1} {
    set area [list $region_x0 $m9_floor $region_x1 $region_y1]
  } elseif {$x < $region_x0} {
    set area $west_area
  } else {
    set area $east_area
  }
  lappend bumps $name $x $y $area
  dict set bump_area "$x $y" $area
}

# bump pitch as the bump map gives it, from its first column to the next
set bump_columns [lsort -integer -unique [lmap {name x y area} $bumps {set x}]]
set bump_pitch [expr {[lindex $bump_columns 1] - [lindex $bump_columns 0]}]

proc strap_edge {x y area edge inner} {
  if {[dict exists $::bump_area "$x $y"] && [dict get $::bump_area "$x $y"] eq $area} {
    return $inner
  }
  return $edge
}

# M9 may be at most 2 um wide, so a wide strap is drawn as 1.9 um stripes at the wide
# spacing, upright, one of them centred on the given line (the bump)
proc m9_stripes {x0 y0 x1 y1 centre} {
  set stripes {}
  if {$x1 - $x0 <= $::stripe_width} {
    return [list [list $x0 $y0 $x1 $y1]]
  }
  set first [expr {$centre - $::stripe_width / 2}]
  while {$first - $::stripe_pitch >= $x0} {
    set first [expr {$first - $::stripe_pitch}]
  }
  while {$first < $x0} {
    set first [expr {$first + $::stripe_pitch}]
  }
  for {set start $first} {$start + $::stripe_width <= $x1} {incr start $::stripe_pitch} {
    lappend stripes [list $start $y0 [expr {$start + $::stripe_width}] $y1]
  }
  return $stripes
}

foreach name {VDD VDD_SW VSS} {
  set bump_term($name) [odb::dbBTerm_create [$block findNet $name] $name]
  $bump_term($name) setSigType [expr {$name eq "VSS" ? "GROUND" : "POWER"}]
  $bump_term($name) setIoType INOUT
  $bump_term($name) setSpecial
}
# only the stripes under the bump's pad stay on its own net. The others take turns between
# VSS and the power net of the area and run on through the whole column of bumps, so that
# both nets have M9 over every cell instead of reaching the middle of a cell of the other
# net along M8 alone.
set pad_width 16.0
set pad_half [expr {round($pad_width / 2 * $dbu)}]
set region_area [list $region_x0 $m9_floor $region_x1 $region_y1]
set bump_count [dict create VDD 0 VDD_SW 0 VSS 0]
set reach [expr {($bump_pitch - $strap_gap) / 2}]
set shared [dict create]
foreach {name x y area} $bumps {
  lassign $area area_x0 area_y0 area_x1 area_y1
  set x0 [strap_edge [expr {$x - $bump_pitch}] $y $area $area_x0 [expr {$x - $reach}]]
  set x1 [strap_edge [expr {$x + $bump_pitch}] $y $area $area_x1 [expr {$x + $reach}]]
  set y0 [strap_edge $x [expr {$y - $bump_pitch}] $area $area_y0 [expr {$y - $reach}]]
  set y1 [strap_edge $x [expr {$y + $bump_pitch}] $area $area_y1 [expr {$y + $reach}]]
  set power [expr {$area eq $region_area ? "VDD_SW" : "VDD"}]
  set pin [odb::dbBPin_create $bump_term($name)]
  foreach stripe [m9_stripes $x0 $y0 $x1 $y1 $x] {
    lassign $stripe stripe_x0 stripe_y0 stripe_x1 stripe_y1
    if {$stripe_x0 >= $x - $pad_half && $stripe_x1 <= $x + $pad_half} {
      odb::dbSBox_create $top_wire($name) $m9 {*}$stripe STRIPE
      odb::dbBox_create $pin $m9 {*}$stripe
      continue
    }
    set step [expr {($stripe_x0 + $stripe_width / 2 - $x) / $stripe_pitch}]
    set key [list $stripe_x0 $stripe_x1 [expr {$step % 2 ? $power : "VSS"}]]
    if {[dict exists $shared $key]} {
      lassign [dict get $shared $key] low high
      set stripe_y0 [expr {min($low, $stripe_y0)}]
      set stripe_y1 [expr {max($high, $stripe_y1)}]
    }
    dict set shared $key [list $stripe_y0 $stripe_y1]
  }
  $pin setPlacementStatus FIRM
  dict incr bump_count $name
}
dict for {key span} $shared {
  lassign $key stripe_x0 stripe_x1 name
  odb::dbSBox_create $top_wire($name) $m9 $stripe_x0 [lindex $span 0] $stripe_x1 [lindex $span 1] STRIPE
}
set west_edge [expr {min($core_x0 + $edge_strap, $region_x0 - $domain_gap)}]
set east_edge [expr {max($core_x1 - $edge_strap, $region_x1 + $domain_gap)}]
foreach box [list [list $core_x0 $core_y0 $west_edge $core_y1] [list $east_edge $core_y0 $core_x1 $core_y1]] {
  foreach stripe [m9_stripes {*}$box [lindex $box 0]] {
    odb::dbSBox_create $top_wire(VDD) $m9 {*}$stripe STRIPE
  }
}
puts "pdn: bumps VDD [dict get $bump_count VDD], VDD_SW [dict get $bump_count VDD_SW], VSS [dict get $bump_count VSS]"
if {0 in [dict values $bump_count]} {
  error "pdn: a supply net has no bump"
}

# the band's M5 straps are too short for a stack from M5 to M8 (no via was inserted
# there), so each gets an M7 stub across both band straps, joined to the M6 strap below
set half_m5 [expr {round($m5_width / 2 * $dbu)}]
set stubs 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m5} {
      continue
    }
    if {[$box yMax] > $region_y0 || [$box xMin] < $region_x0 || [$box xMax] > $region_x1} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    odb::dbSBox_create $top_wire(VDD) $m7 [expr {$x - $half_m5}] [lindex $band_m8 0] \
      [expr {$x + $half_m5}] [lindex $band_m8 3] STRIPE
    incr stubs
  }
}
puts "pdn: $stubs M7 stubs in the south band"
if {$stubs == 0} {
  error "pdn: no VDD M5 strap in the south band"
}

# the band's VSS straps reach the rest of VSS only at the strips, along the band's M6
# strap, so each gets an M7 stub from that strap up to the first VSS M8 line
set vss_m6 {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box yMax] <= $region_y0} {
      lappend vss_m6 [$box yMin]
    }
  }
}
set stub_y0 [lindex [lsort -integer $vss_m6] 0]
set stub_y1 [expr {$first_line + $line_step + $half_m8}]
set stubs 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m5} {
      continue
    }
    if {[$box yMax] > $region_y0 || [$box xMin] < $region_x0 || [$box xMax] > $region_x1} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    odb::dbSBox_create $top_wire(VSS) $m7 [expr {$x - $half_m5}] $stub_y0 [expr {$x + $half_m5}] $stub_y1 STRIPE
    incr stubs
  }
}
puts "pdn: $stubs VSS M7 stubs in the south band"
if {$stubs == 0} {
  error "pdn: no VSS M5 strap in the south band"
}

# vias from M9 down to the M5 straps of both domains, over the wires drawn above. The
# stacks through M6 and M7 are held to six rows of cuts, which leaves most M6 tracks
# under an M8 strap free. Cuts from M6 up stand 0.34 um apart along the strap, since
# pdngen's default arrays break the 45 nm spacing between V6 cuts.
set stack_cut_pitch {0.34 0.08}
set stack_cut_rows 6
set top_cut_pitch 0.114
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW
define_pdn_grid -name top -existing
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_cut_rows
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $top_cut_pitch
pdngen

# M8 segments in the gaps between the lines, with no stacks below them, so that they take
# no track under M8. Each carries the net of the bump whose cell holds it, which gives
# the bump's net about twice the M8 over its own cell and a landing near its centre.
# A gap below the M9 floor carries VDD along the band instead.
set gaps {}
set lines [lsort -integer -stride 2 $m8_lines]
foreach {low_y0 low_y1} [lrange $lines 0 end-2] {high_y0 high_y1} [lrange $lines 2 end] {
  set y0 [expr {$low_y1 + $wide_space}]
  set y1 [expr {$high_y0 - $wide_space}]
  if {$y1 - $y0 >= $dbu} {
    lappend gaps $y0 $y1
  }
}
set segments 0
foreach {gap_y0 gap_y1} $gaps {
  if {$gap_y1 <= $m9_floor} {
    odb::dbSBox_create $top_wire(VDD) $m8 $core_x0 $gap_y0 $core_x1 $gap_y1 STRIPE
    incr segments
  }
}
foreach {name x y area} $bumps {
  lassign $area area_x0 area_y0 area_x1 area_y1
  set x0 [strap_edge [expr {$x - $bump_pitch}] $y $area $area_x0 [expr {$x - $reach}]]
  set x1 [strap_edge [expr {$x + $bump_pitch}] $y $area $area_x1 [expr {$x + $reach}]]
  set y0 [strap_edge $x [expr {$y - $bump_pitch}] $area $area_y0 [expr {$y - $bump_pitch / 2}]]
  set y1 [strap_edge $x [expr {$y + $bump_pitch}] $area $area_y1 [expr {$y + $bump_pitch / 2}]]
  foreach {gap_y0 gap_y1} $gaps {
    set middle [expr {($gap_y0 + $gap_y1) / 2}]
    if {$middle >= $y0 && $middle < $y1} {
      odb::dbSBox_create $top_wire($name) $m8 $x0 $gap_y0 $x1 $gap_y1 STRIPE
      incr segments
    }
  }
}
puts "pdn: $segments M8 segments between the lines"
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW
define_pdn_grid -name gaps -existing
add_pdn_connect -grid gaps -layers {M8 M9} -cut_pitch $top_cut_pitch
pdngen

check_supplies
foreach name {VDD VDD_SW VSS} {
  check_power_grid -net $name -floorplanning
}
