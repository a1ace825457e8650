# func-mode port budgets around the block's timing model; times in ps, loads in fF

# the core clock's period is stated once, in design.json, in ns
set design_file [open design.json]
set design_text [read $design_file]
close $design_file
if {![regexp {"port": "clk",\s*"period_ns": ([0-9.]+)} $design_text -> clk_period_ns]} {
  error "views: design.json states no period for clk"
}
set clk_period [expr {1000.0 * $clk_period_ns}]

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]
set_propagated_clock [get_clocks {clk pclk}]

# the budgets count from the routed block's reference register, whose late arrival is
# taken for setup and early arrival for hold, as sign-off takes them at the reference pin
proc outside_delay {direction clock side budget ports} {
  set latency [expr {$side eq "max" ? $::late_latency($clock) : $::early_latency($clock)}]
  if {$direction eq "input"} {
    set_input_delay -clock $clock -$side [expr {$budget + $latency}] $ports
  } else {
    set_output_delay -clock $clock -$side [expr {$budget - $latency}] $ports
  }
}

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation, as the next level applies it to the model
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# functional modes run with test logic idle
set_case_analysis 0 [get_ports {test_mode scan_en}]

# symbol and decoded streams
set stream_inputs [get_ports {sym_valid sym_data[*] dec_ready}]
set stream_outputs [get_ports {sym_ready dec_valid dec_data[*]}]
outside_delay input clk max 300 $stream_inputs
outside_delay input clk min 0 $stream_inputs
outside_delay output clk max 330 $stream_outputs
outside_delay output clk min 0 $stream_outputs

# apb and power handshake
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pwr_ack}]
set apb_outputs [get_ports {prdata[*] pready pslverr pwr_req}]
outside_delay input pclk max 4500 $apb_inputs
outside_delay input pclk min 0 $apb_inputs
outside_delay output pclk max 4500 $apb_outputs
outside_delay output pclk min 0 $apb_outputs

# test ports, held by the tester outside the shift mode
set clk_scan_in [get_ports [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { string cat scan_in\[ $bit \] }]]
outside_delay input clk max 100 $clk_scan_in
outside_delay input clk min 0 $clk_scan_in
outside_delay input pclk max 100 [get_ports {scan_in[15]}]
outside_delay input pclk min 0 [get_ports {scan_in[15]}]
set_max_delay 5500 -to [get_ports scan_out[*]]

# resets, asserted asynchronously. A bound from a reset port has no launching clock, so the
# output budget counts without the latency that the output delays above hold.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
set_max_delay [expr {$clk_period + 330 - $late_latency(clk)}] -from [get_ports rst_n] -to $stream_outputs
set_max_delay [expr {$clk_period + 4500 - $late_latency(pclk)}] -from [get_ports {rst_n presetn}] -to $apb_outputs
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings between the two clocks
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
