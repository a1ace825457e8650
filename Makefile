BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
export PLATFORM_DIR
export SYNTH_THREADS = $(THREADS)
export PNR_THREADS = $(THREADS)

include tools/tools.mk
include tools/sim.mk

RTL := rtl/vd_pkg.sv $(filter-out rtl/vd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.upf)
SYNTH_NETLIST := $(BUILD)/synth/bugloss_vd.synth.v
PNR := $(BUILD)/pnr

.PHONY: all synth floorplan place cts route eco route-report clock-report gds ci model-test function early check-floorplan FORCE
all: place

# content stamps: a stage is redone when the content of its inputs changes
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@cat $(STAMP_$*) | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

STAMP_synth = $(RTL) $(CONSTRAINTS) tools/synth.tcl
STAMP_floorplan = $(SYNTH_NETLIST) $(CONSTRAINTS) flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/domains.tcl flow/pdn.tcl flow/bumps.py flow/supplies.tcl
STAMP_place = $(PNR)/1_floorplan.odb $(CONSTRAINTS) flow/setup.tcl flow/place.tcl flow/domain_cells.tcl flow/scan_stitch.tcl flow/supplies.tcl
STAMP_cts = $(PNR)/2_place.odb $(CONSTRAINTS) flow/setup.tcl flow/cts.tcl flow/domain_cells.tcl flow/supplies.tcl
STAMP_route = $(PNR)/3_cts.odb $(CONSTRAINTS) flow/setup.tcl flow/route.tcl flow/domain_cells.tcl flow/supplies.tcl flow/fill.tcl
STAMP_eco = $(PNR)/5_route.odb $(CONSTRAINTS) flow/setup.tcl flow/eco.tcl flow/domain_cells.tcl flow/supplies.tcl flow/fill.tcl
STAMP_gds = $(PNR)/6_eco.odb flow/gds.py

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(BUILD)/stamps/synth.sha
	@mkdir -p $(@D)
	$(SYNTH_RUN) $(@D) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	@grep -E 'cells|WNS|TNS|worst' $(@D)/synth.log | tail -12

floorplan: $(PNR)/1_floorplan.odb
$(BUILD)/stamps/floorplan.sha: $(SYNTH_NETLIST)
$(PNR)/1_floorplan.odb: $(BUILD)/stamps/floorplan.sha
	@mkdir -p $(@D)
	NETLIST=$(SYNTH_NETLIST) BUILD_DIR=$(PNR) $(PNR_RUN) flow/floorplan.tcl > $(PNR)/1_floorplan.log 2>&1 || (tail -30 $(PNR)/1_floorplan.log; exit 1)

# from the clock tree on, hold is repaired at the fast corner as well
cts: $(PNR)/3_cts.odb
$(BUILD)/stamps/cts.sha: $(PNR)/2_place.odb
$(PNR)/3_cts.odb: $(BUILD)/stamps/cts.sha
	PNR_CORNERS="slow fast" BUILD_DIR=$(PNR) $(PNR_RUN) flow/cts.tcl > $(PNR)/3_cts.log 2>&1 || (tail -30 $(PNR)/3_cts.log; exit 1)

route: $(PNR)/5_route.odb
$(BUILD)/stamps/route.sha: $(PNR)/3_cts.odb
$(PNR)/5_route.odb: $(BUILD)/stamps/route.sha
	PNR_CORNERS="slow fast" BUILD_DIR=$(PNR) $(PNR_RUN) flow/route.tcl > $(PNR)/5_route.log 2>&1 || (tail -30 $(PNR)/5_route.log; exit 1)

# the last repairs as an ECO on the routed database
eco: $(PNR)/6_eco.odb
$(BUILD)/stamps/eco.sha: $(PNR)/5_route.odb
$(PNR)/6_eco.odb: $(BUILD)/stamps/eco.sha
	PNR_CORNERS="slow fast" BUILD_DIR=$(PNR) $(PNR_RUN) flow/eco.tcl > $(PNR)/6_eco.log 2>&1 || (tail -30 $(PNR)/6_eco.log; exit 1)

