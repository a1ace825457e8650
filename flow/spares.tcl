# spare clusters for fixes in metal only. The library has no mux: an AO22 with one of the
# inverters on its select makes one.
set spare_pitch 40.0
set spare_row_width 2.7
set spare_gates {
  inv_0 INVx1_ASAP7_75t_R
  inv_1 INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  ao22_0 AO22x1_ASAP7_75t_R
  ao22_1 AO22x1_ASAP7_75t_R
  oa22 OA22x2_ASAP7_75t_R
  ao21 AO21x1_ASAP7_75t_R
  oa21 OA21x2_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the chains' own scan flop, and their scan enable after its port buffer
set flop_masters [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    dict incr flop_masters $name
    set scan_enable [[$inst findITerm SE] getNet]
  }
}
set spare_flop [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_masters] 0]

# clock nets: the core's gated clock, and the always-on clk and pclk
set core_clock ""
foreach inst [$block getInsts] {
  if {[string match "u_aon/u_core_clk_gate*" [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set core_clock [[$inst findITerm GCLK] getNet]
  }
}
if {$core_clock eq ""} {
  error "spares: no core clock gate"
}
set clock_nets [dict create core $core_clock clk [[$block findBTerm clk] getNet] pclk [[$block findBTerm pclk] getNet]]

# row segments by level; rows are cut around the macros and their halos
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set core_area [$block getCoreArea]
set row_x0 [$core_area xMin]
set row_y0 [$core_area yMin]
set row_orient [dict create]
set row_spans [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set level [expr {($y - $row_y0) / $row_height}]
  dict set row_orient $level [$row getOrient]
  dict lappend row_spans $level [list $x [expr {$x + [$row getSiteCount] * $site_width}]]
}

# areas: the switched region and the always-on strips west and east and band south of it,
# with the clocks of each cluster's flops. The east strip is the east bank's fence, where the
# tree builder's buffers, which join no group, cannot stand, so a flop there hangs on a leaf
# pushed out into the band, up to 200 um away: the east clusters hold gates alone.
set core_box [lindex [[$block findRegion PD_CORE] getBoundaries] 0]
set east_box [lindex [[$block findRegion east_bank] getBoundaries] 0]
set areas [list \
  core PD_CORE {core core} [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] \
  west "" {clk pclk} [list [$core_area xMin] [$core_area yMin] [$core_box xMin] [$core_area yMax]] \
  south "" {clk clk} [list [$core_box xMin] [$core_area yMin] [$core_box xMax] [$core_box yMin]] \
  east east_bank {} [list [$east_box xMin] [$east_box yMin] [$east_box xMax] [$east_box yMax]]]

# obstacles: macros with their tap halo, and the fixed cells of each row
set halo [expr {4 * $row_height}]
set macro_boxes {}
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED}} {
    for {set row [expr {([$box yMin] - $row_y0) / $row_height}]} {$row < ([$box yMax] - $row_y0) / $row_height} {incr row} {
      dict lappend taken $row [list [$box xMin] [$box xMax]]
    }
  }
}

# cluster layout: the tie, the gates and the flops in rows of at most spare_row_width
proc cluster_layout {members} {
  global db dbu spare_row_width
  set layout {}
  set line {}
  set line_width 0
  foreach {label master_name} $members {
    set width [[$db findMaster $master_name] getWidth]
    if {$line ne {} && $line_width + $width > $spare_row_width * $dbu} {
      lappend layout [list $line_width $line]
      set line {}
      set line_width 0
    }
    lappend line [list $label $master_name $line_width]
    incr line_width $width
  }
  lappend layout [list $line_width $line]
  return $layout
}

proc spare_fits {x row box layout_widths} {
  global macro_boxes taken row_height row_y0 row_spans
  lassign $box left bottom right top
  set y [expr {$row_y0 + $row * $row_height}]
  if {$y < $bottom || $y + [llength $layout_widths] * $row_height > $top} {
    return 0
  }
  foreach width $layout_widths {
    set x_end [expr {$x + $width}]
    if {$x < $left || $x_end > $right || ![dict exists $row_spans $row]} {
      return 0
    }
    set in_row 0
    foreach span [dict get $row_spans $row] {
      if {$x >= [lindex $span 0] && $x_end <= [lindex $span 1]} {
        set in_row 1
      }
    }
    if {!$in_row} {
      return 0
    }
    foreach macro $macro_boxes {
      lassign $macro macro_left macro_bottom macro_right macro_top
      if {$x < $macro_right && $x_end > $macro_left && $y < $macro_top && $y + $row_height > $macro_bottom} {
        return 0
      }
    }
    if {[dict exists $taken $row]} {
      foreach span [dict get $taken $row] {
        if {$x < [lindex $span 1] && $x_end > [lindex $span 0]} {
          return 0
        }
      }
    }
    incr row
    set y [expr {$y + $row_height}]
  }
  return 1
}

