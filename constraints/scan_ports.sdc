set clk_scan_in [get_ports [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { string cat scan_in\[ $bit \] }]]
set clk_scan_out [get_ports [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { string cat scan_out\[ $bit \] }]]
set pclk_scan_in [get_ports {scan_in[15]}]
set pclk_scan_out [get_ports {scan_out[15]}]

if {$vd_test_mode} {
  set_input_delay {*}$clk_outside -max 4500 [concat $clk_scan_in [get_ports {scan_en test_mode}]]
  set_input_delay {*}$clk_outside -min 0 [concat $clk_scan_in [get_ports {scan_en test_mode}]]
  set_input_delay {*}$pclk_outside -max 4500 $pclk_scan_in
  set_input_delay {*}$pclk_outside -min 0 $pclk_scan_in
  set_output_delay {*}$clk_outside -max 4500 $clk_scan_out
  set_output_delay {*}$clk_outside -min 0 $clk_scan_out
  set_output_delay {*}$pclk_outside -max 4500 $pclk_scan_out
  set_output_delay {*}$pclk_outside -min 0 $pclk_scan_out
} else {
  # the tester holds scan_in steady outside its modes; it reaches only scan inputs
  set_input_delay {*}$clk_outside -max 100 $clk_scan_in
  set_input_delay {*}$clk_outside -min 0 $clk_scan_in
  set_input_delay {*}$pclk_outside -max 100 $pclk_scan_in
  set_input_delay {*}$pclk_outside -min 0 $pclk_scan_in
  # scan_out carries only test data; outside the tester's modes it is held to their budget, 10 ns less the 4.5 ns port delay
  set_max_delay 5500 -to [concat $clk_scan_out $pclk_scan_out]
}
