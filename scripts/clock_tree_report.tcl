source flow/setup.tcl

if {[llength $corners] != 1} {
  error "clock tree report: one corner a session, not '$corners'"
}
set corner [lindex $corners 0]
set stage 6_eco
if {[info exists ::env(CLOCK_STAGE)]} {
  set stage $::env(CLOCK_STAGE)
}
load_stage $stage
set ::clock_tree_built 1
read_mode_constraints func

# routed stages are timed on their extraction, earlier ones on placement estimates
if {$stage in {5_route 6_eco}} {
  set spef $build/$stage.spef
  if {![file exists $spef]} {
    error "clock tree report: $spef is missing (make route-report writes it)"
  }
  read_spef $spef
  set parasitics spef
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# the tree's own delays: the derates are taken off, so that both trees are read alike
unset_timing_derate

set core_gate [get_cells u_aon/u_core_clk_gate.u_icg]
set core_gate_name [get_full_name $core_gate]

# walk each clock from its port, through buffers, inverters and clock gates, to the
# register and macro clock pins; a sink records its depth in cells and its branch
proc walk_clock {port} {
  global tree_cells gates sinks gate_input
  set queue [list [list [get_nets -of_objects [get_ports $port]] 0 always-on ""]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth branch gate
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        lappend tree_cells($port,$branch) $name
        set next_depth [expr {$depth + 1}]
        set next_branch $branch
        set next_gate $gate
      } elseif {[get_property $inst is_clock_gate]} {
        set next_depth [expr {$depth + 1}]
        set next_branch $branch
        set next_gate $name
        if {$name eq $::core_gate_name} {
          set next_branch core
        }
        lappend gates($port,$next_branch) $name
        set gate_input($name) [list $pin $depth]
      } elseif {[get_property $pin is_register_clock]} {
        set kind [expr {[get_property $inst is_macro] || [get_property $inst is_memory] ? "macro" : "flop"}]
        lappend sinks($port,$branch,$kind) [list $pin $depth $gate]
        continue
      } else {
        error "clock tree report: [get_full_name $pin] ([get_property $inst ref_name]) on the $port tree is neither a tree cell nor a clock pin"
      }
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ne ""} {
          lappend queue [list $output_net $next_depth $next_branch $next_gate]
        }
      }
    }
  }
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e6} {
    error "clock tree report: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc stats {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $values]}]
}

proc sink_row {label entries} {
  global report
  if {![llength $entries]} {
    error "clock tree report: no sinks for $label"
  }
  set arrivals {}
  set depths {}
  foreach entry $entries {
    lassign $entry pin depth
    lappend arrivals [arrival $pin]
    lappend depths $depth
  }
  lassign [stats $arrivals] low high mean
  set depths [lsort -integer $depths]
  puts $report [format "%-22s %6d %6.1f %6.1f %6.1f %6.1f %5s" $label [llength $entries] $low $high $mean \
    [expr {$high - $low}] "[lindex $depths 0]-[lindex $depths end]"]
  return $mean
}

foreach port {clk pclk} {
  walk_clock $port
}
foreach key [array names sinks] {
  set sinks($key) [lsort -unique -index 0 $sinks($key)]
}
foreach key {clk,core clk,always-on pclk,always-on} {
  foreach list {tree_cells gates} {
    if {![info exists ${list}($key)]} {
      set ${list}($key) {}
    }
  }
}

set report [open $build/clock_tree_${stage}_$corner.txt w]
puts $report "clock tree of $stage at $corner, $parasitics parasitics, arrivals without derates (ps)"
puts $report ""
puts $report [format "%-22s %6s %6s %6s %6s %6s %5s" sinks count min max mean spread level]
set core_mean [sink_row "clk core flops" $sinks(clk,core,flop)]
sink_row "clk always-on flops" $sinks(clk,always-on,flop)
sink_row "pclk flops" $sinks(pclk,always-on,flop)

# the macros: the metric macros hang on the core branch, the decision macros behind
# their banks' clock gates, which hang on it too
set metric {}
set decision {}
foreach entry $sinks(clk,core,macro) {
  set gate [lindex $entry 2]
  if {$gate ne $core_gate_name} {
    lappend decision $entry
    lappend bank_gates $gate_input($gate)
  } else {
    lappend metric $entry
  }
}
sink_row "metric macro clk" $metric
sink_row "decision macro clk" $decision
sink_row "decision gate CLK" $bank_gates

# the early branch's lead: the core flops' mean arrival less each macro clock pin's
puts $report ""
puts $report [format "%-22s %6s %6s %6s %6s" lead count min max mean]
foreach {label entries} [list "metric macros" $metric "decision macros" $decision "all 28 macros" [concat $metric $decision]] {
  set leads {}
  foreach entry $entries {
    lappend leads [expr {$core_mean - [arrival [lindex $entry 0]]}]
  }
  lassign [stats $leads] low high mean
  puts $report [format "%-22s %6d %6.1f %6.1f %6.1f" $label [llength $leads] $low $high $mean]
}

# tree cells and gates by branch
puts $report ""
puts $report [format "%-22s %8s %6s" branch buffers gates]
foreach {label key} {"clk core" clk,core "clk always-on" clk,always-on "pclk" pclk,always-on} {
  puts $report [format "%-22s %8d %6d" $label [llength [lsort -unique $tree_cells($key)]] [llength [lsort -unique $gates($key)]]]
}

# the repair tool names each hold buffer hold<N>; registers such as high_hold[3] do not match
set block [ord::get_db_block]
set hold_buffers 0
set hold_other 0
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    if {[get_property [get_cells [$inst getName]] is_buffer]} {
      incr hold_buffers
    } else {
      incr hold_other
    }
  }
}
if {$hold_other} {
  error "clock tree report: $hold_other cells named as hold buffers are no buffers"
}
puts $report ""
puts $report "hold buffers $hold_buffers"
close $report

set report [open $build/clock_tree_${stage}_$corner.txt]
puts [read $report]
close $report
