FLOW_STAGES = floorplan pins pdn scan place
FLOW_SDC ?= constraints/func.sdc
FLOW_ENV = BUILD=$(BUILD) NETLIST=$(SYNTH_NETLIST) SDC=$(FLOW_SDC)
FLOW_COMMON = flow/setup.tcl $(FLOW_SDC)

floorplan_inputs = $(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl
pins_inputs = $(BUILD)/floorplan/queue_manager.odb $(FLOW_COMMON) flow/pins.tcl
pdn_inputs = $(BUILD)/pins/queue_manager.odb $(FLOW_COMMON) flow/pdn.tcl
scan_inputs = $(BUILD)/pdn/queue_manager.odb $(FLOW_COMMON) flow/scan.tcl
place_inputs = $(BUILD)/scan/queue_manager.odb $(FLOW_COMMON) flow/place.tcl

# a stage runs again when the content of its inputs changes: the stamp holds their
# hashes and is rewritten only when these differ, so its date moves only then.
define flow_stage
$(BUILD)/$(1)/inputs.sha256: $($(1)_inputs) FORCE
	@mkdir -p $$(@D)
	@sha256sum $($(1)_inputs) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/queue_manager.odb: $(BUILD)/$(1)/inputs.sha256
	$(FLOW_ENV) $(PNR) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(1).log; rm -f $$@; exit 1; }

.PHONY: $(1)
$(1): $(BUILD)/$(1)/queue_manager.odb
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

$(BUILD)/place/queue_manager.def: $(BUILD)/place/queue_manager.odb

$(BUILD)/place/queue_manager.png: $(BUILD)/place/queue_manager.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

.PHONY: picture check_floorplan FORCE
picture: $(BUILD)/place/queue_manager.png

check_floorplan: $(BUILD)/place/queue_manager.def
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/queue_manager.def \
	  --placed $(BUILD)/place/queue_manager.def --setup flow/setup.tcl

FORCE:
