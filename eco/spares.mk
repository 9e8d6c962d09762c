# Release 2.1: release 2.0 with spare cells in its base, added to the grade's routed database.
# The function, its synthesis and its constraints are the grade's; the changed layout, its views
# and its sign-off live in $(SPARES).
SPARES = $(BUILD)/spares
SPARES_CONFIG = signoff/queue_manager_spares.toml

spares_inputs = $(G1100)/final/queue_manager.odb flow/setup.tcl flow/corners.tcl $(G1100_CONSTRAINTS)/func.sdc \
  $(G1100_SETTINGS) $(G1100)/final/queue_manager.spef eco/spares.tcl
$(eval $(call content_stamp,$(SPARES)/change,$(spares_inputs)))

# the grade's extraction, made by its own build folder's rule
$(G1100)/final/queue_manager.spef: $(G1100)/src/design.json FORCE
	$(G1100_MAKE) $@

$(SPARES)/final/queue_manager.odb: $(SPARES)/change/inputs.sha256
	mkdir -p $(SPARES)/final
	$(FLOW_ENV) BUILD=$(G1100) SDC=$(G1100_CONSTRAINTS)/func.sdc LAYOUT_SETTINGS=$(G1100_SETTINGS) SPARES=$(SPARES) \
	  $(PNR) eco/spares.tcl > $(SPARES)/change/change.log 2>&1 \
	  || { tail -20 $(SPARES)/change/change.log; rm -f $@; exit 1; }

$(SPARES)/final/queue_manager.def $(SPARES)/final/queue_manager.v $(SPARES)/final/spare_list.tsv: \
  $(SPARES)/final/queue_manager.odb

$(SPARES)/final/queue_manager.gds: $(SPARES)/final/queue_manager.def flow/gds.py
	$(GDS_MERGE) -rd def=$< -rd out=$@ > $(SPARES)/final/gds.log 2>&1 \
	  || { tail -20 $(SPARES)/final/gds.log; rm -f $@; exit 1; }

.PHONY: spares spares-signoff spares-signoff-ci spares-handoff spares-pictures
spares: $(SPARES)/final/queue_manager.gds

# Later steps read the stage's output as the final stage of a build folder of its own, with the
# grade's constraints and settings, and the spare list beside it.
SPARES_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARES) RELEASE=2.1 RTL_FILES="$(ECO1_RTL)" FINAL_GIVEN=1 \
  SYNTH_DIR=$(G1100)/synth \
  CONSTRAINTS=$(G1100_CONSTRAINTS) LAYOUT_SETTINGS=$(G1100_SETTINGS) FLOORPLAN_DEF=$(G1100)/floorplan/queue_manager.def \
  RESET_X_BENCH=$(ECO1_SRC)/tb/reset_x/reset_x_tb.sv SPARE_LIST=$(SPARES)/final/spare_list.tsv \
  SPARE_START=$(G1100)/final/queue_manager.def \
  LATENCY_LOG="$(SPARES)/signoff/bench/run.test=latency,period_ns=$(G1100_PERIOD_NS).log"

# the frozen check compares the placement and the clock tree with release 2.0's final DEF
spares-signoff: $(G1100)/src/design.json
	$(G1100_MAKE) final
	$(MAKE) --no-print-directory spares
	signoff run $(SPARES_CONFIG) -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SPARES)/signoff

spares-signoff-ci: $(G1100)/src/design.json
	signoff run $(SPARES_CONFIG) -D build=$(BUILD) --only lock,design -j $(THREADS) --out $(SPARES)/signoff-ci

# the views of release 2.1, whose abstract and pin order must be release 2.0's
spares-handoff: $(G1100)/src/design.json $(G1100)/handoff/queue_manager.lef
	$(SPARES_MAKE) block-handoff RUN=$(RUN) RELEASE=2.1 SAME_ABSTRACT=$(G1100)/handoff/queue_manager.lef

spares-%: $(G1100)/src/design.json
	$(SPARES_MAKE) $*

# the block with its spare groups boxed, and the register unit's group up close
$(SPARES)/pictures/spares_block.png $(SPARES)/pictures/spares_group.png &: $(SPARES)/final/queue_manager.def \
  $(SPARES)/final/spare_list.tsv flow/setup.tcl eco/spares_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen BUILD=$(SPARES) LAYOUT_SETTINGS=$(G1100_SETTINGS) PICTURE_DIR=$(@D) \
	  SPARE_LIST=$(SPARES)/final/spare_list.tsv PICTURE_REGION='register unit' \
	  openroad -gui -exit -no_splash -threads $(THREADS) eco/spares_picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; rm -f $(@D)/spares_*.png; exit 1; }

spares-pictures: $(SPARES)/pictures/spares_block.png $(SPARES)/pictures/spares_group.png

# A trial metal-only change with the spares: ID 0x514D0002 becomes 0x514D0003 in a copy of the
# patched sources and bench and in a copy of release 2.1's database, which the sign-off then
# holds to release 2.1's base layers, proves against that copy and simulates at gate level.
REVISION = $(SPARES)/revision
REVISION_CONFIG = signoff/queue_manager_revision.toml

$(REVISION)/src/design.json: $(ECO1_SRC)/design.json design.json scripts/eco_design.py
	rm -rf $(REVISION)/src
	mkdir -p $(REVISION)/src
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(REVISION)/src/
	sed -i "s/32'h514D_0002/32'h514D_0003/" $(REVISION)/src/rtl/qm_pkg.sv $(REVISION)/src/tb/qm_tb_pkg.sv
	grep -q "ID_VALUE = 32'h514D_0003" $(REVISION)/src/rtl/qm_pkg.sv
	grep -q "ID_VALUE = 32'h514D_0003" $(REVISION)/src/tb/qm_tb_pkg.sv
	python3 scripts/eco_design.py --design design.json --prefix $(REVISION)/src --out $@ \
	  --period-ns $(G1100_PERIOD_NS) --sdc $(G1100_CONSTRAINTS)/func.sdc

$(REVISION)/final/queue_manager.odb: $(SPARES)/final/queue_manager.odb eco/revision.tcl flow/setup.tcl flow/corners.tcl
	mkdir -p $(REVISION)/final
	$(FLOW_ENV) BUILD=$(SPARES) SDC=$(G1100_CONSTRAINTS)/func.sdc LAYOUT_SETTINGS=$(G1100_SETTINGS) SPARES=$(SPARES) \
	  REVISION=$(REVISION) $(PNR) eco/revision.tcl > $(REVISION)/revision.log 2>&1 \
	  || { tail -20 $(REVISION)/revision.log; rm -f $@; exit 1; }

$(REVISION)/final/queue_manager.def: $(REVISION)/final/queue_manager.odb

.PHONY: spares-revision
spares-revision: $(REVISION)/final/queue_manager.def $(REVISION)/src/design.json
	signoff run $(REVISION_CONFIG) -D build=$(BUILD) --only size,bench,gatesim,frozen,placement,goals,rtl,slack -j $(THREADS) --out $(REVISION)/signoff