# grid points at the middle of equal steps of about spare_pitch. The count of grid rows is
# odd, so that the middle one runs along the central channel between the macro rows. A point
# on a macro or a fixed cell moves along its row by up to half a step, and is dropped when
# that finds no room or lands within half a step of a cluster already placed.
set pitch [expr {round($spare_pitch * $dbu)}]
set search_step [expr {4 * $site_width}]
set placed_clusters {}
set spare_insts {}
set spare_flops {}
set kept {}
set counts [dict create]
foreach {area group_name clocks box} $areas {
  lassign $box left bottom right top
  set columns [expr {max(1, round(double($right - $left) / $pitch))}]
  set grid_rows [expr {max(1, round(double($top - $bottom) / $pitch)) | 1}]
  set step_x [expr {double($right - $left) / $columns}]
  set step_y [expr {double($top - $bottom) / $grid_rows}]
  set group [expr {$group_name eq "" ? "NULL" : [$block findGroup $group_name]}]
  set prefix [expr {$area eq "core" ? "u_core/" : ""}]
  set members [list tie $spare_tie {*}$spare_gates]
  for {set index 0} {$index < [llength $clocks]} {incr index} {
    lappend members flop_$index $spare_flop
  }
  set layout [cluster_layout $members]
  set layout_widths [lmap line $layout { lindex $line 0 }]
  set power [$block findNet [expr {$area eq "core" ? "VDD_SW" : "VDD"}]]
  set ground [$block findNet VSS]
  for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set centre_x [expr {$left + ($i + 0.5) * $step_x}]
      set centre_y [expr {$bottom + ($j + 0.5) * $step_y}]
      set row [expr {round(($centre_y - $row_y0) / $row_height - [llength $layout] / 2.0)}]
      set start [expr {$row_x0 + round(($centre_x - [lindex $layout_widths 0] / 2.0 - $row_x0) / $site_width) * $site_width}]
      set found ""
      for {set offset 0} {$offset <= $step_x / 2} {incr offset $search_step} {
        foreach x [list [expr {$start + $offset}] [expr {$start - $offset}]] {
          if {$found eq "" && [spare_fits $x $row $box $layout_widths]} {
            set found $x
          }
        }
        if {$found ne ""} {
          break
        }
      }
      if {$found eq ""} {
        continue
      }
      set near 0
      foreach other $placed_clusters {
        if {hypot([lindex $other 0] - $found, [lindex $other 1] - $row * $row_height) < min($step_x, $step_y) / 2} {
          set near 1
        }
      }
      if {$near} {
        continue
      }
      lappend placed_clusters [list $found [expr {$row * $row_height}]]
      dict incr counts $area
      set base ${prefix}spare_${area}_[dict get $counts $area]

      # cells held FIRM where the grid puts them, through the placer, the repairs and
      # legalization. The flops are clocked and on the scan enable now, before the stitch and
      # the clock tree, which take them as they take every other flop.
      set tie_net [odb::dbNet_create $block ${base}_tie_low]
      lappend kept [$tie_net getName]
      set flop_index 0
      set line_row $row
      foreach line [lmap line $layout { lindex $line 1 }] {
        set orient [dict get $row_orient $line_row]
        set y [expr {$row_y0 + $line_row * $row_height}]
        foreach member $line {
          lassign $member label master_name x_offset
          set inst [odb::dbInst_create $block [$db findMaster $master_name] ${base}_$label]
          if {$group ne "NULL"} {
            $group addInst $inst
          }
          $inst setOrient $orient
          $inst setLocation [expr {$found + $x_offset}] $y
          $inst setPlacementStatus FIRM
          dict lappend taken $line_row [list [expr {$found + $x_offset}] [expr {$found + $x_offset + [[$inst getMaster] getWidth]}]]
          if {$label eq "tie"} {
            [$inst findITerm L] connect $tie_net
          } elseif {[string match flop_* $label]} {
            [$inst findITerm D] connect $tie_net
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm CLK] connect [dict get $clock_nets [lindex $clocks $flop_index]]
            [$inst findITerm QN] connect [odb::dbNet_create $block ${base}_${label}_qn]
            incr flop_index
            lappend spare_flops [$inst getName]
          } else {
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
              }
            }
          }
          foreach iterm [$inst getITerms] {
            switch [[$iterm getMTerm] getSigType] {
              POWER { $iterm connect $power }
              GROUND { $iterm connect $ground }
            }
          }
          lappend spare_insts [$inst getName]
          if {![string match flop_* $label]} {
            lappend kept [$inst getName]
          }
        }
        incr line_row
      }
    }
  }
}

# the gates, the tie cells and their nets stay as placed; the flops stay free for the tree
# builder, which cannot hang a kept flop on its tree
set_dont_touch $kept
puts "spares: [llength $placed_clusters] clusters, [join [lmap {area count} $counts { list $area $count }] {, }];\
  [llength $spare_insts] cells, [llength $spare_flops] of them $spare_flop"
