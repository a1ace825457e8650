# laypnr's own settings, sourced by each stage after its constraints

# the repairs' price of speed in area: at the default of 1.2% of area for 1% of period they
# stopped 60 ps short at 666.6 ps with 44,000 um2 of the core free; at 20, the routed trial
# ended at -14.6 ps against -54.7
set_opt_config -area_per_period 20
