# Port registers' clock arrival, balanced on the routed layout ahead of the ECO's repairs.
#
# The port budgets count from the mean clock arrival at clk's registers, and the registers on
# port paths must stay within 5% of the period of that mean (33.3 ps) at every corner. The tree
# builder balances the always-on leaves by the clk pin against the core's gated branch only
# coarsely: on run 65's routed layout, by this extraction, the isolation, halt and
# reset-synchronizer registers and a west spare flop arrived 44 to 46 ps early at SS, and the
# east handshake register 35 ps. The estimates before routing cannot place them: on the clock
# tree's placement parasitics the earliest read 30 ps early, and a trial that balanced them
# there found them 40 ps early again once routed, so the balance is struck on the routed
# extraction.
#
# Each port register more than port_clock_tolerance before the mean gets clock buffers on its
# own clock pin, one chain for the early pins of each leaf net, and the fewest stages that bring
# it within the tolerance: its other paths keep what the early clock gave them where the budget
# allows. The east handshake register's output paths to dec_data, through the clamps, had no
# more than one stage to give: delaying the whole always-on branch to the mean by two stages
# left them 27 ps short.
# The rest of each leaf stays as built. A register clocked later launches later, so the hold
# buffers just after it are taken out, and the hold repair that follows puts back what it still
# needs. The tolerance stays 5 ps inside the limit, for the difference between this extraction
# and the sign-off's.

set port_clock_tolerance 28.0
set port_clock_buffer BUFx4_ASAP7_75t_SL
# a buffer's delay on the routed layout at SS, with a few registers as its load
set port_clock_step 25.0

# the registers that launch to an output or capture from an input, by their clock pins, out of
# the clock pins of one clock's registers
proc port_register_clock_pins {clock_pins} {
  set registers [dict create]
  foreach pin $clock_pins {
    dict set registers [get_full_name $pin] 1
  }
  set found [dict create]
  foreach port [get_ports *] {
    if {[get_full_name $port] in {clk pclk}} {
      continue
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
    } elseif {$direction eq "output"} {
      set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
    } else {
      continue
    }
    foreach cell $cells {
      foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
        if {[dict exists $registers [get_full_name $pin]]} {
          dict set found [get_full_name $pin] 1
        }
      }
    }
  }
  return [dict keys $found]
}

proc late_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

proc balance_port_clocks {clock_name} {
  global port_clock_tolerance port_clock_buffer port_clock_step block
  set all_pins [get_pins -of_objects [all_registers -clock $clock_name -cells] -filter "is_clock"]
  set port_pins [port_register_clock_pins $all_pins]
  if {![llength $port_pins]} {
    error "port_clocks: no port registers on $clock_name"
  }
  set sum 0.0
  foreach pin $all_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $all_pins]}]
  # early port register clock pins by the net that clocks them
  set early [dict create]
  set worst 0.0
  foreach name $port_pins {
    set gap [expr {$mean - [late_arrival $name]}]
    set worst [expr {max($worst, $gap)}]
    if {$gap > $port_clock_tolerance} {
      dict lappend early [get_full_name [get_nets -of_objects [get_pins $name]]] $name
    }
  }
  puts [format "port_clocks: %s mean %.1f ps at %d registers, %d port registers, earliest %.1f ps before it, %d more than %.0f ps early" \
    $clock_name $mean [llength $all_pins] [llength $port_pins] $worst [llength [concat {*}[dict values $early]]] $port_clock_tolerance]
  set added 0
  set ::port_clock_delayed {}
  dict for {net names} $early {
    set gap 0.0
    set xs {}
    set ys {}
    foreach name $names {
      set gap [expr {max($gap, $mean - [late_arrival $name])}]
      set inst [$block findInst [string map {\\ ""} [get_full_name [get_cells -of_objects [get_pins $name]]]]]
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]
    # the fewest stages that bring the group within the tolerance: the register's other paths
    # keep as much of what the early clock gave them as the budget leaves
    set stages [expr {int(ceil(($gap - $port_clock_tolerance) / $port_clock_step))}]
    set registers [lmap name $names { get_cells -of_objects [get_pins $name] }]
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr added
      set buffer [insert_buffer -buffer_cell $port_clock_buffer -load_pins [get_pins $names] -location [list $x $y] \
        -buffer_name port_clock_delay_$added -net_name port_clock_delayed_$added]
      # a clock net, like the tree's own, so that later steps treat it as one
      set delayed_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
      [$block findNet [string map {\\ ""} [get_full_name $delayed_net]]] setSigType CLOCK
    }
    # a register that captures straight from a scan input port gets the same stages on its scan
    # input: in the off mode that port's budget counts from the always-on registers' mean, which
    # the delay leaves behind, and the repairs here run in the func mode alone
    foreach register $registers {
      set si [get_pins -quiet -of_objects $register -filter "lib_pin_name == SI"]
      if {![llength $si]} {
        continue
      }
      set sources [get_fanin -to $si -startpoints_only -flat]
      if {![llength [lsearch -all -inline -glob [lmap source $sources { get_full_name $source }] scan_in*]]} {
        continue
      }
      for {set stage 0} {$stage < $stages} {incr stage} {
        incr added
        insert_buffer -buffer_cell $port_clock_buffer -load_pins $si -location [list $x $y] \
          -buffer_name port_scan_delay_$added -net_name port_scan_delayed_$added
      }
      puts "port_clocks: [get_full_name $register] takes $stages buffers on its scan input too"
    }
    foreach register $registers {
      lappend ::port_clock_delayed [get_full_name $register]
    }
    puts [format "port_clocks: %d registers on %s, %.1f ps early: %d buffers" [llength $names] $net $gap $stages]
  }
  return $added
}

# the hold buffers within a few levels of the delayed registers' outputs: those registers now
# launch later, so that the hold repair that follows puts back only what the later launch
# still needs
proc hold_buffers_after_delayed {levels} {
  set found [dict create]
  foreach name $::port_clock_delayed {
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach cell [get_fanout -from $outputs -only_cells -flat -levels $levels] {
      set cell_name [get_full_name $cell]
      if {[regexp {(^|/)hold\d+$} $cell_name]} {
        dict set found $cell_name 1
      }
    }
  }
  return [dict keys $found]
}
