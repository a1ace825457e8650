# times in ps, loads in fF; the mode comes from the file that sources this one
source /opt/signoff/sdc.tcl

# the tester's modes run every clock at 10 ns
set vd_test_mode [expr {$vd_mode in {shift capture}}]

# the core clock's period is stated once, in design.json, in ns
set vd_design_file [open design.json]
set vd_design_text [read $vd_design_file]
close $vd_design_file
if {![regexp {"port": "clk",\s*"period_ns": ([0-9.]+)} $vd_design_text -> vd_clk_period_ns]} {
  error "constraints: design.json states no period for clk"
}
set vd_clk_period [expr {1000.0 * $vd_clk_period_ns}]

# clocks
if {$vd_test_mode} {
  set clk_period 10000.0
} else {
  set clk_period $vd_clk_period
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macro views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# mode
if {$vd_mode eq "shift"} {
  # scan shift: test_mode holds the clamps open, the core clock on and the resets at their ports
  set_case_analysis 1 [get_ports test_mode]
  # every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
} elseif {$vd_mode eq "capture"} {
  # scan capture: test logic as in the shift mode, and every scan flop takes its functional input
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # functional modes run with test logic idle
  set_case_analysis 0 [get_ports test_mode]
  # no shifting outside the shift mode
  set_case_analysis 0 [get_ports scan_en]
}
if {$vd_mode eq "off"} {
  # core clock stopped, as the sequencer leaves it before VDD_SW goes down
  set_case_analysis 0 [get_pins u_aon/u_core_clk_gate.u_icg/ENA]
  # every clamp closed, as isolation and the handshake enables stand while the core is off
  set_case_analysis 0 [get_pins -of_objects [get_cells u_clamp_*/*/u_and] -filter "lib_pin_name == B"]
}

# port budgets against the mean clock arrival
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
if {$vd_test_mode} {
  set stream_in_max 4500
  set stream_out_max 4500
} else {
  set stream_in_max 300
  set stream_out_max 330
}

# symbol and decoded streams
set stream_inputs [get_ports {sym_valid sym_data[*] dec_ready}]
set stream_outputs [get_ports {sym_ready dec_valid dec_data[*]}]
set_input_delay {*}$clk_outside -max $stream_in_max $stream_inputs
set_input_delay {*}$clk_outside -min 0 $stream_inputs
set_output_delay {*}$clk_outside -max $stream_out_max $stream_outputs
set_output_delay {*}$clk_outside -min 0 $stream_outputs

# apb and power handshake
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pwr_ack}]
set apb_outputs [get_ports {prdata[*] pready pslverr pwr_req}]
set_input_delay {*}$pclk_outside -max 4500 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4500 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# test ports
source constraints/scan_ports.sdc

# resets, which the tester drives as data in its modes
if {$vd_test_mode} {
  set_input_delay {*}$clk_outside -max 4500 [get_ports rst_n]
  set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
  set_input_delay {*}$pclk_outside -max 4500 [get_ports presetn]
  set_input_delay {*}$pclk_outside -min 0 [get_ports presetn]
} else {
  # asserted asynchronously: one core clock period to the synchronizers' clears and to what their outputs reach
  set_max_delay -ignore_clock_latency $vd_clk_period -from [get_ports {rst_n presetn}]
  # the assertion also reaches ports through the isolation and pwr_req gates: one core clock period after the port's own budget
  set_max_delay [expr {$vd_clk_period + 330}] -from [get_ports rst_n] -to $stream_outputs
  # and the APB outputs through pready, the pwr_req gate and its status bit
  set_max_delay [expr {$vd_clk_period + 4500}] -from [get_ports {rst_n presetn}] -to $apb_outputs
  # a reset's release is timed by its synchronizer, and its assertion has no hold requirement
  set_false_path -hold -from [get_ports {rst_n presetn}]
}

# clock domain crossings, all through two-stage synchronizers or held data qualified by one
# clk to pclk: status and handshake levels into synchronizers, bounded to one core clock period
set_max_delay -ignore_clock_latency $vd_clk_period -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk: sequencer levels into synchronizers, and the polynomials, which change only while the core is off
set_max_delay -ignore_clock_latency $vd_clk_period -from [get_clocks pclk] -to [get_clocks clk]
# the two clocks have no phase relation, so no hold check applies across them
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# the same in the other direction
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# isolation to the clamped data ports
source constraints/isolation.sdc
