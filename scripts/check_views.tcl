# per-port worst setup and hold slack in func mode at one corner, either of the routed block
# (flat, on its parasitics) or of its timing model in a wrapper that holds the port budgets
set view_corner $::env(VIEW_CHECK_CORNER)
set out_file $::env(VIEW_CHECK_OUT)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

proc port_slack {port side} {
  set direction [get_property $port direction]
  set worst ""
  set key [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach end [find_timing_paths $key $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  format %.1f $worst
}

proc write_slacks {file_name} {
  set clock_ports [get_ports {clk pclk}]
  set out [open $file_name w]
  puts $out "port\tdirection\tsetup_ps\thold_ps"
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    if {$port in $clock_ports || [get_property $port direction] ni {input output}} continue
    puts $out [join [list [get_full_name $port] [get_property $port direction] [port_slack $port max] [port_slack $port min]] \t]
  }
  close $out
}

switch $::env(VIEW_CHECK_ROLE) {
  routed {
    # the signed-off constraints on the routed layout
    set ::env(PNR_CORNERS) [dict get {SS slow FF fast} $view_corner]
    source flow/setup.tcl
    read_def $::env(VIEW_CHECK_DEF)
    # instance names hold the hierarchy's slashes, so the file is read with another divider
    sta::set_path_divider |
    read_spef $::env(VIEW_CHECK_SPEF)
    sta::set_path_divider /
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    write_slacks $out_file

    # early and late arrival at the registers that the port budgets count from
    set latency [open $::env(VIEW_CHECK_LATENCY) w]
    foreach clock {clk pclk} {
      set pin [dict get [at_mean_arrival $clock] -reference_pin]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      puts $latency [format "%s\t%s\t%.3f\t%.3f" $clock [get_full_name $pin] $early $late]
    }
    close $latency
  }

  model {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $::env(VIEW_CHECK_LEF)
    read_liberty $::env(VIEW_CHECK_LIB)
    # the kit's buffer only as the ports' driving cell
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${view_corner}_nldm_220122.lib.gz

    # wrapper: each port of the model on a top port of its own name
    set model [lindex [get_lib_cells */bugloss_vd] 0]
    set widths {}
    foreach pin [get_lib_pins -of_objects $model] {
      set name [get_name $pin]
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict set widths $base [expr {max($bit + 1, [dict get $widths $base])}]
      } else {
        dict set widths $name 0
        dict set directions $name [get_property $pin direction]
      }
    }
    set wrapper [open $::env(VIEW_CHECK_WRAPPER) w]
    puts $wrapper "module views_top ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
      set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
      puts $wrapper "  [dict get $directions $name] $range$name;"
    }
    puts $wrapper "  bugloss_vd u_block ([join [lmap name [dict keys $widths] { string cat .$name ( $name ) }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $::env(VIEW_CHECK_WRAPPER)
    link_design views_top
    set latency [open $::env(VIEW_CHECK_LATENCY)]
    foreach line [split [string trim [read $latency]] \n] {
      lassign [split $line \t] clock pin early late
      set early_latency($clock) $early
      set late_latency($clock) $late
    }
    close $latency
    read_sdc tests/cases/views_func.sdc
    write_slacks $out_file
  }

  default {
    error "check_views: no role named $::env(VIEW_CHECK_ROLE)"
  }
}
