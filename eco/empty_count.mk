# Release 2.2: release 2.1 with the empty-dequeue count mended, as a metal-only change that takes
# spare cells of release 2.1. The mend is a patch on release 1.1's patched sources; the patched
# copy, the changed layout, its views and its sign-off live in $(EMPTY_COUNT).
EMPTY_COUNT = $(BUILD)/empty_count
EMPTY_COUNT_PATCH = eco/empty_dequeue_count.patch
EMPTY_COUNT_SRC = $(EMPTY_COUNT)/src
EMPTY_COUNT_RTL = $(addprefix $(EMPTY_COUNT_SRC)/,$(RTL_FILES))
EMPTY_COUNT_CONFIG = signoff/queue_manager_empty_count.toml

# the sources with both patches, every bench run at the grade's period
$(eval $(call content_stamp,$(EMPTY_COUNT_SRC),$(ECO1_PATCH) $(EMPTY_COUNT_PATCH) design.json $(RTL_FILES) \
  $(wildcard tb/*.sv tb/*.f tb/reset_x/*.sv) scripts/eco_design.py))

$(EMPTY_COUNT_SRC)/design.json: $(EMPTY_COUNT_SRC)/inputs.sha256
	rm -rf $(EMPTY_COUNT_SRC)/rtl $(EMPTY_COUNT_SRC)/tb $@
	mkdir -p $(EMPTY_COUNT_SRC)
	cp -r rtl tb design.json $(EMPTY_COUNT_SRC)/
	patch -d $(EMPTY_COUNT_SRC) -p1 --no-backup-if-mismatch -s < $(ECO1_PATCH)
	patch -d $(EMPTY_COUNT_SRC) -p1 --no-backup-if-mismatch -s < $(EMPTY_COUNT_PATCH)
	python3 scripts/eco_design.py --design $@ --prefix $(EMPTY_COUNT_SRC) --out $@ \
	  --period-ns $(G1100_PERIOD_NS) --sdc $(G1100_CONSTRAINTS)/func.sdc

$(EMPTY_COUNT_RTL): $(EMPTY_COUNT_SRC)/design.json

# synthesis of the mended RTL at the grade's constraints, which the four-state check reads
$(EMPTY_COUNT)/synth/queue_manager.v: $(EMPTY_COUNT_SRC)/design.json FORCE
	$(MAKE) --no-print-directory synth BUILD=$(EMPTY_COUNT) RTL_FILES="$(EMPTY_COUNT_RTL)" CONSTRAINTS=$(G1100_CONSTRAINTS)

# the change on release 2.1's routed database, then its GDS
empty_count_inputs = $(SPARES)/final/queue_manager.odb $(SPARES)/final/spare_list.tsv flow/setup.tcl flow/corners.tcl \
  $(G1100_CONSTRAINTS)/func.sdc $(G1100_SETTINGS) eco/empty_count.tcl
$(eval $(call content_stamp,$(EMPTY_COUNT)/change,$(empty_count_inputs)))

$(EMPTY_COUNT)/final/queue_manager.odb: $(EMPTY_COUNT)/change/inputs.sha256
	mkdir -p $(EMPTY_COUNT)/final
	$(FLOW_ENV) BUILD=$(SPARES) SDC=$(G1100_CONSTRAINTS)/func.sdc LAYOUT_SETTINGS=$(G1100_SETTINGS) SPARES=$(SPARES) \
	  EMPTY_COUNT=$(EMPTY_COUNT) $(PNR) eco/empty_count.tcl > $(EMPTY_COUNT)/change/change.log 2>&1 \
	  || { tail -20 $(EMPTY_COUNT)/change/change.log; rm -f $@; exit 1; }

$(EMPTY_COUNT)/final/queue_manager.def $(EMPTY_COUNT)/final/queue_manager.v $(EMPTY_COUNT)/final/spare_list.tsv \
  $(EMPTY_COUNT)/change/taken_spares.tsv: $(EMPTY_COUNT)/final/queue_manager.odb

$(EMPTY_COUNT)/final/queue_manager.gds: $(EMPTY_COUNT)/final/queue_manager.def flow/gds.py
	$(GDS_MERGE) -rd def=$< -rd out=$@ > $(EMPTY_COUNT)/final/gds.log 2>&1 \
	  || { tail -20 $(EMPTY_COUNT)/final/gds.log; rm -f $@; exit 1; }

.PHONY: empty-count empty-count-src empty-count-signoff empty-count-signoff-ci empty-count-handoff \
  empty-count-pictures
empty-count-src: $(EMPTY_COUNT_SRC)/design.json
empty-count: $(EMPTY_COUNT)/final/queue_manager.gds

# Later steps read the change's output as the final stage of a build folder of its own, with the
# grade's constraints and settings, the spares still unused and those that the change took.
EMPTY_COUNT_MAKE = $(MAKE) --no-print-directory BUILD=$(EMPTY_COUNT) RELEASE=2.2 RTL_FILES="$(EMPTY_COUNT_RTL)" \
  FINAL_GIVEN=1 CONSTRAINTS=$(G1100_CONSTRAINTS) LAYOUT_SETTINGS=$(G1100_SETTINGS) \
  FLOORPLAN_DEF=$(G1100)/floorplan/queue_manager.def RESET_X_BENCH=$(EMPTY_COUNT_SRC)/tb/reset_x/reset_x_tb.sv \
  SPARE_LIST=$(EMPTY_COUNT)/final/spare_list.tsv SPARE_START=$(G1100)/final/queue_manager.def \
  TAKEN_SPARES=$(EMPTY_COUNT)/change/taken_spares.tsv \
  LATENCY_LOG="$(EMPTY_COUNT)/signoff/bench/run.test=latency,period_ns=$(G1100_PERIOD_NS).log"

# The frozen check holds the change to release 2.1's base layers, and the rtl check proves the
# changed netlist against the mended RTL.
empty-count-signoff: $(EMPTY_COUNT_SRC)/design.json
	$(MAKE) --no-print-directory spares
	$(MAKE) --no-print-directory empty-count $(EMPTY_COUNT)/synth/queue_manager.v
	signoff run $(EMPTY_COUNT_CONFIG) -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(EMPTY_COUNT)/signoff

empty-count-signoff-ci: $(EMPTY_COUNT_SRC)/design.json
	signoff run $(EMPTY_COUNT_CONFIG) -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(EMPTY_COUNT)/signoff-ci

# the views of release 2.2, whose abstract and pin order must be release 2.1's
empty-count-handoff: $(EMPTY_COUNT_SRC)/design.json $(SPARES)/handoff/queue_manager.lef
	$(EMPTY_COUNT_MAKE) block-handoff RUN=$(RUN) RELEASE=2.2 SAME_ABSTRACT=$(SPARES)/handoff/queue_manager.lef

empty-count-%: $(EMPTY_COUNT_SRC)/design.json
	$(EMPTY_COUNT_MAKE) $*

# the block and the change up close, with the taken spares and their nets highlighted
$(EMPTY_COUNT)/pictures/marks.txt: $(EMPTY_COUNT)/change/taken_spares.tsv
	@mkdir -p $(@D)
	{ echo "cells after repair"; tail -n +2 $< | awk '{ print "  " $$1 " " $$2 }'; } > $@

$(EMPTY_COUNT)/pictures/change_block.png $(EMPTY_COUNT)/pictures/change_detail.png &: $(EMPTY_COUNT)/final/queue_manager.def \
  $(EMPTY_COUNT)/pictures/marks.txt flow/setup.tcl eco/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD=$(EMPTY_COUNT) LAYOUT_SETTINGS=$(G1100_SETTINGS) PICTURE_DIR=$(@D) \
	  PICTURE_MARKS=$(EMPTY_COUNT)/pictures/marks.txt \
	  openroad -gui -exit -no_splash -threads $(THREADS) eco/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; rm -f $(@D)/change_*.png; exit 1; }

empty-count-pictures: $(EMPTY_COUNT)/pictures/change_block.png $(EMPTY_COUNT)/pictures/change_detail.png
