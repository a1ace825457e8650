# gcell capacity and usage of the saved global route, layer by layer, with the macros and their pins
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_db $::env(CONGESTION_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "Error: $::env(CONGESTION_DB) holds no global route grid"
  exit 1
}
set out [open $::env(CONGESTION_DUMP) w]
puts $out "dbu [$tech getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "grid_x [$grid getGridX]"
puts $out "grid_y [$grid getGridY]"
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]

# one line per gcell row and layer: capacities, then usages
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] == 0} {
    continue
  }
  set name [$layer getName]
  set direction [$layer getDirection]
  set total_capacity 0
  for {set row 0} {$row < $rows} {incr row} {
    set capacity {}
    set usage {}
    for {set column 0} {$column < $columns} {incr column} {
      lappend capacity [expr {int([$grid getCapacity $layer $column $row])}]
      lappend usage [expr {int([$grid getUsage $layer $column $row])}]
    }
    incr total_capacity [tcl::mathop::+ {*}$capacity]
    puts $out "capacity $name $direction $row $capacity"
    puts $out "usage $name $direction $row $usage"
  }
  puts "congestion: $name $direction capacity $total_capacity"
}

# macros and their signal pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    puts $out "pin [$inst getName] [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]"
  }
}
close $out
puts "congestion: ${columns} x ${rows} gcells written to $::env(CONGESTION_DUMP)"
