source flow/setup.tcl
load_stage 6_eco
set ::clock_tree_built 1
read_mode_constraints func
set spef $build/6_eco.spef
if {![file exists $spef]} {
  puts "stream-order: no parasitics in $spef"
  exit 1
}
read_spef $spef

# the falling rst_n needs early arrivals, which the mode's hold exception drops
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]

set corner [lindex $corners 0]
set reset_port [get_ports rst_n]
set valid_port [get_ports dec_valid]
set failures 0

# the dec_valid clamp and any copy of it that the repairs made, ahead of the port buffer
set valid_clamp u_clamp_east/u_hs_dec_valid
set valid_out {}
foreach cell [get_cells -quiet $valid_clamp/*] {
  if {[string match AND* [get_property $cell ref_name]]} {
    lappend valid_out {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
}
if {[llength $valid_out] == 0} {
  puts "stream-order: no clamp cell in $valid_clamp"
  exit 1
}

proc reset_paths {delay args} {
  return [find_timing_paths -path_delay $delay -fall_from $::reset_port {*}$args -unconstrained]
}

# the latest or earliest of some paths, as {arrival path_end}
proc pick_path {path_ends pick} {
  set best {}
  foreach path_end $path_ends {
    set time [get_property [lindex [get_property $path_end points] end] arrival]
    if {$best eq "" || ($pick eq "max" && $time > [lindex $best 0]) || ($pick eq "min" && $time < [lindex $best 0])} {
      set best [list $time $path_end]
    }
  }
  return $best
}

proc path_arrivals {path_end} {
  set arrivals {}
  foreach point [get_property $path_end points] {
    lappend arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return $arrivals
}

# an OR output falls only when its last high input falls. While dec_valid holds one input of a
# hold cell high, the isolation input cannot change the data, so that input's arcs are left out.
set held_pins [dict create]
foreach pin [get_fanout -from $valid_out -flat] {
  dict set held_pins [get_full_name $pin] 1
}
set hold_cells 0
foreach cell [get_fanout -from $valid_out -flat -only_cells] {
  if {[get_full_name $cell] eq "" || ![string match OR* [get_property $cell ref_name]]} {
    continue
  }
  incr hold_cells
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![dict exists $held_pins [get_full_name $pin]]} {
      set_disable_timing $pin
    }
  }
}

# latest fall of dec_valid
set valid_ends [reset_paths max -through $valid_out -to $valid_port]
if {[llength $valid_ends] == 0} {
  puts "stream-order: no path from rst_n through $valid_clamp to dec_valid"
  exit 1
}
lassign [pick_path $valid_ends max] valid_latest valid_end
set valid_arrivals [dict create {*}[path_arrivals $valid_end]]

# earliest change of each data bit, over every path left, against the dec_valid fall. Both
# start with one wire from rst_n, which carries a single transition, so the late and early
# derates on that common part are credited back up to where the paths part, as for a clock.
set margin ""
foreach port [get_ports dec_data*] {
  set name [get_full_name $port]
  if {[llength [reset_paths min -through $valid_out -to $port]] == 0} {
    puts "stream-order: no path from rst_n through $valid_clamp to $name"
    incr failures
  }
  set ends [reset_paths min -to $port]
  if {[llength $ends] == 0} {
    puts "stream-order: no path from rst_n to $name"
    incr failures
    continue
  }
  lassign [pick_path $ends min] earliest data_end
  set credit 0.0
  set common ""
  foreach {pin time} [path_arrivals $data_end] {
    if {![dict exists $valid_arrivals $pin]} {
      break
    }
    set credit [expr {[dict get $valid_arrivals $pin] - $time}]
    set common $pin
  }
  set bit_margin [expr {$earliest - $valid_latest + $credit}]
  if {$margin eq "" || $bit_margin < $margin} {
    set margin $bit_margin
    set data_earliest $earliest
    set data_first $name
    set common_credit $credit
    set common_end $common
  }
}
if {$margin eq ""} {
  puts "stream-order: no path from rst_n to dec_data"
  exit 1
}

if {$margin <= 0} {
  incr failures
}
set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts [format "stream-order %s: dec_valid latest %.1f ps, dec_data earliest %.1f ps (%s), %.1f ps credited on the common path to %s, margin %.1f ps, %d hold cells: %s" \
  $corner $valid_latest $data_earliest $data_first $common_credit $common_end $margin $hold_cells $verdict]
exit [expr {$failures == 0 ? 0 : 1}]
