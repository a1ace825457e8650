source flow/setup.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_mode_constraints func
set block [ord::get_db_block]
set db [ord::get_db]
source flow/supplies.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count $::env(PNR_THREADS)

# the released placement, for the count of moved cells
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

set changed_nets [dict create]
proc touch {net} {
  dict set ::changed_nets [$net getName] $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the released database"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin has no net"
  }
  return $net
}

# an input port's net after its port buffer, where the logic reads it
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "eco: port $name has no single port buffer"
  }
  return [[[lindex $loads 0] getInst] findITerm Y]
}

proc output_buffer_input {name} {
  set net [[$::block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  error "eco: output $name has no port buffer"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  touch $net
  return $net
}

proc connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# patch from the resynthesized netlist: new gates, the new register and the new drivers of
# the changed outputs; names in the patch are flat names of the released database
set new_insts {}
set patch_nets [dict create]
proc reference {kind args} {
  switch $kind {
    port { return [[port_net [lindex $args 0]] getNet] }
    pin { return [pin_net {*}$args] }
    net {
      set name [lindex $args 0]
      if {![dict exists $::patch_nets $name]} {
        dict set ::patch_nets $name [new_net $name]
      }
      return [dict get $::patch_nets $name]
    }
  }
  error "eco: reference $kind $args"
}

set old_drivers {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      lappend new_insts $inst
    }
    register {
      # the scan twin of the register that synthesis chose, as every flop of the block has
      lassign $fields - name master
      if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        error "eco: no scan twin for $master"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}] $name]
      lappend new_insts $inst
      set register $inst
      set register_output [new_net "u_aon/eco1_sym_signed_n"]
      [$register findITerm QN] connect $register_output
    }
    connect - root {
      lassign $fields - name pin
      connect [[$block findInst $name] findITerm $pin] [reference {*}[lrange $fields 3 end]]
    }
    output {
      lassign $fields - name pin
      if {$pin ne "QN"} {
        error "eco: register output $pin"
      }
    }
    drive {
      # the new cone drives the port buffer's input net, and the old cone is swept below
      set port [lindex $fields 1]
      set net [output_buffer_input $port]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend old_drivers [$iterm getInst]
          $iterm disconnect
          touch $net
        } else {
          set buffer_input $iterm
        }
      }
      set source [reference {*}[lrange $fields 2 end]]
      if {[lindex $fields 2] eq "net"} {
        foreach iterm [$source getITerms] {
          connect $iterm $net
        }
        # later references to the cone's output net read the port buffer's input net
        set name [$source getName]
        dict set patch_nets $name $net
        dict unset changed_nets $name
        odb::dbNet_destroy $source
      } else {
        connect $buffer_input $source
      }
    }
    default {
      error "eco: unread patch line: $line"
    }
  }
}
close $patch
puts "eco: [llength $new_insts] cells from the patch"

# registers in the combinational fan-out of a cell
proc registers_reached {inst} {
  set reached {}
  set seen [dict create]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$cell getName]]} {
      continue
    }
    dict set seen [$cell getName] 1
    if {[regexp {^(SDF|DFF|ICG|fakeram)} [[$cell getMaster] getName]]} {
      lappend reached [$cell getName]
      continue
    }
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isInputSignal]} {
          lappend queue [$sink getInst]
        }
      }
    }
  }
  return [lsort -unique $reached]
}

# a load of a head bit moves to the converted bit when it feeds the branch metrics alone, and
# stays when it feeds the input buffer's own hold path alone; a gate that feeds both is
# cloned, and its loads are sorted the same way
set clones 0
proc convert_load {iterm offset_net bit} {
  set inst [$iterm getInst]
  set reached [registers_reached $inst]
  set buffer_loads [llength [lsearch -all $reached "u_core/u_fifo.*"]]
  if {$buffer_loads == [llength $reached]} {
    return 0
  }
  if {$buffer_loads == 0} {
    connect $iterm $offset_net
    return 1
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [llength [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? 1 : [continue]} }]] != 1} {
    error "eco: [$inst getName] feeds both the input buffer and the branch metrics and has no single output"
  }
  set name "u_core/eco1_sym_offset_${bit}_$::clones"
  incr ::clones
  set clone [odb::dbInst_create $::block [$inst getMaster] $name]
  lappend ::new_insts $clone
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      connect [$clone findITerm [[$term getMTerm] getName]] [$term getNet]
    }
  }
  connect [$clone findITerm [[$iterm getMTerm] getName]] $offset_net
  set clone_net [new_net "${name}_out"]
  connect [$clone findITerm Y] $clone_net
  set moved 1
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      incr moved [convert_load $load $clone_net $bit]
    }
  }
  return $moved
}

