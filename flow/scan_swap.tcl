# every plain flip-flop becomes its scan twin, keeping its name; SI holds D until the chains are stitched
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set groups [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SI] connect [dict get $nets D]
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# clock gates that synthesis added take scan_en as their test enable
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net ne "NULL" && [$net getName] ne "scan_en"} {
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr gates
  }
}
puts "scan_swap: $swapped flops, $gates clock gates rewired"
