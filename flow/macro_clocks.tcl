# the 28 macro clock pins (the metric macros' own, and the clock gates of the decision banks)
# leave the core tree while it is built, and then join it at a buffer whose output is about
# 70 ps ahead of the registers, so that the macros' 50 ps hold needs few delay cells and
# their read paths gain the same time
set macro_lead_ps 70.0
set gate_delay_ps 35.0
set macro_reach_um 60.0

proc macro_clock_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![regexp {g_bank} [$inst getName]]} {
      lappend pins [list $inst clk 0]
    } elseif {[string match ICG* [$master getName]] && [regexp {g_bank\D*\d+\D*u_gate} [$inst getName]]} {
      lappend pins [list $inst CLK 1]
    }
  }
  return $pins
}

proc detach_macro_clocks {} {
  set detached {}
  foreach entry [macro_clock_pins] {
    lassign $entry inst pin gated
    set iterm [$inst findITerm $pin]
    lappend detached [list [$inst getName] $pin $gated [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "macro_clocks: [llength $detached] clock pins taken off the tree"
  return $detached
}

proc pin_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc attach_macro_clocks {detached} {
  # mean arrival at the core registers
  set total 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match "u_core/*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] && $count < 2000} {
      set arrival [pin_arrival "[$inst getName]/CLK"]
      if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "macro_clocks: no register clock arrival found"
  }
  set register_arrival [expr {$total / $count}]
  puts [format "macro_clocks: mean register arrival %.1f ps over %d sample registers" $register_arrival $count]

  # the buffers of the core tree with their arrivals
  set buffers {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|CKINV|INV|HB)} $master] || [$inst getSourceType] ne "TIMING"} {
      continue
    }
    set out [$inst findITerm Y]
    set net [$out getNet]
    if {$net eq "NULL" || ![string match "*clk*" [$net getName]] && [$net getSigType] ne "CLOCK"} {
      continue
    }
    set arrival [pin_arrival "[$inst getName]/Y"]
    if {$arrival eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend buffers [list $inst $net $arrival $x $y]
  }
  puts "macro_clocks: [llength $buffers] tree buffers to choose from"

  foreach entry $detached {
    lassign $entry name pin gated old_net
    set inst [$::block findInst $name]
    set iterm [$inst findITerm $pin]
    set target [expr {$register_arrival - $::macro_lead_ps - ($gated ? $::gate_delay_ps : 0.0)}]
    set box [$inst getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_cost 1e18
    foreach buffer $buffers {
      lassign $buffer binst bnet arrival bx by
      if {$arrival > $target} {
        continue
      }
      set distance [expr {(abs($bx - $px) + abs($by - $py)) / 1000.0}]
      if {$distance > $::macro_reach_um} {
        continue
      }
      set cost [expr {($target - $arrival) + $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $buffer
      }
    }
    if {$best eq ""} {
      error "macro_clocks: no tree buffer ahead of $target ps for $name"
    }
    $iterm connect [lindex $best 1]
    puts [format "macro_clocks: %s/%s on %s (%.1f ps, aim %.1f ps)" $name $pin [[lindex $best 1] getName] [lindex $best 2] $target]
  }
}
