# gatesyn script: gatesyn tools/synth.tcl OUT_DIR
set out [lindex $argv 0]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# slow corner, three threshold flavours; the macro view last, since the first file sets the units
set libs {}
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
lappend libs $lib_dir/fakeram7_256x256.lib
read_liberty $libs

# flops that have a scan twin with the same output, and no fractional or scan cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*}
unset_dont_use -quiet {DFFASRHQNx1_ASAP7_75t_R}

set files [concat rtl/vd_pkg.sv [lsearch -all -inline -not -exact [lsort [glob rtl/*.sv]] rtl/vd_pkg.sv]]
read_slang -top bugloss_vd {*}$files

# the domains and the clamps keep their borders
set_keep_hierarchy -ports vd_core vd_aon vd_clamp_west vd_clamp_east vd_clamp vd_test_mux
set_register_policy keep
set_keep_registers

set vd_mode func
read_sdc -read_dir /opt/signoff -read_dir [pwd] constraints/func.sdc

set_thread_count $threads
synthesize -effort medium -stages $out/stages
write_netlist $out/bugloss_vd.synth.v
report_results
report_cell_usage
report_checks -path_count 5
report_wns
report_tns
