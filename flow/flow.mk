FLOW_STAGES = floorplan pins pdn scan place
FLOW_SDC ?= constraints/func.sdc
FLOW_ENV = BUILD=$(BUILD) NETLIST=$(SYNTH_NETLIST) SDC=$(FLOW_SDC)
FLOW_COMMON = flow/setup.tcl $(FLOW_SDC)

floorplan_inputs = $(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl
pins_inputs = $(BUILD)/floorplan/queue_manager.odb $(FLOW_COMMON) flow/pins.tcl
pdn_inputs = $(BUILD)/pins/queue_manager.odb $(FLOW_COMMON) flow/pdn.tcl
scan_inputs = $(BUILD)/pdn/queue_manager.odb $(FLOW_COMMON) flow/scan.tcl
place_inputs = $(BUILD)/scan/queue_manager.odb $(FLOW_COMMON) flow/place.tcl

# a stage runs again when the content of its inputs or its settings change: the stamp
# holds their hashes and is rewritten only when these differ, so its date moves only then.
define content_stamp
$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); $(if $(3),echo "$(3)";) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call content_stamp,$(SYNTH_DIR),$(SYNTH_INPUTS),$(SYNTH_SETTINGS)))

define flow_stage
$(call content_stamp,$(BUILD)/$(1),$($(1)_inputs))

$(BUILD)/$(1)/queue_manager.odb: $(BUILD)/$(1)/inputs.sha256
	$(FLOW_ENV) $(PNR) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(1).log; rm -f $$@; exit 1; }

.PHONY: $(1)
$(1): $(BUILD)/$(1)/queue_manager.odb
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

$(BUILD)/place/queue_manager.def $(BUILD)/place/queue_manager.v: $(BUILD)/place/queue_manager.odb

# the placed netlist against the RTL, with scan held off
.PHONY: equiv-place
equiv-place: $(BUILD)/place/queue_manager.v $(SYNTH_NETLIST)
	$(EQUIV_RUN) $< $(BUILD)/place/equiv

$(BUILD)/place/queue_manager.png: $(BUILD)/place/queue_manager.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

.PHONY: picture check_floorplan FORCE
picture: $(BUILD)/place/queue_manager.png

check_floorplan: $(BUILD)/place/queue_manager.def
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/queue_manager.def \
	  --placed $(BUILD)/place/queue_manager.def --setup flow/setup.tcl

FORCE:

# clock tree, routing and the final views
cts_inputs = $(BUILD)/place/queue_manager.odb $(FLOW_COMMON) flow/corners.tcl flow/cts.tcl
route_inputs = $(BUILD)/cts/queue_manager.odb $(FLOW_COMMON) flow/corners.tcl flow/route.tcl
$(foreach stage,cts route,$(eval $(call flow_stage,$(stage))))

$(BUILD)/cts/queue_manager.def: $(BUILD)/cts/queue_manager.odb
$(BUILD)/route/queue_manager.def: $(BUILD)/route/queue_manager.odb

final_inputs = $(BUILD)/route/queue_manager.odb $(FLOW_COMMON) flow/corners.tcl flow/finish.tcl flow/gds.py
$(eval $(call content_stamp,$(BUILD)/final,$(final_inputs)))

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# the kit has no layout of the SRAMs, so they stay empty cells under their LEF names
$(BUILD)/final/queue_manager.gds: $(BUILD)/final/inputs.sha256
	$(FLOW_ENV) $(PNR) flow/finish.tcl > $(BUILD)/final/finish.log 2>&1 \
	  || { tail -20 $(BUILD)/final/finish.log; exit 1; }
	klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def=$(BUILD)/final/queue_manager.def \
	  -rd out=$@ -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd allow_empty="fake.*" \
	  -r flow/gds.py > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; rm -f $@; exit 1; }

$(BUILD)/final/queue_manager.def $(BUILD)/final/queue_manager.v: $(BUILD)/final/queue_manager.gds

.PHONY: final
final: $(BUILD)/final/queue_manager.gds

# the dequeue loop through each next-pointer macro on the sign-off's parasitics, setup at the
# slow corner and hold at the fast one; both corners run before either fails the target
LOOP_SLACK_DIR = $(BUILD)/loop_slack

.PHONY: loop-slack
loop-slack: $(BUILD)/final/queue_manager.def
	@mkdir -p $(LOOP_SLACK_DIR)
	@rm -f $(LOOP_SLACK_DIR)/loop_slack_*.rpt
	@status=0; for corner in SS FF; do \
	  BUILD=$(BUILD) SDC=$(FLOW_SDC) LOOP_CORNER=$$corner $(PNR) flow/loop_slack.tcl \
	    > $(LOOP_SLACK_DIR)/$$corner.log 2>&1 || { tail -12 $(LOOP_SLACK_DIR)/$$corner.log; status=1; }; \
	  if [ -f $(LOOP_SLACK_DIR)/loop_slack_$$corner.rpt ]; then cat $(LOOP_SLACK_DIR)/loop_slack_$$corner.rpt; fi; \
	done; exit $$status

# hand-off views: each corner's timing model in a session of its own, and the abstract and pin
# order from the slow one, on the parasitics that the final stage extracts
VIEW_CORNERS = SS TT FF
VIEW_SPEF ?= $(BUILD)/final/queue_manager.spef
views_inputs = $(BUILD)/final/queue_manager.odb $(VIEW_SPEF) $(FLOW_COMMON) flow/abstract.tcl
$(eval $(call content_stamp,$(BUILD)/views,$(views_inputs)))

$(BUILD)/final/queue_manager.odb $(BUILD)/final/queue_manager.spef: $(BUILD)/final/queue_manager.gds

$(BUILD)/final/queue_manager_%.lib: $(BUILD)/views/inputs.sha256
	$(FLOW_ENV) CORNER=$* SPEF=$(VIEW_SPEF) $(PNR) flow/abstract.tcl > $(BUILD)/views/$*.log 2>&1 \
	  || { tail -20 $(BUILD)/views/$*.log; rm -f $@; exit 1; }

$(BUILD)/final/queue_manager.lef $(BUILD)/final/pin_order.txt: $(BUILD)/final/queue_manager_SS.lib

.PHONY: views
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final/queue_manager_$(corner).lib) \
  $(BUILD)/final/queue_manager.lef $(BUILD)/final/pin_order.txt
