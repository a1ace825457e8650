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

proc new_cell {master name} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name of $master"
  }
  lappend ::new_insts $inst
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# patch from the resynthesized netlist: new gates and the new D inputs of the registers whose
# next state changed; names in the patch are flat names of the released database
set new_insts {}
set patch_nets [dict create]

# the patch reads each register output or named cell through a buffer of its own, so that the
# old cones, which hold the east handshake register's few ps of slack, see one more load at most
set taps [dict create]
proc tap {net} {
  set name [$net getName]
  if {![dict exists $::taps $name]} {
    set buffer [new_cell BUFx2_ASAP7_75t_R "u_aon/eco3_tap_[dict size $::taps]"]
    connect [$buffer findITerm A] $net
    set output [new_net "u_aon/eco3_tap_[dict size $::taps]_out"]
    connect [$buffer findITerm Y] $output
    dict set ::taps $name $output
  }
  return [dict get $::taps $name]
}

proc reference {kind args} {
  switch $kind {
    port { return [tap [[port_net [lindex $args 0]] getNet]] }
    pin { return [tap [pin_net {*}$args]] }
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
set registers {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master
      new_cell $master $name
    }
    register {
      lappend registers [find_inst [lindex $fields 1]]
    }
    connect {
      lassign $fields - name pin
      connect [[$block findInst $name] findITerm $pin] [reference {*}[lrange $fields 3 end]]
    }
    root {
      # the old cone of the register's input is swept below once nothing else reads it
      lassign $fields - name pin
      set iterm [[find_inst $name] findITerm $pin]
      set old_net [$iterm getNet]
      set source [reference {*}[lrange $fields 3 end]]
      if {$old_net ne "NULL" && $old_net ne $source} {
        set driver [driver_of $old_net]
        if {$driver ne ""} {
          lappend old_drivers $driver
        }
      }
      if {$old_net ne $source} {
        connect $iterm $source
      }
    }
    output {
      lassign $fields - name pin
      if {$pin ne "QN" || [[find_inst $name] findITerm $pin] eq "NULL"} {
        error "eco: register output $name/$pin"
      }
    }
    default {
      error "eco: unread patch line: $line"
    }
  }
}
close $patch
puts "eco: [llength $new_insts] cells from the patch for [llength $registers] registers, [dict size $taps] of them buffers on the nets that it reads"

# the handshake and core-on registers: their next state differs only in that OPEN no longer
# goes to ON while run is low. The late core status (halted) reaches the east handshake register
# through the last two gates of their old cone and a 20-stage repeater chain along the south
# band, with a few ps of setup slack, so the change stays off that path: the AO331 ahead of the
# last NOR2 is cloned for the NOR2 alone, and its C input, the OPEN-to-ON term, is taken
# through an OAI211 that forces it high while run is low in OPEN
proc only_driver {iterm what} {
  set net [$iterm getNet]
  set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
  if {$driver eq ""} {
    error "eco: no driver at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($what)"
  }
  return $driver
}

