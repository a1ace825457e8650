# cells that the tools add (buffers, resized and rebuilt logic, clock-tree cells, all of
# source TIMING) join a domain before each legalization: a cell driven from a
# fenced group joins that group (a net takes the supply of its driver, so no always-on net
# gets a buffer in the switched region, whatever hierarchy the tool names the buffer after);
# a cell on a port's net joins the core when everything it drives is in the core
set core_group [$block findGroup PD_CORE]

proc group_name {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    return ""
  }
  return [$group getName]
}

proc in_core {inst} {
  expr {[group_name $inst] eq "PD_CORE"}
}

proc driver_group {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach source [$net getITerms] {
      if {[$source isOutputSignal]} {
        set driver [$source getInst]
        if {[in_core $driver]} {
          return PD_CORE
        }
        return [group_name $driver]
      }
    }
  }
  return ""
}

proc drives_only_core {inst} {
  set loads 0
  set core_loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        incr loads
        incr core_loads [in_core [$sink getInst]]
      }
    }
    incr loads [llength [$net getBTerms]]
  }
  expr {$loads > 0 && $loads == $core_loads}
}

proc join_domains {} {
  set joined [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$::block getInsts] {
      # the south band's repeaters are kept from the repairs and stay where they were put:
      # the scan_out[14] chain, driven from the east strip, would otherwise join the east
      # strip's group and be legalized there, 600 um from its port
      if {[$inst getGroup] ne "NULL" || [$inst getSourceType] ne "TIMING" || [$inst isDoNotTouch]} {
        continue
      }
      set target [driver_group $inst]
      if {$target eq "" && [drives_only_core $inst]} {
        set target PD_CORE
      }
      if {$target ne ""} {
        [$::block findGroup $target] addInst $inst
        dict incr joined $target
        set changed 1
      }
    }
  }
  puts "join_domains: [dict get [dict merge {PD_CORE 0 east_bank 0} $joined] PD_CORE] cells in PD_CORE, [dict get [dict merge {PD_CORE 0 east_bank 0} $joined] east_bank] in the east strip"
}
