# libraries, netlist and constraints shared by every stage
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef

# the slow corner alone until the clock tree; from then on the fast corner too, for hold
proc read_corner_libraries {corner tag} {
  foreach vt {R L SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${release}.lib.gz
    }
    read_liberty -corner $corner $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $::lib_dir/fakeram7_256x256.lib
}
set corners slow
if {[info exists ::env(PNR_CORNERS)]} {
  set corners $::env(PNR_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  read_corner_libraries $corner [dict get {slow SS typical TT fast FF} $corner]
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*}

proc load_stage {name} {
  global build
  read_db $build/$name.odb
}

proc read_mode_constraints {mode} {
  global vd_mode
  set vd_mode $mode
  read_sdc constraints/$mode.sdc
  # the specification's slew limit at the output ports too, which no library limits,
  # so that the repairs see the long scan output wires
  set_max_transition 320 [all_outputs]
  source $::platform/setRC.tcl
  # settings of the place-and-route tool's own, which stand with its other files
  if {[info exists ::env(PNR_SETTINGS)]} {
    source $::env(PNR_SETTINGS)
  }
}

# slew and load repair with the test ports free: case analysis holds them in every mode,
# which leaves their trees without slew for the timer, but sign-off judges those nets too
proc repair_design_test_free {} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design -case_ports
  set_case_analysis 0 $test_ports
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  write_verilog $build/$name.v
}

# extraction of the routed wires; timing sees them only once they are read back as SPEF,
# one file for every corner (the kit has one extraction rule set)
proc extract_routed {name} {
  global build
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
}
