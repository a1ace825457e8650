BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
export PLATFORM_DIR
export SYNTH_THREADS = $(THREADS)
export PNR_THREADS = $(THREADS)

# the clk period that the benches run at
PERIOD_NS := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"))')

include tools/tools.mk
include tools/sim.mk

RTL := rtl/vd_pkg.sv $(filter-out rtl/vd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# timing constraints; the power intent is read by its view alone (views-upf), and its edits
# leave synthesis and the layout as they are
CONSTRAINTS := $(wildcard constraints/*.sdc) design.json
SYNTH_NETLIST := $(BUILD)/synth/bugloss_vd.synth.v
PNR := $(BUILD)/pnr

.PHONY: all synth floorplan place cts route eco route-report gds ci model-test function early check-floorplan check-layout FORCE
all: place

# content stamps: a stage is redone when the content of its inputs changes
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@cat $(STAMP_$*) | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

STAMP_synth = $(RTL) $(CONSTRAINTS) tools/synth.tcl
STAMP_floorplan = $(SYNTH_NETLIST) $(CONSTRAINTS) flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/domains.tcl flow/pdn.tcl flow/bumps.py flow/supplies.tcl
STAMP_place = $(PNR)/1_floorplan.odb $(CONSTRAINTS) flow/setup.tcl flow/place.tcl flow/domain_cells.tcl flow/spares.tcl flow/scan_stitch.tcl flow/supplies.tcl
STAMP_cts = $(PNR)/2_place.odb $(CONSTRAINTS) flow/setup.tcl flow/cts.tcl flow/domain_cells.tcl flow/supplies.tcl
STAMP_route = $(PNR)/3_cts.odb $(CONSTRAINTS) flow/setup.tcl flow/route.tcl flow/domain_cells.tcl flow/supplies.tcl flow/fill.tcl
STAMP_eco = $(PNR)/5_route.odb $(CONSTRAINTS) flow/setup.tcl flow/eco.tcl flow/port_clocks.tcl flow/domain_cells.tcl flow/supplies.tcl flow/fill.tcl
STAMP_gds = $(PNR)/6_eco.odb flow/gds.py

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(BUILD)/stamps/synth.sha
	@mkdir -p $(@D)
	$(SYNTH_RUN) $(@D) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	@if $(SYNTH_SDC_FAILED) $(@D)/synth.log; then rm -f $@; echo "synth: constraints not applied"; exit 1; fi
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

# the worst routed path of each pair of register classes (by unit, ports apart) at SS, in func
.PHONY: path-classes
path-classes: $(PNR)/6_eco_summary.txt scripts/path_classes.tcl
	PNR_CORNERS=slow BUILD_DIR=$(PNR) $(PNR_RUN) scripts/path_classes.tcl > $(PNR)/path_classes.log 2>&1 || (tail -20 $(PNR)/path_classes.log; exit 1)
	@grep '^class' $(PNR)/path_classes.log | sort -k5 -g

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
# extraction runs in OpenROAD, as sign-off extracts; flow/views.tcl gives the reason
VIEW_SPEF_RUN = BUILD_DIR=$(PNR) PNR_THREADS=$(THREADS) openroad -no_splash -exit flow/views.tcl
STAMP_views = $(PNR)/6_eco.odb flow/setup.tcl flow/views.tcl
STAMP_views_timing = $(PNR)/6_eco.odb $(VIEWS)/bugloss_vd.spef $(CONSTRAINTS) flow/setup.tcl flow/views.tcl

.PHONY: views views-gds views-lef views-lib views-netlist views-spef views-sdc views-upf
views: views-gds views-lef views-lib views-netlist views-spef views-sdc views-upf
views-gds: $(VIEWS)/bugloss_vd.gds
views-lef: $(VIEWS)/bugloss_vd.lef
views-lib: $(foreach corner,SS TT FF,$(VIEWS)/bugloss_vd_$(corner).lib)
views-netlist: $(VIEWS)/bugloss_vd.v
views-spef: $(VIEWS)/bugloss_vd.spef
views-sdc: $(foreach mode,func off shift capture,$(VIEWS)/bugloss_vd_$(mode).sdc)
views-upf: $(VIEWS)/bugloss_vd.upf

$(VIEWS)/bugloss_vd.gds: $(PNR)/bugloss_vd.gds
	@mkdir -p $(@D)
	cp $< $@

# the power intent is read against the synthesized hierarchy, whose names it uses
$(VIEWS)/bugloss_vd.upf: constraints/bugloss_vd.upf $(SYNTH_NETLIST) flow/setup.tcl flow/views.tcl
	@mkdir -p $(@D)
	VIEW=upf VIEW_FILE=$@ VIEW_NETLIST=$(SYNTH_NETLIST) $(VIEW_RUN) > $(VIEWS)/upf.log 2>&1 || (tail -30 $(VIEWS)/upf.log; exit 1)
	@grep '^views:' $(VIEWS)/upf.log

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
	VIEW=spef VIEW_FILE=$@ $(VIEW_SPEF_RUN) > $(VIEWS)/spef.log 2>&1 || (tail -30 $(VIEWS)/spef.log; exit 1)

$(BUILD)/stamps/views_timing.sha: $(PNR)/6_eco.odb $(VIEWS)/bugloss_vd.spef
$(VIEWS)/bugloss_vd_%.lib: $(BUILD)/stamps/views_timing.sha
	PNR_CORNERS=$(VIEW_CORNER_$*) VIEW=lib VIEW_FILE=$@ $(VIEW_RUN) > $(VIEWS)/lib_$*.log 2>&1 || (tail -30 $(VIEWS)/lib_$*.log; exit 1)

# each mode's constraints as the timer writes them out
$(VIEWS)/bugloss_vd_%.sdc: $(BUILD)/stamps/views_timing.sha
	VIEW=sdc VIEW_MODE=$* VIEW_FILE=$@ $(VIEW_RUN) > $(VIEWS)/sdc_$*.log 2>&1 || (tail -30 $(VIEWS)/sdc_$*.log; exit 1)

# port slack of the SS and FF models in a wrapper that holds the func-mode port budgets, against
# sign-off's own on the routed block; needs a sign-off run in SIGNOFF_DIR for its parasitics and
# slack. VIEW_CHECK_MODELS names another folder of models to check.
VIEW_CHECK := $(VIEWS)/check
VIEW_CHECK_MODELS ?= $(VIEWS)
SIGNOFF_DIR ?= $(BUILD)/signoff/bugloss_vd
VIEW_CHECK_EXPLAINED ?= tests/cases/views_explained.tsv
VIEW_CHECK_RUN = openroad -no_splash -threads $(THREADS) -exit scripts/check_views.tcl

.PHONY: views-check
views-check: $(foreach corner,SS FF,$(VIEW_CHECK)/routed_$(corner).tsv $(VIEW_CHECK_MODELS)/bugloss_vd_$(corner).lib) \
		$(VIEWS)/bugloss_vd.lef tests/cases/views_func.sdc $(VIEW_CHECK_EXPLAINED) scripts/compare_views.py
	@status=0; for corner in SS FF; do \
		VIEW_CHECK_ROLE=model VIEW_CHECK_CORNER=$$corner VIEW_CHECK_OUT=$(VIEW_CHECK)/model_$$corner.tsv \
		VIEW_CHECK_LATENCY=$(VIEW_CHECK)/latency_$$corner.tsv VIEW_CHECK_LEF=$(VIEWS)/bugloss_vd.lef \
		VIEW_CHECK_LIB=$(VIEW_CHECK_MODELS)/bugloss_vd_$$corner.lib VIEW_CHECK_WRAPPER=$(VIEW_CHECK)/views_top_$$corner.v \
		$(VIEW_CHECK_RUN) > $(VIEW_CHECK)/model_$$corner.log 2>&1 || { tail -20 $(VIEW_CHECK)/model_$$corner.log; status=1; continue; }; \
		python3 scripts/compare_views.py --corner $$corner --model $(VIEW_CHECK)/model_$$corner.tsv \
			--routed $(VIEW_CHECK)/routed_$$corner.tsv --latency $(VIEW_CHECK)/latency_$$corner.tsv \
			--signoff $(SIGNOFF_DIR)/timing/func/$$corner/sta.tsv --explained $(VIEW_CHECK_EXPLAINED) \
			--table $(VIEW_CHECK)/compare_$$corner.txt || status=1; \
	done; exit $$status

$(VIEW_CHECK)/routed_%.tsv: $(PNR)/6_eco.def $(SIGNOFF_DIR)/parasitics/%.spef $(CONSTRAINTS) flow/setup.tcl scripts/check_views.tcl
	@mkdir -p $(@D)
	VIEW_CHECK_ROLE=routed VIEW_CHECK_CORNER=$* VIEW_CHECK_OUT=$@ VIEW_CHECK_LATENCY=$(VIEW_CHECK)/latency_$*.tsv \
		VIEW_CHECK_DEF=$(PNR)/6_eco.def VIEW_CHECK_SPEF=$(SIGNOFF_DIR)/parasitics/$*.spef BUILD_DIR=$(PNR) \
		$(VIEW_CHECK_RUN) > $(VIEW_CHECK)/routed_$*.log 2>&1 || (tail -30 $(VIEW_CHECK)/routed_$*.log; exit 1)

# four-state runs of our own: power cycle against the model on the RTL and on the routed
# netlist, reset from unknown state, scan shift through every chain of the routed netlist
.PHONY: powercycle powercycle-gate reset-x scan-shift
scan-shift: $(PNR)/6_eco.odb
	$(SCAN_SHIFT_RUN)

# a netlist from another build is taken as it is
powercycle-gate: $(if $(filter $(PNR)/6_eco.v,$(POWERCYCLE_GATE_NETLIST)),$(PNR)/6_eco.odb)
	$(POWERCYCLE_GATE_RUN)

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

# the same targets on the routed layout, after every repair and the ECO stage: the SLVT share
# above all, which the repairs after placement raise
.PHONY: check-layout
check-layout: $(PNR)/6_eco.odb
	python3 scripts/check_floorplan.py $(PNR)/1_floorplan.def $(PNR)/6_eco.def

# order of dec_valid and dec_data at the falling rst_n on the routed layout, one corner per run
STREAM_ORDER_CORNERS ?= slow typical fast
STREAM_ORDER_DIR = $(BUILD)/stream_order
.PHONY: stream-order
stream-order: $(PNR)/6_eco.odb
	@mkdir -p $(STREAM_ORDER_DIR)
	@status=0; for corner in $(STREAM_ORDER_CORNERS); do \
		log=$(STREAM_ORDER_DIR)/$$corner.log; \
		PNR_CORNERS=$$corner BUILD_DIR=$(PNR) $(PNR_RUN) scripts/check_stream_order.tcl > $$log 2>&1 || status=1; \
		grep '^stream-order' $$log || { tail -20 $$log; status=1; }; \
	done; exit $$status

# release 2.0's bench, route check and early run, then the delivered release 2.2: its bench,
# mutants, coverage and faults, the ECO on release 2.1's layout and every check of its own
ci: model-test function eco route-report early check-floorplan eco2-start eco2 \
	eco3-function eco3 eco3-report eco3-layout eco3-equiv eco3-checks

# the routed netlist proved equal to the RTL, in functional mode and in the scan capture mode
.PHONY: equiv
equiv: $(BUILD)/equiv/equiv.ok
$(BUILD)/equiv/equiv.ok: $(PNR)/6_eco.odb $(SYNTH_NETLIST) $(RTL) tools/equiv.sh
	$(EQUIV_RUN) $(@D) $(PNR)/6_eco.v $(EQUIV_HINTS) $(RTL)

# release 2.1: the CODE_INV ECO in metal only on release 2.0's routed database. Its patch
# applies to a copy of the sources, whose own make synthesizes the patched RTL and runs the
# report, views and checks on the ECO build, which keeps a release build's stage names. The
# copy's make takes the ECO's routed database as built, since the ECO stage below makes it.
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PNR := $(ECO2)/pnr
ECO2_SYNTH := $(ECO2)/synth/bugloss_vd.synth.v
ECO2_PATCH := eco/eco2/eco2.patch
ECO2_SIGNOFF := build/signoff/bugloss_vd_eco2
ECO2_MAKE = $(MAKE) --no-print-directory -C $(ECO2_SRC) BUILD=$(abspath $(ECO2)) THREADS=$(THREADS) \
	SIGNOFF_DIR=$(abspath $(ECO2_SIGNOFF)) -o $(abspath $(ECO2))/stamps/eco.sha
ECO2_LIBERTY = $(foreach group,AO OA SIMPLE INVBUF,$(foreach vt,R L SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)))
ECO2_RUN = ECO_START=$(PNR)/6_eco.odb ECO_LOGIC=eco/eco2/spare_logic.txt BUILD_DIR=$(ECO2_PNR) $(PNR_RUN)

.PHONY: eco2-src eco2-cases eco2-synth eco2-start eco2 eco2-gds eco2-masks eco2-views eco2-equiv \
	eco2-checks eco2-layout eco2-function eco2-views-check eco2-picture

# a patched copy of the sources in $(1)/src, the patches $(2) applied in order; a file whose
# content is unchanged keeps its date
define PATCHED_COPY
@rm -rf $(1)/stage && mkdir -p $(1)/stage $(1)/src
@git ls-files -z | xargs -0 cp --parents -t $(1)/stage
@for patch in $(2); do patch -s -p1 -d $(1)/stage < $$patch || exit 1; done
@rsync -rlc --delete $(1)/stage/ $(1)/src/
@python3 scripts/eco_design.py $(1)/src/design.json $(1)/src > $(1)/design.json
endef

eco2-src:
	$(call PATCHED_COPY,$(ECO2),$(ECO2_PATCH))

# the inverted-code cases, which release 2.1's case generator writes beside the released ones
eco2-cases: eco2-src
	python3 $(ECO2_SRC)/model/gen_cases.py --out tests/cases

eco2-synth: $(ECO2_SYNTH)
$(ECO2_SYNTH): eco2-src FORCE
	@$(ECO2_MAKE) synth

# the rebuilt release 2.0 must be run 74's: its routed DEF and its GDS's base layers
eco2-start: $(PNR)/6_eco.odb $(PNR)/bugloss_vd.gds
	python3 scripts/check_start.py --def $(PNR)/6_eco.def --gds $(PNR)/bugloss_vd.gds --expect eco/eco2/start.sha256

# the spare logic checked against the resynthesized netlist, the edit on release 2.0's routed
# database, the changed nets routed with every other wire held, and the result held to its start
STAMP_eco2 = $(PNR)/6_eco.odb $(ECO2_SYNTH) eco/eco2/spare_logic.txt eco/eco2/eco.tcl eco/eco2/route.tcl \
	eco/eco2/finish.tcl eco/eco2/start.sha256 scripts/eco_spares.py scripts/eco_cones.py scripts/eco_splice.py \
	scripts/eco_nets.py scripts/check_start.py flow/setup.tcl $(CONSTRAINTS)
eco2: $(ECO2_PNR)/6_eco.odb
$(BUILD)/stamps/eco2.sha: $(PNR)/6_eco.odb $(ECO2_SYNTH)
$(ECO2_PNR)/6_eco.odb: $(BUILD)/stamps/eco2.sha | eco2-start
	@mkdir -p $(ECO2_PNR)
	python3 scripts/eco_spares.py $(ECO2_SYNTH) --database $(PNR)/6_eco.v --top bugloss_vd --logic eco/eco2/spare_logic.txt \
		--liberty $(ECO2_LIBERTY) > $(ECO2_PNR)/eco_spares.log || (cat $(ECO2_PNR)/eco_spares.log; exit 1)
	@head -1 $(ECO2_PNR)/eco_spares.log
	@rm -f $(ECO2_PNR)/6_eco_excluded.txt
	@for attempt in 1 2 3 4; do \
		PNR_CORNERS="slow fast" $(ECO2_RUN) eco/eco2/eco.tcl > $(ECO2_PNR)/6_eco_edit.log 2>&1 || { tail -30 $(ECO2_PNR)/6_eco_edit.log; exit 1; }; \
		PNR_CORNERS=slow $(ECO2_RUN) eco/eco2/route.tcl > $(ECO2_PNR)/6_eco_route.log 2>&1 || { tail -30 $(ECO2_PNR)/6_eco_route.log; exit 1; }; \
		grep '^eco-route: ' $(ECO2_PNR)/6_eco_route.log; \
		[ -s $(ECO2_PNR)/6_eco_blocked.txt ] || break; \
		cat $(ECO2_PNR)/6_eco_blocked.txt >> $(ECO2_PNR)/6_eco_excluded.txt; \
	done; \
	grep '^eco: ' $(ECO2_PNR)/6_eco_edit.log; \
	if [ -s $(ECO2_PNR)/6_eco_blocked.txt ]; then echo "eco2: violations left after four assignments"; exit 1; fi
	python3 scripts/eco_splice.py $(ECO2_PNR)/6_eco_edit.def $(ECO2_PNR)/6_eco_routed_changes.def \
		--changed $(ECO2_PNR)/6_eco_changed_nets.txt --out $(ECO2_PNR)/6_eco_spliced.def
	PNR_CORNERS=slow $(ECO2_RUN) eco/eco2/finish.tcl > $(ECO2_PNR)/6_eco.log 2>&1 || (tail -30 $(ECO2_PNR)/6_eco.log; exit 1)
	python3 scripts/eco_nets.py $(PNR)/6_eco.def $(ECO2_PNR)/6_eco.def --changed $(ECO2_PNR)/6_eco_changed_nets.txt

eco2-gds: eco2
	@$(ECO2_MAKE) gds

# the masks of release 2.0 and 2.1, layer by layer: only M1 to M7 and the vias below M8 may change
eco2-masks: eco2-gds $(PNR)/bugloss_vd.gds
	python3 scripts/compare_masks.py $(PNR)/bugloss_vd.gds $(ECO2_PNR)/bugloss_vd.gds

# the hand-off views from the ECO database; the LEF is release 2.0's, since pins and outline stay
eco2-views: eco2 $(VIEWS)/bugloss_vd.lef
	@$(ECO2_MAKE) views-gds views-lib views-netlist views-spef views-sdc views-upf
	cp $(VIEWS)/bugloss_vd.lef $(ECO2)/views/bugloss_vd.lef

# the spare flops that hold CODE_INV are compared as the registers that synthesis named
eco2-equiv: eco2
	@EQUIV_RENAME=$(abspath $(ECO2_PNR))/6_eco_registers.txt $(ECO2_MAKE) equiv

# the own checks on the ECO layout and the patched sources; the power cycles run once with
# CODE_INV at 0 and once with every lane inverted
ECO2_POWERCYCLE_INVERTED = POWERCYCLE_ARGS='+period_ns=$(PERIOD_NS) +cases=tests/cases +code_inv=15'
eco2-checks: eco2 eco2-layout
	@$(ECO2_MAKE) model-test stream-order powercycle powercycle-gate reset-x scan-shift
	@$(ECO2_MAKE) powercycle powercycle-gate $(ECO2_POWERCYCLE_INVERTED)

eco2-layout: eco2
	python3 scripts/check_floorplan.py $(PNR)/1_floorplan.def $(ECO2_PNR)/6_eco.def

eco2-function: eco2-src
	signoff run signoff/bugloss_vd_eco2.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/eco2_function

# the ECO's views against its own sign-off run, with the differences that its read-back adds
eco2-views-check: eco2-views
	@$(ECO2_MAKE) views-check VIEW_CHECK_EXPLAINED=tests/cases/views_explained_eco2.tsv

# the ECO's layout with the used spare cells circled
eco2-picture: picture-caption eco2
	@mkdir -p $(ECO2)/pictures
	PICTURE_DEF=$(ECO2_PNR)/6_eco.def PICTURE_CELLS=$(ECO2)/pictures/layout_cells.txt $(PICTURE_RUN) flow/picture.tcl \
		> $(ECO2)/pictures/layout.log 2>&1 || (tail -20 $(ECO2)/pictures/layout.log; exit 1)
	python3 scripts/layout_map.py $(ECO2)/pictures/layout_cells.txt $(PICTURE_DIR)/eco2_layout.png \
		--mark "^($$(awk '$$1 == "eco:" && $$3 == "on" { sub(/,$$/, "", $$4); print $$4 }' $(ECO2_PNR)/6_eco_edit.log | paste -sd'|'))$$" \
		--mark-label "spare cells used by release 2.1" --zoom $(PICTURE_DIR)/eco2_cells.png --caption "$(PICTURE_CAPTION)"

# release 2.2, the delivered block: release 2.1 with the restart and assertion-reset patch, as
# an ECO on release 2.1's routed database. Both patches apply, in order, to a copy of the
# sources, whose own make synthesizes the patched RTL and runs the report, views and checks on
# the ECO build. The power controller's state, count, reset and isolation registers take the
# fan-in cones of the resynthesized netlist, and the handshake and core-on registers keep their
# old cone with its OPEN-to-ON term gated (eco/eco3/eco.tcl gives the reason); the new gates are
# placed beside their loads with every other cell held, the old cones' dead gates go, and the
# changed nets are routed again.
ECO3 := $(BUILD)/eco3
ECO3_SRC := $(ECO3)/src
ECO3_PNR := $(ECO3)/pnr
ECO3_SYNTH := $(ECO3)/synth/bugloss_vd.synth.v
ECO3_PATCHES := $(ECO2_PATCH) eco/eco3/eco3.patch
ECO3_SIGNOFF := build/signoff/bugloss_vd_eco3
ECO3_MAKE = $(MAKE) --no-print-directory -C $(ECO3_SRC) BUILD=$(abspath $(ECO3)) THREADS=$(THREADS) \
	SIGNOFF_DIR=$(abspath $(ECO3_SIGNOFF)) -o $(abspath $(ECO3))/stamps/eco.sha
ECO3_REGISTERS = $(foreach bit,0 1 2,'u_aon/u_power_ctrl.state_q[$(bit)]$$_SDFF_PP0_') \
	$(foreach bit,0 1 2 3,'u_aon/u_power_ctrl.count_q[$(bit)]$$_SDFFE_PP0P_') \
	$(foreach register,core_reset_n isolation_open,'u_aon/u_power_ctrl.$(register)$$_SDFF_PP0_')

.PHONY: eco3-src eco3-synth eco3 eco3-report eco3-gds eco3-views eco3-views-check eco3-equiv eco3-checks eco3-layout \
	eco3-function eco3-picture

eco3-src:
	$(call PATCHED_COPY,$(ECO3),$(ECO3_PATCHES))

eco3-synth: $(ECO3_SYNTH)
$(ECO3_SYNTH): eco3-src FORCE
	@$(ECO3_MAKE) synth

# the cones from the resynthesized netlist, then the ECO on release 2.1's routed database
STAMP_eco3 = $(ECO2_PNR)/6_eco.odb $(ECO3_SYNTH) scripts/eco_cones.py eco/eco3/eco.tcl flow/setup.tcl flow/supplies.tcl \
	flow/domain_cells.tcl flow/fill.tcl $(CONSTRAINTS)
eco3: $(ECO3_PNR)/6_eco.odb
$(BUILD)/stamps/eco3.sha: $(ECO2_PNR)/6_eco.odb $(ECO3_SYNTH)
$(ECO3_PNR)/6_eco.odb: $(BUILD)/stamps/eco3.sha
	@mkdir -p $(ECO3_PNR)
	python3 scripts/eco_cones.py $(ECO3_SYNTH) --database $(ECO2_PNR)/6_eco.v --top bugloss_vd --scope u_aon \
		$(addprefix --register ,$(ECO3_REGISTERS)) --prefix u_aon/eco3 --leaves-only \
		--liberty $(ECO2_LIBERTY) --patch $(ECO3_PNR)/eco3_cones.txt \
		> $(ECO3_PNR)/eco3_cones.log || (cat $(ECO3_PNR)/eco3_cones.log; exit 1)
	@head -1 $(ECO3_PNR)/eco3_cones.log
	ECO_START=$(ECO2_PNR)/6_eco.odb ECO_PATCH=$(ECO3_PNR)/eco3_cones.txt PNR_CORNERS="slow fast" BUILD_DIR=$(ECO3_PNR) \
		$(PNR_RUN) eco/eco3/eco.tcl > $(ECO3_PNR)/6_eco.log 2>&1 || (tail -30 $(ECO3_PNR)/6_eco.log; exit 1)
	@grep '^eco: [0-9]' $(ECO3_PNR)/6_eco.log

eco3-report: eco3
	@$(ECO3_MAKE) route-report

eco3-gds: eco3
	@$(ECO3_MAKE) gds

# the hand-off views from the ECO database; the LEF is release 2.0's, since pins and outline stay
eco3-views: eco3 $(VIEWS)/bugloss_vd.lef
	@$(ECO3_MAKE) views-gds views-lib views-netlist views-spef views-sdc views-upf
	cp $(VIEWS)/bugloss_vd.lef $(ECO3)/views/bugloss_vd.lef

eco3-views-check: eco3-views
	@$(ECO3_MAKE) views-check VIEW_CHECK_EXPLAINED=tests/cases/views_explained_eco2.tsv

# the spare flops that hold CODE_INV are compared as the registers that synthesis named
eco3-equiv: eco3
	@EQUIV_RENAME=$(abspath $(ECO2_PNR))/6_eco_registers.txt $(ECO3_MAKE) equiv

# the project's own checks on release 2.2; the power cycles run once with CODE_INV at 0 and once
# with every lane inverted
ECO3_POWERCYCLE_INVERTED = POWERCYCLE_ARGS='+period_ns=$(PERIOD_NS) +cases=tests/cases +code_inv=15'
eco3-checks: eco3 eco3-layout
	@$(ECO3_MAKE) model-test stream-order powercycle powercycle-gate reset-x scan-shift
	@$(ECO3_MAKE) powercycle powercycle-gate $(ECO3_POWERCYCLE_INVERTED)

eco3-layout: eco3
	python3 scripts/check_floorplan.py $(PNR)/1_floorplan.def $(ECO3_PNR)/6_eco.def

# bench, mutants and coverage of the patched sources, and the faults that the bench must catch
eco3-function: eco3-src
	signoff run signoff/bugloss_vd_eco3.toml --only lock,design,bench,mutants,coverage,faults --out $(BUILD)/signoff/eco3_function

eco3-picture: picture-caption eco3
	@mkdir -p $(ECO3)/pictures
	PICTURE_DEF=$(ECO3_PNR)/6_eco.def PICTURE_CELLS=$(ECO3)/pictures/layout_cells.txt $(PICTURE_RUN) flow/picture.tcl \
		> $(ECO3)/pictures/layout.log 2>&1 || (tail -20 $(ECO3)/pictures/layout.log; exit 1)
	python3 scripts/layout_map.py $(ECO3)/pictures/layout_cells.txt $(PICTURE_DIR)/eco3_layout.png \
		--mark '^u_aon/eco3_' --mark-label "cells added by release 2.2" --zoom $(PICTURE_DIR)/eco3_cells.png --caption "$(PICTURE_CAPTION)"

# release 1.1's floorplan, built from its own commit, which the frozen check holds the ports,
# pins, pin order and outline to
RELEASE_1_1 := dc43e15
RELEASE_1_1_DIR := $(BUILD)/release_1.1
.PHONY: release-floorplan
release-floorplan: $(RELEASE_1_1_DIR)/pnr/1_floorplan.def
$(RELEASE_1_1_DIR)/pnr/1_floorplan.def:
	scripts/release_floorplan.sh $(RELEASE_1_1) $(RELEASE_1_1_DIR) $(THREADS) > $(BUILD)/release_1.1.log 2>&1 || (tail -30 $(BUILD)/release_1.1.log; exit 1)

# the delivered release 2.2: every stage, release 2.1's ECO and release 2.2's, the views and
# our own checks, then the whole sign-off (SIGNOFF_ARGS=--record writes its figures into
# runs/signoff.csv). The macro power check reads the sign-off's power report, so it also runs
# after a failed verdict whenever that report exists, and the target keeps the worst status.
# Releases 2.0 and 2.1 are signed off by signoff/bugloss_vd.toml and
# signoff/bugloss_vd_eco2.toml on the same build.
.PHONY: signoff
ECO3_SIGNOFF_POWER = $(ECO3_SIGNOFF)/power/instances.tsv
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(BUILD),build)
$(error make signoff needs BUILD=build, the folder that the sign-off configurations read)
endif
endif
signoff: synth floorplan place cts route eco route-report gds release-floorplan model-test early check-floorplan \
		eco2-start eco2 eco3 eco3-report eco3-gds eco3-views eco3-equiv eco3-checks
	@rm -f $(ECO3_SIGNOFF_POWER)
	@verdict=0; check=0; \
	signoff run signoff/bugloss_vd_eco3.toml -j $(THREADS) $(SIGNOFF_ARGS) || verdict=$$?; \
	if [ $$verdict -eq 0 ] || [ -f $(ECO3_SIGNOFF_POWER) ]; then \
		python3 scripts/check_macro_power.py $(ECO3_SIGNOFF_POWER) || check=$$?; \
	fi; \
	[ $$verdict -eq 0 ] && [ $$check -eq 0 ]

# pictures of a build, written into runs/: the layout by domain and unit, each rail's drop map
# from a sign-off run's drop analysis, and the congestion of the saved global route. The caption
# names the run or build, for example PICTURE_CAPTION="run 18 (commit 55a00e7)".
.PHONY: pictures picture-caption layout-picture ir-maps congestion-map floorplan-pictures
PICTURES := $(BUILD)/pictures
PICTURE_DIR ?= runs
PICTURE_RUN ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit
SIGNOFF_IR ?= $(BUILD)/signoff/bugloss_vd/ir
pictures: layout-picture ir-maps congestion-map floorplan-pictures

picture-caption:
	@test -n "$(PICTURE_CAPTION)" || (echo "pictures: give PICTURE_CAPTION, the run or build they come from"; exit 1)

layout-picture: picture-caption
	@mkdir -p $(PICTURES)
	PICTURE_DEF=$(PNR)/6_eco.def PICTURE_CELLS=$(PICTURES)/layout_cells.txt $(PICTURE_RUN) flow/picture.tcl > $(PICTURES)/layout.log 2>&1 || (tail -20 $(PICTURES)/layout.log; exit 1)
	python3 scripts/layout_map.py $(PICTURES)/layout_cells.txt $(PICTURE_DIR)/layout.png --small $(PICTURE_DIR)/layout_small.png --caption "$(PICTURE_CAPTION)" --mark '(^|/)spare_' --mark-label "spare cells" --mark-group 5

# the floorplan (macros, fences and rows) and the supply grid's M8 and M9 straps of the routed
# layout, as the layout viewer draws them
floorplan-pictures:
	@mkdir -p $(PICTURES)
	PICTURE_DEF=$(PNR)/1_floorplan.def PICTURE_PNG=$(PICTURE_DIR)/floorplan.png PICTURE_LAYERS="M1" PICTURE_RESOLUTION=0.5 \
		$(PICTURE_RUN) flow/picture.tcl > $(PICTURES)/floorplan.log 2>&1 || (tail -20 $(PICTURES)/floorplan.log; exit 1)
	PICTURE_DEF=$(PNR)/6_eco.def PICTURE_PNG=$(PICTURE_DIR)/grid_m9.png PICTURE_LAYERS="M8 M9" PICTURE_SUPPLY=1 PICTURE_RESOLUTION=0.5 \
		$(PICTURE_RUN) flow/picture.tcl > $(PICTURES)/grid.log 2>&1 || (tail -20 $(PICTURES)/grid.log; exit 1)

ir-maps: picture-caption
	python3 scripts/ir_map.py $(SIGNOFF_IR)/VDD.voltage.csv $(PICTURE_DIR)/ir_vdd.png --net VDD $(IR_MAP_ARGS)
	python3 scripts/ir_map.py $(SIGNOFF_IR)/VDD_SW.voltage.csv $(PICTURE_DIR)/ir_vdd_sw.png --net VDD_SW $(IR_MAP_ARGS)
	python3 scripts/ir_map.py $(SIGNOFF_IR)/VSS.voltage.csv $(PICTURE_DIR)/ir_vss.png --net VSS --ground $(IR_MAP_ARGS)
IR_MAP_ARGS = --def $(PNR)/6_eco.def --bumps signoff/bugloss_vd.bumps.toml --limits signoff/bugloss_vd.limits.toml --caption "$(PICTURE_CAPTION)"

# the global route's own database, so the router reads it
$(PICTURES)/congestion.txt: $(PNR)/4_groute.odb flow/congestion.tcl
	@mkdir -p $(@D)
	CONGESTION_DB=$(PNR)/4_groute.odb CONGESTION_DUMP=$@ $(PNR_RUN) flow/congestion.tcl > $(PICTURES)/congestion.log 2>&1 || (tail -20 $(PICTURES)/congestion.log; exit 1)

congestion-map: picture-caption $(PICTURES)/congestion.txt
	python3 scripts/congestion_map.py $(PICTURES)/congestion.txt $(PICTURE_DIR)/congestion.png --caption "$(PICTURE_CAPTION)"

# tracks in use on the horizontal layers, in the band and over the macro rows, by span of x
.PHONY: congestion-table
congestion-table: $(PICTURES)/congestion.txt scripts/congestion_table.py
	python3 scripts/congestion_table.py $(PICTURES)/congestion.txt
