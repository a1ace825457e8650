# four-state power-cycle and reset runs
SIM_DIR = $(BUILD)/sim
SIM_SEED ?= 1
SIM_CELLS = $(PLATFORM_DIR)/verilog/stdcell
SIM_OPTIONS = --seed $(SIM_SEED) --threads 4 --build-threads 4 --timescale 1ns/1ps \
	-v $(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(SIM_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	-v $(SIM_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v -v $(SIM_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
XSCAN = python3 tests/powercycle/vcd_xscan.py

# the kit's clock gate model keeps its timing-check notifier unknown for good
XSCAN_ALLOW = --allow '\.notifier$$'

# power cycle, once with each setting of SYM_SIGNED
POWERCYCLE_FILES ?= tests/powercycle/files.f
POWERCYCLE_CASES ?= tests/cases
POWERCYCLE_DIR = $(SIM_DIR)/powercycle
POWERCYCLE_DUT = powercycle_tb.dut
POWERCYCLE_PORTS = $(foreach port,sym_ready dec_valid dec_data prdata pready pslverr pwr_req scan_out,--signal powercycle_tb.$(port))
POWERCYCLE_ARGS = +period_ns=$(PERIOD_NS) +cases=$(POWERCYCLE_CASES)

define POWERCYCLE_RUN
@mkdir -p $(POWERCYCLE_DIR)
@failed=""; \
	for signed in 0 1; do \
		run=$(POWERCYCLE_DIR)/sym_signed_$$signed; status=0; \
		rm -f $$run.vcd; \
		$(SIM_RUN) -f $(POWERCYCLE_FILES) --top powercycle_tb $(SIM_OPTIONS) $(POWERCYCLE_ARGS) +sym_signed=$$signed \
			+vcd=$$run.vcd > $$run.log 2>&1 || status=1; \
		cat $$run.log; \
		$(XSCAN) $$run.vcd --window powercycle_tb.supply_off $(POWERCYCLE_PORTS) \
			--scope $(POWERCYCLE_DUT).u_aon --scope $(POWERCYCLE_DUT).u_clamp_west --scope $(POWERCYCLE_DUT).u_clamp_east \
			--allow '\.u_clamp_(west|east)\.core_(sym_ready|halted|decoding|scan_out|dec_valid|dec_data)$$' \
			--allow '\.u_iso_\w+\.(data_in|u_and\.A)$$' $(XSCAN_ALLOW) \
			--expect-unknown $(POWERCYCLE_DUT).u_clamp_west.core_sym_ready \
			--expect-unknown $(POWERCYCLE_DUT).u_clamp_east.core_dec_data || status=1; \
		if [ $$status -eq 0 ]; then echo "powercycle, SYM_SIGNED=$$signed: PASS"; \
		else echo "powercycle, SYM_SIGNED=$$signed: FAIL"; failed="$$failed $$signed"; fi; \
	done; \
	if [ -z "$$failed" ]; then echo "powercycle: PASS"; else echo "powercycle: FAIL with SYM_SIGNED at$$failed"; exit 1; fi
endef

# reset from an unknown start
RESET_X_FILES ?= tests/reset_x/files.f
RESET_X_DIR = $(SIM_DIR)/reset_x
RESET_X_VCD = $(RESET_X_DIR)/reset_x.vcd
RESET_X_SCAN = $(XSCAN) $(RESET_X_VCD) --expect-unknown reset_x_tb.dut.u_clamp_west.core_sym_ready

define RESET_X_RUN
@mkdir -p $(RESET_X_DIR)
@rm -f $(RESET_X_VCD)
@status=0; \
	$(SIM_RUN) -f $(RESET_X_FILES) --top reset_x_tb $(SIM_OPTIONS) +period_ns=$(PERIOD_NS) +vcd=$(RESET_X_VCD) \
		> $(RESET_X_DIR)/sim.log 2>&1 || status=1; \
	cat $(RESET_X_DIR)/sim.log; \
	$(RESET_X_SCAN) --window reset_x_tb.resets_held \
		$(foreach port,pwr_req sym_ready dec_valid,--signal reset_x_tb.$(port)) || status=1; \
	$(RESET_X_SCAN) --window reset_x_tb.released \
		$(foreach port,sym_ready dec_valid dec_data prdata pready pslverr pwr_req scan_out,--signal reset_x_tb.$(port)) || status=1; \
	$(RESET_X_SCAN) --window reset_x_tb.synced --scope reset_x_tb.dut.u_aon $(XSCAN_ALLOW) || status=1; \
	if [ $$status -eq 0 ]; then echo "reset-x: PASS"; else echo "reset-x: FAIL"; fi; \
	exit $$status
endef

# scan shift through every chain of the layout netlist
SCAN_SHIFT_NETLIST ?= $(BUILD)/pnr/6_eco.v
SCAN_SHIFT_FILES ?= tests/scan_shift/files.f
SCAN_SHIFT_DIR = $(SIM_DIR)/scan_shift
SCAN_SHIFT_SEED ?= $(SIM_SEED)

# the kit has models of the RVT cells only, so the LVT and SLVT cells get wrappers
SCAN_SHIFT_OPTIONS = $(SIM_OPTIONS) $(foreach group,AO OA INVBUF,-v $(SIM_CELLS)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
	-v $(SIM_CELLS)/empty.v -v $(SCAN_SHIFT_DIR)/vt_alias.v

define SCAN_SHIFT_RUN
@mkdir -p $(SCAN_SHIFT_DIR)
@rm -f $(SCAN_SHIFT_DIR)/vt_alias.v $(SCAN_SHIFT_DIR)/chains.txt
@status=0; \
	python3 tests/scan_shift/vt_alias.py $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_DIR)/vt_alias.v $(wildcard $(SIM_CELLS)/asap7sc7p5t_*.v) $(SIM_CELLS)/empty.v && \
	python3 tests/scan_shift/chain_trace.py $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_DIR)/chains.txt || status=1; \
	if [ $$status -eq 0 ]; then \
		$(SIM_RUN) -f $(SCAN_SHIFT_FILES) $(SCAN_SHIFT_NETLIST) --top scan_shift_tb $(SCAN_SHIFT_OPTIONS) \
			+stream_seed=$(SCAN_SHIFT_SEED) +chains=$(SCAN_SHIFT_DIR)/chains.txt > $(SCAN_SHIFT_DIR)/sim.log 2>&1 || status=1; \
		cat $(SCAN_SHIFT_DIR)/sim.log; \
	fi; \
	if [ $$status -eq 0 ]; then echo "scan-shift: PASS"; else echo "scan-shift: FAIL"; fi; \
	exit $$status
endef

# power cycle of the layout netlist: every output of the switched domain, found from the
# power intent, the netlist and the placed fence, is driven unknown while the supply is off.
# A netlist given from another build brings its DEF from beside it.
POWERCYCLE_GATE_NETLIST ?= $(BUILD)/pnr/6_eco.v
POWERCYCLE_GATE_DEF ?= $(basename $(POWERCYCLE_GATE_NETLIST)).def
POWERCYCLE_GATE_FILES ?= tests/powercycle_gate/files.f
POWERCYCLE_GATE_DIR = $(SIM_DIR)/powercycle_gate
POWERCYCLE_GATE_MODELS = $(wildcard $(SIM_CELLS)/asap7sc7p5t_*.v) $(SIM_CELLS)/empty.v tb/models/fakeram7_256x256.sv
POWERCYCLE_GATE_OPTIONS = $(SIM_OPTIONS) -v $(SIM_CELLS)/asap7sc7p5t_OA_RVT_TT_201020.v -v $(SIM_CELLS)/empty.v \
	-v $(POWERCYCLE_GATE_DIR)/vt_alias.v -I $(POWERCYCLE_GATE_DIR)

define POWERCYCLE_GATE_RUN
@mkdir -p $(POWERCYCLE_GATE_DIR)
@rm -f $(addprefix $(POWERCYCLE_GATE_DIR)/,vt_alias.v domain.svh bugloss_vd_gated.v forced.txt sym_signed_*.log)
@status=0; failed=""; \
	python3 tests/scan_shift/vt_alias.py $(POWERCYCLE_GATE_NETLIST) $(POWERCYCLE_GATE_DIR)/vt_alias.v \
		$(wildcard $(SIM_CELLS)/asap7sc7p5t_*.v) $(SIM_CELLS)/empty.v && \
	python3 tests/powercycle_gate/domain_forces.py --upf constraints/bugloss_vd.upf \
		--netlist $(POWERCYCLE_GATE_NETLIST) --def $(POWERCYCLE_GATE_DEF) --models $(POWERCYCLE_GATE_MODELS) \
		--output $(POWERCYCLE_GATE_DIR)/domain.svh --gated-netlist $(POWERCYCLE_GATE_DIR)/bugloss_vd_gated.v \
		--list $(POWERCYCLE_GATE_DIR)/forced.txt || status=1; \
	if [ $$status -eq 0 ]; then \
		for signed in 0 1; do \
			log=$(POWERCYCLE_GATE_DIR)/sym_signed_$$signed.log; result=0; \
			$(SIM_RUN) -f $(POWERCYCLE_GATE_FILES) $(POWERCYCLE_GATE_DIR)/bugloss_vd_gated.v --top powercycle_gate_tb \
				$(POWERCYCLE_GATE_OPTIONS) $(POWERCYCLE_ARGS) +sym_signed=$$signed > $$log 2>&1 || result=1; \
			grep -v 'warning: ' $$log; \
			grep -q "^powercycle-gate simulation, SYM_SIGNED=$$signed: PASS" $$log || result=1; \
			if [ $$result -eq 0 ]; then echo "powercycle-gate, SYM_SIGNED=$$signed: PASS"; \
			else echo "powercycle-gate, SYM_SIGNED=$$signed: FAIL"; failed="$$failed $$signed"; status=1; fi; \
		done; \
	fi; \
	if [ $$status -eq 0 ]; then echo "powercycle-gate: PASS"; \
	elif [ -n "$$failed" ]; then echo "powercycle-gate: FAIL with SYM_SIGNED at$$failed"; \
	else echo "powercycle-gate: FAIL"; fi; \
	exit $$status
endef
