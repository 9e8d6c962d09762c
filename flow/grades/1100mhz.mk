# Release 2.0, the 1.1 GHz grade: release 1.1's function implemented again from synthesis at
# clk 0.909 ns, with its own constraints and layout settings, in a build folder of its own.
# Targets are the flow's own with the grade's prefix (1100mhz-place, 1100mhz-final and so on).
G1100 = $(BUILD)/1100mhz
G1100_CONFIG = signoff/queue_manager_1100mhz.toml
G1100_CONSTRAINTS = constraints/1100mhz
G1100_SETTINGS = flow/grades/1100mhz.tcl
G1100_PERIOD_NS = 0.909

# the patched sources of release 1.1, with every bench run at the grade's period
$(eval $(call content_stamp,$(G1100)/src,$(ECO1_SRC)/design.json scripts/eco_design.py,PERIOD=$(G1100_PERIOD_NS)))

$(G1100)/src/design.json: $(G1100)/src/inputs.sha256
	python3 scripts/eco_design.py --design $(ECO1_SRC)/design.json --prefix $(ECO1_SRC) --out $@ \
	  --period-ns $(G1100_PERIOD_NS) --sdc $(G1100_CONSTRAINTS)/func.sdc

G1100_MAKE = $(MAKE) --no-print-directory BUILD=$(G1100) RELEASE=2.0 RTL_FILES="$(ECO1_RTL)" CONSTRAINTS=$(G1100_CONSTRAINTS) \
  LAYOUT_SETTINGS=$(G1100_SETTINGS) FLOORPLAN_DEF=$(G1100)/floorplan/queue_manager.def \
  RESET_X_BENCH=$(ECO1_SRC)/tb/reset_x/reset_x_tb.sv \
  LATENCY_LOG="$(G1100)/signoff/bench/run.test=latency,period_ns=$(G1100_PERIOD_NS).log"

.PHONY: 1100mhz-src 1100mhz-signoff 1100mhz-signoff-ci 1100mhz-handoff
1100mhz-src: $(G1100)/src/design.json

# the frozen check compares the grade's ports, pins and outline with release 1.1's routed block
1100mhz-signoff: $(G1100)/src/design.json $(ECO1)/final/queue_manager.gds
	$(G1100_MAKE) final
	signoff run $(G1100_CONFIG) -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(G1100)/signoff

1100mhz-signoff-ci: $(G1100)/src/design.json
	signoff run $(G1100_CONFIG) -D build=$(BUILD) --only lock,design,bench -j $(THREADS) --out $(G1100)/signoff-ci

# the views of release 2.0, whose abstract and pin order must be release 1.1's
1100mhz-handoff: $(G1100)/src/design.json $(ECO1)/handoff/queue_manager.lef
	$(G1100_MAKE) block-handoff RUN=$(RUN) RELEASE=2.0 SAME_ABSTRACT=$(ECO1)/handoff/queue_manager.lef

1100mhz-%: $(G1100)/src/design.json
	$(G1100_MAKE) $*
