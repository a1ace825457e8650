# cells added by the tools join the domain of what they drive; a cell that drives any always-on pin stays outside the fence
set core_group [$block findGroup PD_CORE]

proc in_core {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [expr {[$group getName] eq "PD_CORE"}]
  }
  string match "u_core/*" [$inst getName]
}

proc join_domains {} {
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$::block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[string match "u_*" [$inst getName]] || [string match "TAP_*" [$inst getName]] || [string match "PHY_*" [$inst getName]]} {
        continue
      }
      set loads 0
      set core_loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal]} {
            incr loads
            if {[in_core [$sink getInst]]} {
              incr core_loads
            }
          }
        }
        incr loads [llength [$net getBTerms]]
      }
      if {$loads > 0 && $loads == $core_loads} {
        $::core_group addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "join_domains: $joined added cells in PD_CORE"
}
