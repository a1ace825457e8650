name,figure,value
bugloss_vd,bench_acs_units,64
bugloss_vd,bench_step_cycles,272
bugloss_vd,cell_area_um2,9550.02
bugloss_vd,core_area_um2,139361
bugloss_vd,decoded_mbps,4.96324
bugloss_vd,die_area_um2,141226
bugloss_vd,excepted_endpoints,456
bugloss_vd,exceptions,17
bugloss_vd,hold_slack_ns,0.014389
bugloss_vd,max_delays_ns,12.5521
bugloss_vd,multicycles,3
bugloss_vd,period_ns,0.7407
bugloss_vd,power_mw,123.242
bugloss_vd,setup_slack_ns,0.031735
bugloss_vd,step_cycles_over_bound,0
bugloss_vd,synth_cells,52194
bugloss_vd,timed_endpoints,59542
bugloss_vd,wire_length_um,1.31948e+06
