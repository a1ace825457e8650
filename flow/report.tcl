source flow/setup.tcl
load_stage 6_eco
set_thread_count $::env(PNR_THREADS)

# routed timing on extracted parasitics, at both corners. The wires are read ahead of the
# constraints, because these pick the register nearest the mean clock arrival for the port
# budgets as they are read. Without wires they picked one 10 ps later than the mean at SS.
extract_routed 6_eco
set ::clock_tree_built 1
read_mode_constraints func
set summary [open $build/6_eco_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "setup_ps %s %.1f" $corner [worst_slack -max -scene $corner]]
  puts $summary [format "hold_ps %s %.1f" $corner [worst_slack -min -scene $corner]]
}
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
# slew counted as sign-off counts it, on the test ports' trees too
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
puts $summary "slew_violations [sta::max_slew_violation_count]"
report_check_types -max_slew -max_capacitance -violators -max_count 20
set_case_analysis 0 $test_ports
puts $summary "unconstrained [llength [regexp -all -inline {\n\s+\S} $unconstrained]]"

# every endpoint short of setup, with its worst slack
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay max -scenes $corner -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    puts $summary [format "setup_endpoint_ps %s %s %.1f" $corner $endpoint [get_property $path_end slack]]
  }
}
close $summary
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
