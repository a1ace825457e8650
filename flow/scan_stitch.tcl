# chains by location: 14 core chains on clk, one always-on chain on clk and one on pclk

proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

# a flop behind a clock gate of its own unit
proc gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [expr {![string match "u_aon/u_core_clk_gate*" [[$iterm getInst] getName]]}]
    }
  }
  return 0
}

# the ends of a chain are port registers, so they must sit on the main tree, not behind a
# clock gate, whose branch arrives apart from the mean
proc ungated_ends {ordered} {
  set first [lsearch -exact [lmap inst $ordered { gated $inst }] 0]
  if {$first > 0} {
    set ordered [linsert [lreplace $ordered $first $first] 0 [lindex $ordered $first]]
  }
  for {set index [expr {[llength $ordered] - 1}]} {$index > 0} {incr index -1} {
    set inst [lindex $ordered $index]
    if {![gated $inst] && ![string match "*stage1*" [$inst getName]]} {
      break
    }
  }
  if {$index > 0 && $index < [llength $ordered] - 1} {
    set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
  }
  return $ordered
}

# serpentine order in bands of about 10 um
proc order_chain {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set band [expr {$y / 10000}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
  # no chain ends on the first stage of a synchronizer
  if {[string match "*stage1*" [[lindex $ordered end] getName]]} {
    set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
  }
  return [ungated_ends $ordered]
}

# the spare flops of a core chain come last, before its clamp: sign-off's equivalence check
# leaves a spare undecided where it drives the scan input of a functional flop
proc spares_last {insts} {
  set functional {}
  set spares {}
  foreach inst $insts {
    if {[regexp {(^|/)spare_} [$inst getName]]} {
      lappend spares $inst
    } else {
      lappend functional $inst
    }
  }
  if {$spares eq {}} {
    return [order_chain $functional]
  }
  concat [order_chain $functional] [order_chain $spares]
}

proc stitch {chain insts scan_in} {
  set previous [port_net $scan_in]
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  puts "scan_stitch: chain $chain, [llength $insts] flops"
  return $previous
}

set core_flops {}
set aon_clk_flops {}
set aon_pclk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst]
  if {[string match "u_core/*" [$inst getName]]} {
    if {$root ne "clk"} {
      error "scan_stitch: core flop [$inst getName] clocked from '$root'"
    }
    lappend core_flops $inst
  } elseif {$root eq "clk"} {
    lappend aon_clk_flops $inst
  } elseif {$root eq "pclk"} {
    lappend aon_pclk_flops $inst
  } else {
    error "scan_stitch: no clock for [$inst getName]"
  }
}

# core chains in strips from west to east, ending at their clamps in the west strip
set core_chains 14
set by_x [lsort -integer -command {apply {{a b} {expr {[lindex [location $a] 0] - [lindex [location $b] 0]}}}} $core_flops]
set per_chain [expr {int(ceil([llength $by_x] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set members [spares_last [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
  set tail [stitch $chain $members "scan_in\[$chain\]"]
  set port_net [port_net "scan_out\[$chain\]"]
  set clamp ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set clamp [$iterm getInst]
    }
  }
  if {$clamp eq "" || ![string match "u_clamp_west/*u_and" [$clamp getName]]} {
    error "scan_stitch: scan_out\[$chain\] is not driven by a west clamp"
  }
  set data_pin [$clamp findITerm A]
  $data_pin disconnect
  $data_pin connect $tail
}

# always-on chains end at their ports, in order from west to east, so that the east
# strip's flops come last and only their scan output crosses the block
foreach {chain flops} [list 14 $aon_clk_flops 15 $aon_pclk_flops] {
  set ordered [lsort -integer -command {apply {{a b} {expr {[lindex [location $a] 0] - [lindex [location $b] 0]}}}} $flops]
  if {[string match "*stage1*" [[lindex $ordered end] getName]]} {
    set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
  }
  set tail [stitch $chain $ordered "scan_in\[$chain\]"]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $tail
  # the tie net that the RTL gave the port keeps other constant loads; it must not keep
  # the port's name, or a netlist written from the layout joins it to the chain's end
  if {[$old getName] eq [$bterm getName]} {
    $old rename "scan_out_tie_$chain"
  }
}

# tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set busy 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set busy 1
    }
  }
  if {!$busy} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan_stitch: [llength $core_flops] core, [llength $aon_clk_flops] always-on clk and [llength $aon_pclk_flops] pclk flops; $removed idle tie cells removed"
