name,figure,value
bugloss_vd,bench_acs_units,64
bugloss_vd,bench_step_cycles,272
bugloss_vd,cell_area_um2,10198.5
bugloss_vd,core_area_um2,139385
bugloss_vd,decoded_mbps,5.51471
bugloss_vd,die_area_um2,141250
bugloss_vd,excepted_endpoints,672
bugloss_vd,exceptions,19
bugloss_vd,hold_slack_ns,0.009537
bugloss_vd,max_delays_ns,12.3298
bugloss_vd,multicycles,3
bugloss_vd,period_ns,0.6666
bugloss_vd,power_mw,135.953
bugloss_vd,setup_slack_ns,0.01115
bugloss_vd,step_cycles_over_bound,0
bugloss_vd,synth_cells,53780
bugloss_vd,timed_endpoints,92330
bugloss_vd,wire_length_um,1.31615e+06
bugloss_vd_eco1,bench_acs_units,64
bugloss_vd_eco1,bench_step_cycles,272
bugloss_vd_eco1,cell_area_um2,9484.03
bugloss_vd_eco1,core_area_um2,139385
bugloss_vd_eco1,decoded_mbps,4.96324
bugloss_vd_eco1,die_area_um2,141250
bugloss_vd_eco1,excepted_endpoints,672
bugloss_vd_eco1,exceptions,19
bugloss_vd_eco1,hold_slack_ns,0.01311
bugloss_vd_eco1,max_delays_ns,12.5521
bugloss_vd_eco1,multicycles,3
bugloss_vd_eco1,period_ns,0.7407
bugloss_vd_eco1,power_mw,122.69
bugloss_vd_eco1,setup_slack_ns,0.009691
bugloss_vd_eco1,step_cycles_over_bound,0
bugloss_vd_eco1,synth_cells,52203
bugloss_vd_eco1,timed_endpoints,89212
bugloss_vd_eco1,wire_length_um,1.28673e+06
bugloss_vd_eco2,bench_acs_units,64
bugloss_vd_eco2,bench_step_cycles,272
bugloss_vd_eco2,cell_area_um2,10198.5
bugloss_vd_eco2,core_area_um2,139385
bugloss_vd_eco2,decoded_mbps,5.51471
bugloss_vd_eco2,die_area_um2,141250
bugloss_vd_eco2,excepted_endpoints,696
bugloss_vd_eco2,exceptions,19
bugloss_vd_eco2,hold_slack_ns,0.009401
bugloss_vd_eco2,max_delays_ns,12.3298
bugloss_vd_eco2,multicycles,3
bugloss_vd_eco2,period_ns,0.6666
bugloss_vd_eco2,power_mw,135.955
bugloss_vd_eco2,setup_slack_ns,0.011151
bugloss_vd_eco2,step_cycles_over_bound,0
bugloss_vd_eco2,synth_cells,53872
bugloss_vd_eco2,timed_endpoints,92346
bugloss_vd_eco2,wire_length_um,1.31838e+06
bugloss_vd_eco3,bench_acs_units,64
bugloss_vd_eco3,bench_step_cycles,272
bugloss_vd_eco3,cell_area_um2,10202.1
bugloss_vd_eco3,core_area_um2,139385
bugloss_vd_eco3,decoded_mbps,5.51471
bugloss_vd_eco3,die_area_um2,141250
bugloss_vd_eco3,excepted_endpoints,696
bugloss_vd_eco3,exceptions,19
bugloss_vd_eco3,hold_slack_ns,0.009401
bugloss_vd_eco3,max_delays_ns,12.3298
bugloss_vd_eco3,multicycles,3
bugloss_vd_eco3,period_ns,0.6666
bugloss_vd_eco3,power_mw,135.955
bugloss_vd_eco3,setup_slack_ns,0.011151
bugloss_vd_eco3,step_cycles_over_bound,0
bugloss_vd_eco3,synth_cells,53873
bugloss_vd_eco3,timed_endpoints,92346
bugloss_vd_eco3,wire_length_um,1.31856e+06
