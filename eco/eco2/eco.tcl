source flow/setup.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set_thread_count $::env(PNR_THREADS)

# the routed wires before the constraints: each port budget counts from the register nearest
# the mean clock arrival, which the constraints pick from the arrivals that they see
extract_routed 6_start
set ::clock_tree_built 1
read_mode_constraints func

# spare logic
set registers [dict create]
set registers_new [dict create]
set gates [dict create]
set data [dict create]
set drives [dict create]
set logic [open $::env(ECO_LOGIC)]
while {[gets $logic line] >= 0} {
  set fields [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  switch [lindex $fields 0] {
    "" {}
    register {
      dict set registers [lindex $fields 1] [lindex $fields 2]
      dict set registers_new [lindex $fields 1] [lindex $fields 3]
    }
    gate {
      set pins [dict create]
      foreach field [lrange $fields 4 end] {
        lassign [split $field "="] pin source
        dict set pins $pin $source
      }
      dict set gates [lindex $fields 1] [list [lindex $fields 2] [lindex $fields 3] $pins]
    }
    data { dict set data [lindex $fields 1] [lindex $fields 2] }
    drive { dict set drives [lindex $fields 1] [lindex $fields 2] }
    default { error "eco: unread spare logic line: $line" }
  }
}
close $logic

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc split_pin {text} {
  set slash [string last "/" $text]
  list [find_inst [string range $text 0 [expr {$slash - 1}]]] [string range $text [expr {$slash + 1}] end]
}

proc port_buffer {port pin} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "eco: port $port has no port buffer"
}

# sources and targets as pins and nets of the start, read before anything changes
set flops [dict create]
proc source_net {text} {
  lassign [split $text ":"] kind name
  switch $kind {
    pin {
      lassign [split_pin $name] inst pin
      set net [[$inst findITerm $pin] getNet]
    }
    in { set net [[[port_buffer $name A] findITerm Y] getNet] }
    out { set net [[[port_buffer $name Y] findITerm A] getNet] }
    qn { set net [[[dict get $::flops $name] findITerm QN] getNet] }
    default { return "" }
  }
  if {$net eq "NULL"} {
    error "eco: $text has no net"
  }
  return $net
}

proc target_iterm {text} {
  lassign [split $text ":"] kind name
  switch $kind {
    pin {
      lassign [split_pin $name] inst pin
      return [$inst findITerm $pin]
    }
    out { return [[port_buffer $name Y] findITerm A] }
  }
  error "eco: drive target $text"
}

# clusters where an earlier attempt's router left violations, with every other wire held
set excluded {}
if {[file exists $build/6_eco_excluded.txt]} {
  set excluded_file [open $build/6_eco_excluded.txt]
  set excluded [regexp -all -inline {\S+} [read $excluded_file]]
  close $excluded_file
}

# spare clusters of the start: each cell by area, cluster and label, a gate free while its
# output is open and its inputs are on the cluster's tie
set kind_labels {INV {inv_0 inv_1} BUF buf NAND2 nand2 NOR2 nor2 AO22 {ao22_0 ao22_1} OA22 oa22 AO21 ao21 OA21 oa21}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(?:u_core/)?spare_(core|west|south|east)_(\d+)_(\w+)$} [$inst getName] -> area number label]} {
    continue
  }
  dict set clusters "${area}_$number" $label $inst
}

proc free_labels {cluster kind} {
  set result {}
  foreach label [dict get $::kind_labels $kind] {
    if {[dict exists $::clusters $cluster $label] && ![dict exists $::taken $cluster $label]} {
      lappend result $label
    }
  }
  return $result
}

proc cluster_place {cluster} {
  lassign [[dict get $::clusters $cluster tie] getLocation] x y
  list $x $y
}

# groups of gates that share a cluster, with their registers
set groups [dict create]
dict for {name gate} $gates {
  dict lappend groups [lindex $gate 1] $name
}
dict for {name group} $registers {
  if {![dict exists $groups $group]} {
    dict set groups $group {}
  }
}

# a switched-region gate's key is the slack of the pins that it takes over. A west-strip
# gate's is the time that the bit's path from its pclk flop may take to those pins: that
# path counts against one core clock period, less the delay from the pin to the register.
proc pin_key {pin area} {
  if {$area ne "west"} {
    return [get_property [get_pins $pin] slack_max]
  }
  set path [find_timing_paths -through [get_pins $pin] -path_delay max]
  set at_pin ""
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $pin} {
      set at_pin [get_property $point arrival]
    }
  }
  expr {$::clock_period - ([get_property $path arrival] - $at_pin)}
}
set clock_period [expr {[get_property [get_clocks clk] period]}]
proc gate_slack {name {depth 0} {area ""}} {
  set slack 1e9
  if {$area eq ""} {
    set area [lindex [split [lindex [dict get $::gates $name] 1] "_"] 0]
  }
  dict for {target gate} $::drives {
    if {$gate eq $name && [string match pin:* $target]} {
      set slack [expr {min($slack, [pin_key [string range $target 4 end] $area])}]
    }
  }
  if {$depth < 4} {
    dict for {other gate} $::gates {
      if {[lsearch -exact [dict values [lindex $gate 2]] $name] >= 0} {
        set slack [expr {min($slack, [gate_slack $other [expr {$depth + 1}] $area])}]
      }
    }
  }
  return $slack
}
set group_slack [dict create]
dict for {group names} $groups {
  set slack 1e9
  foreach name $names {
    set slack [expr {min($slack, [gate_slack $name])}]
  }
  dict set group_slack $group $slack
}
set order [lsort -command {apply {{a b} {
  set first [dict get $::group_slack $a]
  set second [dict get $::group_slack $b]
  expr {$first < $second ? -1 : ($first > $second ? 1 : 0)}
}}} [dict keys $groups]]

