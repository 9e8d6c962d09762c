FLOW_STAGES = floorplan pins pdn scan place
FLOW_SDC ?= $(CONSTRAINTS)/func.sdc
FLOW_ENV = BUILD=$(BUILD) NETLIST=$(SYNTH_NETLIST) SDC=$(FLOW_SDC) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)
FLOW_COMMON = flow/setup.tcl $(FLOW_SDC) $(LAYOUT_SETTINGS)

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

.PHONY: check_floorplan FORCE

check_floorplan: $(BUILD)/place/queue_manager.def
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/queue_manager.def \
	  --placed $(BUILD)/place/queue_manager.def --setup flow/setup.tcl

FORCE:

# clock tree, routing and the final views
cts_inputs = $(BUILD)/place/queue_manager.odb $(FLOW_COMMON) flow/corners.tcl flow/cts.tcl
route_inputs = $(BUILD)/cts/queue_manager.odb $(FLOW_COMMON) flow/corners.tcl flow/route.tcl
eco_inputs = $(BUILD)/route/queue_manager.odb $(FLOW_COMMON) flow/corners.tcl flow/eco.tcl flow/extract.tcl
$(foreach stage,cts route eco,$(eval $(call flow_stage,$(stage))))

$(BUILD)/cts/queue_manager.def: $(BUILD)/cts/queue_manager.odb
$(BUILD)/route/queue_manager.def: $(BUILD)/route/queue_manager.odb

# The GDS carries this time in place of the time of writing, so that a rebuild gives the
# same file (release 1.0's commit time)
GDS_TIME = 2026-12-21T03:47:53Z


PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# the kit has no layout of the SRAMs, so they stay empty cells under their LEF names
GDS_MERGE = klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
  -rd allow_empty="fake.*" -rd time=$(GDS_TIME) -r flow/gds.py

# A build folder whose final stage another script wrote (FINAL_GIVEN, as release 1.1's change
# does) takes it as it is, so that the checks below never rebuild it through these stages.
ifndef FINAL_GIVEN
final_inputs = $(BUILD)/eco/queue_manager.odb $(FLOW_COMMON) flow/finish.tcl flow/gds.py
$(eval $(call content_stamp,$(BUILD)/final,$(final_inputs),GDS_TIME=$(GDS_TIME)))

$(BUILD)/final/queue_manager.gds: $(BUILD)/final/inputs.sha256
	$(FLOW_ENV) $(PNR) flow/finish.tcl > $(BUILD)/final/finish.log 2>&1 \
	  || { tail -20 $(BUILD)/final/finish.log; exit 1; }
	$(GDS_MERGE) -rd def=$(BUILD)/final/queue_manager.def -rd out=$@ > $(BUILD)/final/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/final/gds.log; rm -f $@; exit 1; }
endif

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
	  BUILD=$(BUILD) SDC=$(FLOW_SDC) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) LOOP_CORNER=$$corner $(PNR) flow/loop_slack.tcl \
	    > $(LOOP_SLACK_DIR)/$$corner.log 2>&1 || { tail -12 $(LOOP_SLACK_DIR)/$$corner.log; status=1; }; \
	  if [ -f $(LOOP_SLACK_DIR)/loop_slack_$$corner.rpt ]; then cat $(LOOP_SLACK_DIR)/loop_slack_$$corner.rpt; fi; \
	done; exit $$status

$(BUILD)/final/queue_manager.odb: $(BUILD)/final/queue_manager.gds

# parasitics of the routed block by the open extractor, which gives the sign-off's own. The
# file carries the GDS's fixed time in place of its time of writing, so that a rebuild gives
# the same file.
SPEF_TIME := $(shell date -u -d $(GDS_TIME) '+%H:%M:%S %A %B %d, %Y')