# routed timing on extracted parasitics, router markers and unconstrained endpoints
route-report: $(PNR)/6_eco_summary.txt
$(PNR)/6_eco_summary.txt: $(PNR)/6_eco.odb flow/report.tcl
	PNR_CORNERS="slow fast" BUILD_DIR=$(PNR) $(PNR_RUN) flow/report.tcl > $(PNR)/6_eco_report.log 2>&1 || (tail -30 $(PNR)/6_eco_report.log; exit 1)
	python3 scripts/check_route.py $@ $(PNR)/6_eco_drc.rpt

# insertion delay, skew, the macros' lead, levels, tree buffers and hold buffers of the
# routed tree, one corner a session
.PHONY: clock-report
clock-report: $(PNR)/6_eco_summary.txt scripts/clock_tree_report.tcl
	@for corner in slow fast; do \
		PNR_CORNERS=$$corner BUILD_DIR=$(PNR) $(PNR_RUN) scripts/clock_tree_report.tcl > $(PNR)/clock_tree_$$corner.log 2>&1 \
			|| { tail -20 $(PNR)/clock_tree_$$corner.log; exit 1; }; \
		cat $(PNR)/clock_tree_6_eco_$$corner.txt; \
	done

gds: $(PNR)/bugloss_vd.gds
$(BUILD)/stamps/gds.sha: $(PNR)/6_eco.odb
$(PNR)/bugloss_vd.gds: $(BUILD)/stamps/gds.sha
	klayout -zz -r flow/gds.py -rd def_file=$(PNR)/6_eco.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) > $(PNR)/gds.log 2>&1 || (tail -20 $(PNR)/gds.log; exit 1)

place: $(PNR)/2_place.odb
$(BUILD)/stamps/place.sha: $(PNR)/1_floorplan.odb
$(PNR)/2_place.odb: $(BUILD)/stamps/place.sha
	BUILD_DIR=$(PNR) $(PNR_RUN) flow/place.tcl > $(PNR)/2_place.log 2>&1 || (tail -30 $(PNR)/2_place.log; exit 1)

# hand-off views of the routed block
VIEWS := $(BUILD)/views
VIEW_CORNER_SS = slow
VIEW_CORNER_TT = typical
VIEW_CORNER_FF = fast
VIEW_RUN = BUILD_DIR=$(PNR) VIEW_SPEF=$(VIEWS)/bugloss_vd.spef $(PNR_RUN) flow/views.tcl
STAMP_views = $(PNR)/6_eco.odb flow/setup.tcl flow/views.tcl
STAMP_views_timing = $(PNR)/6_eco.odb $(VIEWS)/bugloss_vd.spef $(CONSTRAINTS) flow/setup.tcl flow/views.tcl

.PHONY: views views-gds views-lef views-lib views-netlist views-spef views-sdc views-upf
views: views-gds views-lef views-lib views-netlist views-spef views-sdc views-upf
views-gds: $(VIEWS)/bugloss_vd.gds
views-lef: $(VIEWS)/bugloss_vd.lef
views-lib: $(foreach corner,SS TT FF,$(VIEWS)/bugloss_vd_$(corner).lib)
views-netlist: $(VIEWS)/bugloss_vd.v
views-spef: $(VIEWS)/bugloss_vd.spef
views-sdc: $(foreach mode,func off shift,$(VIEWS)/bugloss_vd_$(mode).sdc)
views-upf: $(VIEWS)/bugloss_vd.upf

$(VIEWS)/bugloss_vd.gds: $(PNR)/bugloss_vd.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/bugloss_vd.upf: constraints/bugloss_vd.upf
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/stamps/views.sha: $(PNR)/6_eco.odb
$(VIEWS)/bugloss_vd.lef: $(BUILD)/stamps/views.sha
	@mkdir -p $(@D)
	VIEW=lef VIEW_FILE=$@ $(VIEW_RUN) > $(VIEWS)/lef.log 2>&1 || (tail -30 $(VIEWS)/lef.log; exit 1)
	@grep '^views:' $(VIEWS)/lef.log