# each group, tightest slack first and then in the order of the spare logic, takes the cluster
# of its area that has its kinds and the least sum of squared distances to the cells that it
# connects to. A load of the group counts four times, since a spare has the drive of the
# smallest cells, and the old driver of a pin that a spare takes over was sized for its wire.
set taken [dict create]
set assigned [dict create]
proc anchors {group} {
  set places {}
  set members [dict get $::groups $group]
  foreach name $members {
    foreach source [dict values [lindex [dict get $::gates $name] 2]] {
      set kind [lindex [split $source ":"] 0]
      if {$kind in {pin in out}} {
        foreach iterm [[source_net $source] getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend places [list [[$iterm getInst] getLocation] 1]
          }
        }
      } elseif {[dict exists $::assigned $source]} {
        lappend places [list [[dict get $::assigned $source] getLocation] 1]
      }
    }
    dict for {target gate} $::drives {
      if {$gate eq $name} {
        lappend places [list [[[target_iterm $target] getInst] getLocation] 4]
      }
    }
    dict for {other gate} $::gates {
      if {[lsearch -exact $members $other] < 0 && [dict exists $::assigned $other]
          && [lsearch -exact [dict values [lindex $gate 2]] $name] >= 0} {
        lappend places [list [[dict get $::assigned $other] getLocation] 4]
      }
    }
  }
  return [lsort -unique $places]
}

foreach group $order {
  set area [lindex [split $group "_"] 0]
  set needed [dict create]
  foreach name [dict get $groups $group] {
    dict incr needed [lindex [dict get $gates $name] 0]
  }
  set register ""
  dict for {name register_group} $registers {
    if {$register_group eq $group} {
      set register $name
    }
  }
  set best ""
  foreach cluster [lsort -dictionary [dict keys $clusters]] {
    if {![string match "${area}_*" $cluster] || $cluster in $excluded} {
      continue
    }
    set fits 1
    dict for {kind count} $needed {
      if {[llength [free_labels $cluster $kind]] < $count} {
        set fits 0
      }
    }
    if {$register ne ""} {
      if {![dict exists $clusters $cluster flop_1] || [dict exists $taken $cluster flop_1]
          || [get_full_name [get_property [get_pins [[dict get $clusters $cluster flop_1] getName]/CLK] clocks]] ne "pclk"} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    lassign [cluster_place $cluster] x y
    set distance 0
    foreach anchor [anchors $group] {
      lassign $anchor place weight
      set gap [expr {(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / 1000.0}]
      set distance [expr {$distance + $weight * $gap * $gap}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no $area cluster has the spares of group $group"
  }
  if {$register ne ""} {
    dict set taken $best flop_1 1
    dict set flops $register [dict get $clusters $best flop_1]
  }
  foreach name [dict get $groups $group] {
    set label [lindex [free_labels $best [lindex [dict get $gates $name] 0]] 0]
    dict set taken $best $label 1
    dict set assigned $name [dict get $clusters $best $label]
  }
  set slack [dict get $group_slack $group]
  puts "eco: group $group in cluster $best, [format %.0f $best_distance] um2 from its cells\
    [expr {$slack < 1e9 ? "(key [format %.1f $slack] ps)" : ""}]"
}

# every source and target before the first change
set sources [dict create]
dict for {name gate} $gates {
  dict for {pin source} [lindex $gate 2] {
    if {[dict exists $gates $source]} {
      continue
    }
    dict set sources $source [source_net $source]
  }
}
set targets [dict create]
dict for {target gate} $drives {
  dict set targets $target [target_iterm $target]
}

# connections: each used spare leaves its tie, and its output gets a net of its own. The
# spare gates and their ties are kept from the repairs, so they are released for the change
# and kept again after it.
set changed [dict create]
proc touch {net} {
  dict set ::changed [$net getName] $net
}
proc connect {iterm net} {
  set kept {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  foreach object $kept {
    $object setDoNotTouch 1
  }
}
set outputs [dict create]
dict for {name inst} $assigned {
  set net [odb::dbNet_create $block "eco2_$name"]
  if {$net eq "NULL"} {
    error "eco: net eco2_$name exists"
  }
  connect [$inst findITerm Y] $net
  dict set outputs $name $net
}
dict for {name gate} $gates {
  set inst [dict get $assigned $name]
  dict for {pin source} [lindex $gate 2] {
    set net [expr {[dict exists $outputs $source] ? [dict get $outputs $source] : [dict get $sources $source]}]
    connect [$inst findITerm $pin] $net
  }
  puts "eco: $name on [$inst getName] ([[$inst getMaster] getName])"
}
set register_file [open $build/6_eco_registers.txt w]
dict for {register gate} $data {
  set flop [dict get $flops $register]
  connect [$flop findITerm D] [dict get $outputs $gate]
  puts "eco: $register on [$flop getName], clocked from pclk"
  puts $register_file "[$flop getName] [dict get $registers_new $register]"
}
close $register_file
dict for {target gate} $drives {
  connect [dict get $targets $target] [dict get $outputs $gate]
}

# the changed nets lose their wires; a scratch session routes them with every other wire held
set changed_file [open $build/6_eco_changed_nets.txt w]
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $changed_file $name
}
close $changed_file
puts "eco: [dict size $assigned] spare gates and [dict size $flops] spare flops used, [dict size $changed] nets to route again"
write_db $build/6_eco_edit.odb
write_def $build/6_eco_edit.def