# symbol conversion on the head word's sign bits, between the input buffer's head register
# and the branch-metric adders: the registers hold QN, so an XNOR with the new register's QN
# inverts the bit when SYM_SIGNED is 1. The scan path from each head register stays as it was.
foreach bit {3 7 11 15} {
  set head [find_inst "u_core/u_fifo.head\[$bit\]\$_DFFE_PP_"]
  set head_net [[$head findITerm QN] getNet]
  set offset_net [new_net "u_core/eco1_sym_offset_${bit}_out"]
  set gate [odb::dbInst_create $block [$db findMaster XNOR2x1_ASAP7_75t_L] "u_core/eco1_sym_offset_$bit"]
  lappend new_insts $gate
  set moved 0
  foreach iterm [$head_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      incr moved [convert_load $iterm $offset_net $bit]
    }
  }
  if {$moved == 0} {
    error "eco: head bit $bit drives no logic"
  }
  connect [$gate findITerm A] $head_net
  connect [$gate findITerm B] $register_output
  connect [$gate findITerm Y] $offset_net
}

# clock, scan enable and chain of the new register: it joins the pclk leaf and the
# always-on pclk chain at the nearest pclk flop, and is stitched in ahead of that flop
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

proc is_new {inst} {
  expr {[lsearch -exact $::new_insts $inst] >= 0}
}

# the switched region's bounds come from the supply script
proc in_region {location} {
  lassign $location x y
  expr {$x >= $::region_x0 && $x < $::region_x1 && $y >= $::region_y0 && $y < $::region_y1}
}

# each new cell at the mean place of the placed cells it connects to, in its own domain
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst} {
        lappend result $cell
      }
    }
  }
  return [lsort -unique $result]
}

set places [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set core_cell [string match "u_core/*" [$inst getName]]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      if {[is_new $other]} {
        if {![dict exists $places [$other getName]]} {
          continue
        }
        set location [dict get $places [$other getName]]
      } else {
        set location [$other getLocation]
      }
      if {[in_region $location] != $core_cell} {
        continue
      }
      lassign $location x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# clock leaf, scan enable and chain place from the nearest pclk register of the always-on domain
set register_place [dict get $places [$register getName]]
set nearest ""
foreach inst [$block getInsts] {
  if {$inst eq $register || ![string match SDFH* [[$inst getMaster] getName]] || [in_region [$inst getLocation]]} {
    continue
  }
  if {[clock_port $inst] ne "pclk"} {
    continue
  }
  set gap [distance [$inst getLocation] $register_place]
  if {$nearest eq "" || $gap < $nearest_gap} {
    set nearest $inst
    set nearest_gap $gap
  }
}
if {$nearest eq ""} {
  error "eco: no pclk register outside the switched region"
}
connect [$register findITerm CLK] [[$nearest findITerm CLK] getNet]
connect [$register findITerm SE] [[$nearest findITerm SE] getNet]
connect [$register findITerm SI] [[$nearest findITerm SI] getNet]
connect [$nearest findITerm SI] $register_output
puts "eco: [$register getName] on [[[$register findITerm CLK] getNet] getName], ahead of [$nearest getName] in its chain"

# placement: the new cells where their logic is, the core's in its group; every other cell
# is locked, so that legalization moves none of them
set core_group [$block findGroup PD_CORE]
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {[string match "u_core/*" [$inst getName]]} {
    $core_group addInst $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {![is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
  puts "eco: placed [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# old cones of the changed outputs: every gate left without a load goes, back to the registers
set removed 0
set queue [lmap inst $old_drivers { $inst getName }]
while {[llength $queue] > 0} {
  set inst [$block findInst [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$inst eq "NULL" || [is_new $inst]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|fakeram)} $master]} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      set loaded 1
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        set loaded 1
      }
    }
  }
  if {$loaded} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend queue [[$other getInst] getName]
        }
      }
      touch $net
      $iterm disconnect
    } else {
      $iterm disconnect
      dict unset changed_nets [$net getName]
      odb::dbNet_destroy $net
    }
  }
  puts "eco: removed [$inst getName] $master"
  odb::dbInst_destroy $inst
  incr removed
}

# wires of every net whose pins changed are routed again
set rerouted 0
dict for {name net} $changed_nets {
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
connect_supplies
check_supplies
global_route -end_incremental
detailed_route -output_drc $build/6_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
source flow/fill.tcl
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco: [llength $new_insts] cells added, $removed removed, $moved moved, $rerouted nets routed again"
save_stage 6_eco
