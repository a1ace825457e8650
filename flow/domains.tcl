# switched domain: one region, fenced, holding every instance of the core
create_voltage_domain PD_CORE -area [list $region_llx $region_lly $region_urx $region_ury]
set core_region [$block findRegion PD_CORE]
$core_region setRegionType EXCLUSIVE
set core_group [$block findGroup PD_CORE]
if {$core_group eq "NULL"} {
  set core_group [odb::dbGroup_create $core_region PD_CORE]
}

proc join_core_domain {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match "u_core/*" [$inst getName]] && [$inst getGroup] eq "NULL"} {
      $::core_group addInst $inst
      incr count
    }
  }
  return $count
}
puts "domains: [join_core_domain] instances in PD_CORE"
