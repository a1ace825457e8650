# tool commands of the flow; every other file names the steps, not the tools
SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -exit
SIM_RUN = poppy sim
EQUIV_RUN = tools/equiv.sh

# stages left by synthesis guide the equivalence proof
EQUIV_HINTS = $(dir $(SYNTH_NETLIST))stages
EQUIV_THREADS ?= $(THREADS)
EQUIV_WALL ?= 1200
export EQUIV_THREADS EQUIV_WALL

# a constraint line that synthesis could not run is only a warning there; the flow stops on it
SYNTH_SDC_FAILED = grep -n 'SDC-002'

# laypnr's own settings, which each stage reads after its constraints
export PNR_SETTINGS = tools/pnr_settings.tcl