$(BUILD)/final/queue_manager.spef: $(BUILD)/final/queue_manager.def flow/extract.tcl
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ openroad -exit -no_splash flow/extract.tcl > $(BUILD)/final/extract.log 2>&1 \
	  || { tail -20 $(BUILD)/final/extract.log; rm -f $@; exit 1; }
	sed -i '0,/^\*DATE /s/^\*DATE .*/*DATE "$(SPEF_TIME)"/' $@

# the flow's last timing: each mode at the slow and the fast corner, in sessions of one corner,
# on the extracted parasitics
TIMING_MODES = func shift
TIMING_CORNERS = SS FF
TIMING_TABLES = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(BUILD)/timing/$(mode)/$(corner).tsv))

$(BUILD)/timing/%.tsv: $(BUILD)/final/queue_manager.spef $(BUILD)/final/queue_manager.odb flow/timing.tcl flow/setup.tcl
	@mkdir -p $(@D)
	BUILD=$(BUILD) SDC=$(CONSTRAINTS)/$(notdir $(*D)).sdc LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) MODE=$(notdir $(*D)) CORNER=$(*F) SPEF=$< \
	  $(PNR) flow/timing.tcl > $(BUILD)/timing/$*.log 2>&1 || { tail -20 $(BUILD)/timing/$*.log; rm -f $@; exit 1; }

.PHONY: timing
timing: $(TIMING_TABLES)

# clock figures of the routed block on the sign-off's parasitics, one session per corner;
# every corner runs before one that failed stops the target
CLOCKS_DIR ?= $(BUILD)/clocks
CLOCK_CORNERS = SS TT FF

.PHONY: clocks
clocks: $(BUILD)/final/queue_manager.def
	@mkdir -p $(CLOCKS_DIR)
	@rm -f $(CLOCKS_DIR)/clocks_*.rpt $(CLOCKS_DIR)/clocks_*.tsv $(CLOCKS_DIR)/summary.txt
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  BUILD=$(BUILD) SDC=$(CONSTRAINTS)/func.sdc LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) CORNER=$$corner OUT=$(CLOCKS_DIR) $(if $(CLOCKS_SPEF),SPEF=$(CLOCKS_SPEF)) \
	    $(PNR) flow/clocks.tcl > $(CLOCKS_DIR)/$$corner.log 2>&1 || { tail -12 $(CLOCKS_DIR)/$$corner.log; status=1; }; \
	done; \
	if [ -f $(CLOCKS_DIR)/summary.txt ]; then cat $(CLOCKS_DIR)/summary.txt; fi; \
	python3 scripts/check_window.py --summary $(CLOCKS_DIR)/summary.txt --notes doc/integration.rst --release $(RELEASE) \
	  || status=1; \
	exit $$status

# layout pictures of the routed block: its floorplan, and the global route's usage map.
# The heat map fills only in the GUI, so openroad runs it offscreen.
PICTURES ?= $(BUILD)/pictures

$(BUILD)/groute/queue_manager.odb: $(BUILD)/route/queue_manager.odb

$(PICTURES)/gcell_usage.txt: $(BUILD)/groute/queue_manager.odb flow/setup.tcl flow/congestion.tcl
	@mkdir -p $(@D)
	BUILD=$(BUILD) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) PICTURE_DIR=$(PICTURES) $(PNR) flow/congestion.tcl > $(PICTURES)/congestion.log 2>&1 \
	  || { tail -20 $(PICTURES)/congestion.log; rm -f $@; exit 1; }

$(PICTURES)/floorplan.png $(PICTURES)/congestion.png &: $(BUILD)/final/queue_manager.def \
  $(PICTURES)/gcell_usage.txt flow/setup.tcl flow/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) PICTURE_DIR=$(PICTURES) \
	  openroad -gui -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(PICTURES)/picture.log 2>&1 \
	  || { tail -20 $(PICTURES)/picture.log; rm -f $(PICTURES)/floorplan.png $(PICTURES)/congestion.png; exit 1; }

.PHONY: pictures
pictures: $(PICTURES)/floorplan.png $(PICTURES)/congestion.png
