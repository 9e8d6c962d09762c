# hand-off views of the signed-off database, each checked against the database and the sign-off
HANDOFF = $(BUILD)/handoff
VIEWS = $(BUILD)/views
SIGNOFF_DIR = $(BUILD)/signoff
VIEW_SPEF ?= $(BUILD)/final/queue_manager.spef
VIEW_MODELS = func_SS func_TT func_FF shift_SS shift_FF
VIEW_CORNERS = SS TT FF
RUN ?=
RELEASE ?= 1.0

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/,queue_manager.gds queue_manager.lef queue_manager.v pin_order.txt \
  $(foreach model,$(VIEW_MODELS),queue_manager_$(model).lib) \
  $(foreach corner,$(VIEW_CORNERS),queue_manager_$(corner).spef) \
  queue_manager_func.sdc queue_manager_shift.sdc loop_slack_SS.rpt loop_slack_FF.rpt \
  $(if $(SPARE_LIST),spare_list.tsv) $(if $(TAKEN_SPARES),taken_spares.tsv))
HANDOFF_TABLES = $(foreach model,$(VIEW_MODELS),$(addprefix $(VIEWS)/$(model)/,block.tsv signoff.tsv model.tsv))
VIEW_SESSION = BUILD=$(BUILD) HANDOFF=$(HANDOFF) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)

# Each model is written in a session of its own corner and read back at a one-instance top,
# where its ports are timed in the sign-off's setting of its mode and corner; the block is timed
# there too, on the views' parasitics and on the sign-off's.
define view_model
$(call content_stamp,$(VIEWS)/$(1)_$(2),$(BUILD)/final/queue_manager.odb $(VIEW_SPEF) flow/setup.tcl \
  flow/views.tcl flow/abstract.tcl $(CONSTRAINTS)/$(1).sdc $(SIGNOFF_DIR)/timing/$(1)/$(2)/effective.sdc \
  $(SIGNOFF_DIR)/timing/$(1)/$(2)/sta.tsv)

$(HANDOFF)/queue_manager_$(1)_$(2).lib: $(VIEWS)/$(1)_$(2)/inputs.sha256
	$(VIEW_SESSION) MODE=$(1) CORNER=$(2) SDC=$(CONSTRAINTS)/$(1).sdc SPEF=$(VIEW_SPEF) SIGNOFF=$(SIGNOFF_DIR) \
	  $(PNR) flow/abstract.tcl > $(VIEWS)/$(1)_$(2)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS)/$(1)_$(2)/abstract.log; rm -f $$@; exit 1; }

$(VIEWS)/$(1)_$(2)/context.sdc: $(HANDOFF)/queue_manager_$(1)_$(2).lib scripts/handoff.py
	python3 scripts/handoff.py context --signoff $(SIGNOFF_DIR)/timing/$(1)/$(2) --work $(VIEWS)/$(1)_$(2)

$(VIEWS)/$(1)_$(2)/block.tsv: $(VIEWS)/$(1)_$(2)/context.sdc flow/ports.tcl
	$(VIEW_SESSION) MODE=$(1) CORNER=$(2) SPEF=$(VIEW_SPEF) TABLE=$$@ $(PNR) flow/ports.tcl \
	  > $(VIEWS)/$(1)_$(2)/block.log 2>&1 || { tail -20 $(VIEWS)/$(1)_$(2)/block.log; rm -f $$@; exit 1; }

$(VIEWS)/$(1)_$(2)/signoff.tsv: $(VIEWS)/$(1)_$(2)/context.sdc flow/ports.tcl
	$(VIEW_SESSION) MODE=$(1) CORNER=$(2) SPEF=$(SIGNOFF_DIR)/parasitics/$(2).spef TABLE=$$@ $(PNR) flow/ports.tcl \
	  > $(VIEWS)/$(1)_$(2)/signoff.log 2>&1 || { tail -20 $(VIEWS)/$(1)_$(2)/signoff.log; rm -f $$@; exit 1; }

$(VIEWS)/$(1)_$(2)/model.tsv: $(VIEWS)/$(1)_$(2)/context.sdc $(HANDOFF)/queue_manager.lef flow/readback.tcl
	$(VIEW_SESSION) MODE=$(1) CORNER=$(2) $(PNR) flow/readback.tcl > $(VIEWS)/$(1)_$(2)/readback.log 2>&1 \
	  || { tail -20 $(VIEWS)/$(1)_$(2)/readback.log; rm -f $$@; exit 1; }
endef
$(foreach model,$(VIEW_MODELS),$(eval $(call view_model,$(word 1,$(subst _, ,$(model))),$(word 2,$(subst _, ,$(model))))))

# the abstract, the pin order and each mode's constraints come from the slow sessions
$(HANDOFF)/queue_manager.lef $(HANDOFF)/pin_order.txt $(HANDOFF)/queue_manager_func.sdc: $(HANDOFF)/queue_manager_func_SS.lib
	@test -s $@ || { echo "$@ is missing or empty; delete $< to write it again"; exit 1; }
$(HANDOFF)/queue_manager_shift.sdc: $(HANDOFF)/queue_manager_shift_SS.lib
	@test -s $@ || { echo "$@ is missing or empty; delete $< to write it again"; exit 1; }

# The kit has one set of RC rules, so one extraction serves every corner. The models' stamp
# holds the extraction's hash, so the copies follow a change of file as well as of content.
$(HANDOFF)/queue_manager_%.spef: $(VIEW_SPEF) $(VIEWS)/func_SS/inputs.sha256
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/queue_manager.gds $(HANDOFF)/queue_manager.v: $(HANDOFF)/%: $(BUILD)/final/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/spare_list.tsv: $(SPARE_LIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/taken_spares.tsv: $(TAKEN_SPARES)
	@mkdir -p $(@D)
	cp $< $@

$(LOOP_SLACK_DIR)/loop_slack_SS.rpt $(LOOP_SLACK_DIR)/loop_slack_FF.rpt &: $(BUILD)/final/queue_manager.def
	$(MAKE) --no-print-directory loop-slack

$(HANDOFF)/loop_slack_%.rpt: $(LOOP_SLACK_DIR)/loop_slack_%.rpt
	@mkdir -p $(@D)
	cp $< $@

# views builds and checks everything; block-handoff adds the manifest, which names the run
.PHONY: views block-handoff
views: $(HANDOFF_VIEWS) $(HANDOFF_TABLES)
	rm -f $(HANDOFF)/manifest.txt
	python3 scripts/handoff.py check --handoff $(HANDOFF) --signoff $(SIGNOFF_DIR) --build $(BUILD) \
	  --views $(VIEWS) --spef $(VIEW_SPEF) --gds-time $(GDS_TIME) $(if $(SAME_ABSTRACT),--same-abstract $(SAME_ABSTRACT)) \
	  $(if $(SPARE_LIST),--spares $(SPARE_LIST) --spare-start $(SPARE_START)) $(if $(TAKEN_SPARES),--taken $(TAKEN_SPARES))

block-handoff: views
	python3 scripts/handoff.py manifest --handoff $(HANDOFF) --signoff $(SIGNOFF_DIR) --run '$(RUN)' --release $(RELEASE)