# the first gate ahead of a pin, past any buffers and inverters
proc gate_ahead {iterm what} {
  set driver [only_driver $iterm $what]
  while {[regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
    set driver [only_driver [$driver findITerm A] "repeater"]
  }
  return $driver
}

proc register_output {name} {
  return [tap [pin_net "u_aon/u_power_ctrl.$name" QN]]
}

set handshake [find_inst {u_aon/u_power_ctrl.handshake_open_west$_SDFF_PP0_}]
set last [gate_ahead [$handshake findITerm D] "handshake register"]
set state_term [only_driver [$last findITerm A] "last gate"]
set open_term [only_driver [$state_term findITerm C] "state terms"]
foreach {inst pattern} [list $last {^NOR2x} $state_term {^AO331x} $open_term {^OAI21x}] {
  if {![regexp $pattern [[$inst getMaster] getName]]} {
    error "eco: [$inst getName] is [[$inst getMaster] getName], not the cone that the edit expects"
  }
}
foreach name [list {handshake_open_east$_SDFF_PP0_} {core_on$_SDFF_PP0_}] {
  if {[gate_ahead [[find_inst "u_aon/u_power_ctrl.$name"] findITerm D] $name] ne $last} {
    error "eco: $name is not driven from [$last getName]"
  }
}

# run low in OPEN (state 3): all four register outputs are the complements
set run_low_state [new_cell NAND2x1_ASAP7_75t_R u_aon/eco3_run_low_state]
connect [$run_low_state findITerm A] [register_output {u_sync_run.stage2$_SDFF_PP0_}]
connect [$run_low_state findITerm B] [register_output {state_q[2]$_SDFF_PP0_}]
connect [$run_low_state findITerm Y] [new_net u_aon/eco3_run_low_state_out]
set open_ok [new_cell OR3x1_ASAP7_75t_R u_aon/eco3_open_ok]
connect [$open_ok findITerm A] [[$run_low_state findITerm Y] getNet]
connect [$open_ok findITerm B] [register_output {state_q[1]$_SDFF_PP0_}]
connect [$open_ok findITerm C] [register_output {state_q[0]$_SDFF_PP0_}]
connect [$open_ok findITerm Y] [new_net u_aon/eco3_open_ok_out]

set open_gated [new_cell OAI211xp5_ASAP7_75t_R u_aon/eco3_open_to_on]
foreach pin {A1 A2 B} {
  connect [$open_gated findITerm $pin] [[$open_term findITerm $pin] getNet]
}
connect [$open_gated findITerm C] [[$open_ok findITerm Y] getNet]
connect [$open_gated findITerm Y] [new_net u_aon/eco3_open_to_on_out]
set state_clone [new_cell [[$state_term getMaster] getName] u_aon/eco3_state_terms]
foreach iterm [$state_term getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[$iterm isInputSignal] && $pin ne "C"} {
    connect [$state_clone findITerm $pin] [$iterm getNet]
  }
}
connect [$state_clone findITerm C] [[$open_gated findITerm Y] getNet]
connect [$state_clone findITerm Y] [new_net u_aon/eco3_state_terms_out]
connect [$last findITerm A] [[$state_clone findITerm Y] getNet]
puts "eco: [$last getName] reads [$state_clone getName], a copy of [$state_term getName] with its OPEN-to-ON term gated"

proc is_new {inst} {
  expr {[lsearch -exact $::new_insts $inst] >= 0}
}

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

# old cones of the changed registers: every gate left without a load goes, back to the
# registers, ahead of placement, so that the new cells can take their sites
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

# each new cell at the mean place of the placed cells it connects to, outside the switched
# region, since every cell of the patch is always-on
set places [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      if {[is_new $other]} {
        if {![dict exists $places [$other getName]]} {
          continue
        }
        lassign [dict get $places [$other getName]] x y
      } else {
        if {[switched $other]} {
          continue
        }
        lassign [$other getLocation] x y
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# a new cell joins the group of the always-on cells it connects to, so that legalization
# keeps it inside their fence
proc neighbour_group {inst} {
  set groups [dict create]
  foreach other [neighbours $inst] {
    if {![is_new $other] && ![switched $other] && [$other getGroup] ne "NULL"} {
      dict incr groups [[$other getGroup] getName]
    }
  }
  set best ""
  dict for {name count} $groups {
    if {$best eq "" || $count > [dict get $groups $best]} {
      set best $name
    }
  }
  return $best
}

# placement: the new cells where their logic is; every other cell is locked, so that
# legalization moves none of them
foreach inst $new_insts {
  if {![dict exists $places [$inst getName]]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set group [neighbour_group $inst]
  if {$group ne ""} {
    [$block findGroup $group] addInst $inst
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
  if {[switched $inst]} {
    error "eco: [$inst getName] was placed in the switched region"
  }
  set group [$inst getGroup]
  puts "eco: placed [$inst getName] [[$inst getMaster] getName] at [$inst getLocation] in [expr {$group eq "NULL" ? "no group" : [$group getName]}]"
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
