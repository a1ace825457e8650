# tool commands of the flow; every other file names the steps, not the tools
SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -exit
SIM_RUN = poppy sim
EQUIV_RUN = eqcheck --config