$(VIEWS)/bugloss_vd.v: $(BUILD)/stamps/views.sha
	@mkdir -p $(@D)
	VIEW=netlist VIEW_FILE=$@ $(VIEW_RUN) > $(VIEWS)/netlist.log 2>&1 || (tail -30 $(VIEWS)/netlist.log; exit 1)

$(VIEWS)/bugloss_vd.spef: $(BUILD)/stamps/views.sha
	@mkdir -p $(@D)
	VIEW=spef VIEW_FILE=$@ $(VIEW_RUN) > $(VIEWS)/spef.log 2>&1 || (tail -30 $(VIEWS)/spef.log; exit 1)

$(BUILD)/stamps/views_timing.sha: $(PNR)/6_eco.odb $(VIEWS)/bugloss_vd.spef
$(VIEWS)/bugloss_vd_%.lib: $(BUILD)/stamps/views_timing.sha
	PNR_CORNERS=$(VIEW_CORNER_$*) VIEW=lib VIEW_FILE=$@ $(VIEW_RUN) > $(VIEWS)/lib_$*.log 2>&1 || (tail -30 $(VIEWS)/lib_$*.log; exit 1)

# each mode's constraints as the timer writes them out
$(VIEWS)/bugloss_vd_%.sdc: $(BUILD)/stamps/views_timing.sha
	VIEW=sdc VIEW_MODE=$* VIEW_FILE=$@ $(VIEW_RUN) > $(VIEWS)/sdc_$*.log 2>&1 || (tail -30 $(VIEWS)/sdc_$*.log; exit 1)

# four-state runs of our own: power cycle against the model, reset from unknown state,
# scan shift through every chain of the routed netlist
.PHONY: powercycle reset-x scan-shift
scan-shift: $(PNR)/6_eco.odb
	$(SCAN_SHIFT_RUN)

powercycle:
	$(POWERCYCLE_RUN)

reset-x:
	$(RESET_X_RUN)

# reference model
model-test:
	python3 -m pytest -q model

# bench, mutants and the locked limits, from the sources alone
function:
	signoff run signoff/bugloss_vd.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

# constraints and taps on the placed design
early: $(PNR)/2_place.odb
	signoff run signoff/bugloss_vd.toml --early $(PNR)/2_place.def --out $(BUILD)/signoff/early

# floorplan and scan targets that the sign-off command does not measure
check-floorplan: $(PNR)/2_place.odb
	python3 scripts/check_floorplan.py $(PNR)/1_floorplan.def $(PNR)/2_place.def

ci: model-test function eco route-report equiv early check-floorplan powercycle reset-x scan-shift

# the routed netlist proved equal to the RTL, in functional mode
.PHONY: equiv
equiv: $(BUILD)/equiv/equiv.ok
$(BUILD)/equiv/equiv.ok: $(PNR)/6_eco.odb $(SYNTH_NETLIST) $(RTL) tools/equiv.sh
	$(EQUIV_RUN) $(@D) $(PNR)/6_eco.v $(EQUIV_HINTS) $(RTL)

# every stage, the views and our own checks, then the whole sign-off. The macro power check
# reads the sign-off's power report, so it also runs after a failed verdict whenever that
# report exists, and the target keeps the sign-off's status.
.PHONY: signoff
SIGNOFF_POWER = build/signoff/bugloss_vd/power/instances.tsv
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(BUILD),build)
$(error make signoff needs BUILD=build, the folder that signoff/bugloss_vd.toml reads)
endif
endif
signoff: synth floorplan place cts route eco route-report gds views \
		model-test equiv early check-floorplan powercycle reset-x scan-shift
	@rm -f $(SIGNOFF_POWER)
	@status=0; check=0; \
	signoff run signoff/bugloss_vd.toml -j $(THREADS) || status=$$?; \
	if [ $$status -eq 0 ] || [ -f $(SIGNOFF_POWER) ]; then \
		python3 scripts/check_macro_power.py $(SIGNOFF_POWER) || check=$$?; \
	fi; \
	if [ $$status -eq 0 ]; then status=$$check; fi; \
	exit $$status
