source flow/setup.tcl
load_stage 6_eco
set_thread_count $::env(PNR_THREADS)

# parasitics ahead of the constraints, as in the routed report
read_spef $build/6_eco.spef
set ::clock_tree_built 1
read_mode_constraints func

# classes of registers by unit; ports and anything else fall in "other"
set classes {
  decision_read {u_core/u_dec*}
  traceback {u_core/u_tb*}
  best_state {u_core/u_best*}
  metric_memory {u_core/u_pm*}
  acs {u_core/u_acs*}
  branch_metrics {u_core/u_bm*}
  input_buffer {u_core/u_fifo*}
  output_pack {u_core/u_out*}
  step_control {u_core/u_ctrl*}
  always_on {u_aon/*}
}
proc class_of {name} {
  foreach {class pattern} $::classes {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return other
}

# the worst path of each pair of classes among the endpoints within 100 ps
set ends [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 100 -sort_by_slack]
set worst [dict create]
foreach path_end $ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set key "[class_of $start] -> [class_of $end]"
  if {[dict exists $worst $key]} {
    dict set worst $key count [expr {[dict get $worst $key count] + 1}]
  } else {
    dict set worst $key [dict create slack [get_property $path_end slack] start $start end $end count 1]
  }
}
puts "classes: [llength $ends] endpoints within 100 ps"
dict for {key path} $worst {
  puts [format "class %-34s %8.1f %5d  %s -> %s" $key [dict get $path slack] [dict get $path count] \
    [dict get $path start] [dict get $path end]]
}
