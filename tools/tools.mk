# synthesis, layout, simulation and equivalence
SYNTH := gatesyn
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)
SIM := poppy
EQUIV := eqcheck

# sources in the order of design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/qm_pkg.sv $(filter-out rtl/qm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
CELL_MODELS := models/ICGx1_ASAP7_75t_L.v models/fakeram7_2048x39.v models/fakeregfile_128x64.v

LINT = $(SYNTH) lint --top queue_manager --rules chip --gate ICGx1_ASAP7_75t_L $(addprefix --ours ,$(CELL_MODELS))

# synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/queue_manager.v
SYNTH_SDC = $(CONSTRAINTS)/func.sdc
SYNTH_STAGES = $(SYNTH_DIR)/stages
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl
SYNTH_SETTINGS = BYPASS_DEPTH=$(BYPASS_DEPTH)

.PHONY: synth equiv-synth tools

synth: $(SYNTH_NETLIST)

# the stamp's rule is the flow's, which reruns a stage on a change of content
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_STAGES)
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=queue_manager SYNTH_OUT=$(SYNTH_DIR) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	BYPASS_DEPTH=$(BYPASS_DEPTH) THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/summary.txt

# equivalence: $(EQUIV_RUN) NETLIST FOLDER proves the netlist against the RTL, with scan_en held at 0
# and the scan outputs left out; it exits 0 only on a proof
EQUIV_WALL ?= 900
EQUIV_RUN = python3 tools/equiv.py --stages $(SYNTH_STAGES) --threads $(THREADS) --depth $(BYPASS_DEPTH) --wall $(EQUIV_WALL)

equiv-synth: $(SYNTH_NETLIST)
	$(EQUIV_RUN) $(SYNTH_NETLIST) $(SYNTH_DIR)/equiv

tools:
	@for tool in $(SYNTH) laypnr $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	  echo "$$tool: $$($$tool --version 2>&1 | head -1)"; \
	done

# scan shift and four-state simulations from an unknown start; the scripts fill in {top} and {files}
SIM_THREADS ?= 4
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS) -nospecify --timescale 1ns/1ps --top {top} -f {files}
