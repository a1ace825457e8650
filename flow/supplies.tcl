# supply pins by domain: the core, its fence group, the macros and the taps inside the
# switched region on VDD_SW, everything else on VDD, every ground pin on VSS
set supply_region [[[ord::get_db_block] findRegion PD_CORE] getBoundaries]
set supply_box [lindex $supply_region 0]
set region_x0 [$supply_box xMin]
set region_y0 [$supply_box yMin]
set region_x1 [$supply_box xMax]
set region_y1 [$supply_box yMax]

proc inside_region {inst} {
  set box [$inst getBBox]
  expr {[$box xMin] >= $::region_x0 && [$box xMax] <= $::region_x1 && [$box yMin] >= $::region_y0 && [$box yMax] <= $::region_y1}
}

proc switched {inst} {
  set master [$inst getMaster]
  set group [$inst getGroup]
  if {($group ne "NULL" && [$group getName] eq "PD_CORE") || [$master isBlock]} {
    return 1
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    return [inside_region $inst]
  }
  return 0
}

proc connect_supplies {} {
  set block [ord::get_db_block]
  set counts [dict create VDD 0 VDD_SW 0 VSS 0]
  foreach inst [$block getInsts] {
    set power [expr {[switched $inst] ? "VDD_SW" : "VDD"}]
    foreach iterm [$inst getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER { set name $power }
        GROUND { set name VSS }
        default { continue }
      }
      $iterm connect [$block findNet $name]
      dict incr counts $name
    }
  }
  puts "supplies: pins on VDD [dict get $counts VDD], VDD_SW [dict get $counts VDD_SW], VSS [dict get $counts VSS]"
}

# every supply pin on the net of its domain, no placed cell across the region edge, and
# every cell of the netlist in the domain of its hierarchy
proc check_supplies {} {
  set block [ord::get_db_block]
  set wrong 0
  foreach inst [$block getInsts] {
    set power [expr {[switched $inst] ? "VDD_SW" : "VDD"}]
    if {[$inst getSourceType] in {NONE NETLIST} && ![[$inst getMaster] isBlock]} {
      set core_cell [regexp {^u_core\\?/} [$inst getName]]
      if {$core_cell != ($power eq "VDD_SW")} {
        puts "supplies: [$inst getName] of the netlist is on $power"
        incr wrong
      }
    }
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      set apart [expr {[$box xMax] <= $::region_x0 || [$box xMin] >= $::region_x1 || [$box yMax] <= $::region_y0 || [$box yMin] >= $::region_y1}]
      if {!$apart && ![inside_region $inst] || [inside_region $inst] != ($power eq "VDD_SW")} {
        puts "supplies: [$inst getName] is on $power but placed at [$box xMin] [$box yMin]"
        incr wrong
      }
    }
    foreach iterm [$inst getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER { set expected $power }
        GROUND { set expected VSS }
        default { continue }
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        incr wrong
      }
    }
  }
  puts "supplies: $wrong supply pins or cells on the wrong net"
  if {$wrong} {
    error "supplies: $wrong supply pins or cells on the wrong net"
  }
}
