# Release 1.1: the statistics clear, as a change to the routed database of release 1.0.
# rtl/ and tb/ stay those of release 1.0; the patched copy, its synthesis, the changed layout
# and its sign-off live in $(ECO1).
ECO1 = $(BUILD)/eco1
ECO1_PATCH = eco/clear_statistics.patch
ECO1_SRC = $(ECO1)/src
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
ECO1_SIGNOFF = $(ECO1)/signoff
ECO1_CONFIG = signoff/queue_manager_eco1.toml
ECO1_FINAL = $(addprefix $(ECO1)/final/queue_manager.,odb def v)

# the patched copy of the sources, with a design description that names it
$(eval $(call content_stamp,$(ECO1_SRC),$(ECO1_PATCH) design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*.f) scripts/eco_design.py))

$(ECO1_SRC)/design.json: $(ECO1_SRC)/inputs.sha256
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $@
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb design.json $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $(ECO1_PATCH)
	python3 scripts/eco_design.py --design $@ --prefix $(ECO1_SRC) --out $@

$(ECO1_RTL): $(ECO1_SRC)/design.json

# synthesis of the patched RTL, the reference of the equivalence checks
$(ECO1)/synth/queue_manager.v: $(ECO1_SRC)/design.json FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO1) RTL_FILES="$(ECO1_RTL)"

.PHONY: eco1-src eco1-synth eco1 eco1-equiv eco1-signoff eco1-checks eco1-handoff eco1-pictures eco1-signoff-ci
eco1-src: $(ECO1_SRC)/design.json
eco1-synth: $(ECO1)/synth/queue_manager.v

# the change on the routed database of release 1.0, then its GDS
eco1_inputs = $(BUILD)/final/queue_manager.odb $(FLOW_COMMON) flow/corners.tcl flow/extract.tcl eco/eco1.tcl
$(eval $(call content_stamp,$(ECO1)/change,$(eco1_inputs)))

$(ECO1)/final/queue_manager.odb: $(ECO1)/change/inputs.sha256
	mkdir -p $(ECO1)/final
	$(FLOW_ENV) ECO=$(ECO1) $(PNR) eco/eco1.tcl > $(ECO1)/change/change.log 2>&1 \
	  || { tail -20 $(ECO1)/change/change.log; rm -f $@; exit 1; }

$(ECO1)/final/queue_manager.def $(ECO1)/final/queue_manager.v: $(ECO1)/final/queue_manager.odb

$(ECO1)/final/queue_manager.gds: $(ECO1)/final/queue_manager.def flow/gds.py
	$(GDS_MERGE) -rd def=$< -rd out=$@ > $(ECO1)/final/gds.log 2>&1 \
	  || { tail -20 $(ECO1)/final/gds.log; rm -f $@; exit 1; }

# the changed netlist proved against the patched RTL, scan held off
$(ECO1)/equiv/proved: $(ECO1)/final/queue_manager.v $(ECO1)/synth/queue_manager.v
	rm -f $@
	python3 tools/equiv.py $< $(ECO1)/equiv --stages $(ECO1)/synth/stages --threads $(THREADS) \
	  --depth $(BYPASS_DEPTH) --wall $(EQUIV_WALL) --rtl $(ECO1_RTL)
	touch $@

eco1: $(ECO1)/final/queue_manager.gds $(ECO1)/equiv/proved
eco1-equiv: $(ECO1)/equiv/proved

# Later steps read the change's output as the final stage of a build folder of its own, which
# make takes as given rather than rebuilding it through the flow of release 1.0.
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1) RELEASE=1.1 RTL_FILES="$(ECO1_RTL)" FINAL_GIVEN=1 \
  FLOORPLAN_DEF=$(BUILD)/floorplan/queue_manager.def RESET_X_BENCH=$(ECO1_SRC)/tb/reset_x/reset_x_tb.sv

eco1-signoff: eco1
	signoff run $(ECO1_CONFIG) -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF)

eco1-checks: eco1
	$(ECO1_MAKE) checks

eco1-handoff: eco1
	$(ECO1_MAKE) block-handoff RUN=$(RUN) RELEASE=1.1

# the patched RTL and bench, for CI
eco1-signoff-ci: $(ECO1_SRC)/design.json
	signoff run $(ECO1_CONFIG) -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(ECO1)/signoff-ci

# the block and the change up close, with the change's cells and nets highlighted
$(ECO1)/pictures/change_block.png $(ECO1)/pictures/change_detail.png &: $(ECO1)/final/queue_manager.def \
  flow/setup.tcl eco/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen BUILD=$(ECO1) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) PICTURE_DIR=$(@D) PICTURE_MARKS=$(ECO1)/change/change.txt \
	  openroad -gui -exit -no_splash -threads $(THREADS) eco/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; rm -f $(@D)/change_*.png; exit 1; }

eco1-pictures: $(ECO1)/pictures/change_block.png $(ECO1)/pictures/change_detail.png
