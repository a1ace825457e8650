# pictures of a saved stage from its DEF: the GUI view (PICTURE_PNG), or the table of its
# placed instances with their domain group (PICTURE_CELLS), which scripts/layout_map.py draws
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(PICTURE_DEF)

if {[info exists ::env(PICTURE_CELLS)]} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set out [open $::env(PICTURE_CELLS) w]
  set die [$block getDieArea]
  puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}]\
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      puts $out "region [$region getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]\
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    }
  }

  # fill, decap and tap cells are left out
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getSourceType] eq "DIST" || ![$inst isPlaced]} {
      continue
    }
    set group [$inst getGroup]
    set domain [expr {$group eq "NULL" ? "-" : [$group getName]}]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    set box [$inst getBBox]
    puts $out "$kind [$inst getName] $domain [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]\
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    incr count
  }

  # signal nets of up to 64 instances, from which unnamed logic takes its unit
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      lappend members [[$iterm getInst] getName]
    }
    set members [lsort -unique $members]
    if {[llength $members] >= 2 && [llength $members] <= 64} {
      puts $out "net [$net getName] [join $members]"
    }
  }
  close $out
  puts "picture: $count instances written to $::env(PICTURE_CELLS)"
  exit
}

gui::show "source flow/picture_view.tcl" false
