source flow/setup.tcl
read_db $build/6_eco_edit.odb
set block [ord::get_db_block]
set_thread_count $::env(PNR_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

# every net that the ECO leaves as it was becomes special, its wires and vias special shapes,
# so that the router routes the changed nets around them and moves none of them
set changed [dict create]
set names [open $build/6_eco_changed_nets.txt]
while {[gets $names name] >= 0} {
  dict set changed $name 1
}
close $names

set shape [odb::dbShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]] || [$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shape_iterator [odb::dbWireShapeItr]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco-route: $held nets held as $shapes special shapes, [dict size $changed] nets to route"

global_route

# a call that leaves violations is followed by another, which starts from its wires
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $build/6_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  set report [open $build/6_eco_drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  puts "eco-route: call $call left $violations violations"
  if {$violations == 0} {
    break
  }
}
write_def $build/6_eco_routed_changes.def

# spare clusters whose cells sit on a net with a violation left, for the next assignment to skip
set blocked [dict create]
set report [open $build/6_eco_drc.rpt]
foreach name [regexp -all -inline {net:\S+} [read $report]] {
  set net [$block findNet [string range $name 4 end]]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^(?:u_core/)?spare_(\w+?_\d+)_} [[$iterm getInst] getName] -> cluster]} {
      dict set blocked $cluster 1
    }
  }
}
close $report
set blocked_file [open $build/6_eco_blocked.txt w]
foreach cluster [dict keys $blocked] {
  puts $blocked_file $cluster
}
close $blocked_file
puts "eco-route: [expr {$violations ? "clusters on nets with violations: [dict keys $blocked]" : "clean"}]"
