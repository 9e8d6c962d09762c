# queue manager: RTL to GDS
# the tool commands live in tools/tools.mk; the stage scripts in flow/

BUILD ?= build
THREADS ?= 8
BYPASS_DEPTH ?= 32

# constraints by mode and layout settings of the grade that the build folder holds;
# release 1.0's unless a grade names its own
CONSTRAINTS ?= constraints
LAYOUT_SETTINGS ?= flow/grades/900mhz.tcl

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include eco/eco1.mk
include flow/grades/1100mhz.mk
include eco/spares.mk
include eco/empty_count.mk

.PHONY: all lint bench model reference signoff-ci signoff-early signoff ci clean

all: place

lint:
	$(LINT) $(RTL_FILES)

bench:
	signoff run signoff/queue_manager.toml --only lock,design,bench --out $(BUILD)/signoff-bench

reference:
	python3 -m pytest -q tests

signoff-ci:
	signoff run signoff/queue_manager.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff-ci

signoff-early: $(BUILD)/place/queue_manager.def
	signoff run signoff/queue_manager.toml --early $< -j $(THREADS) --out $(BUILD)/signoff-early

# Release 1.0 rebuilt to GDS, every check of the sign-off command in both modes with its figures
# recorded in runs/, then the project's own checks, which read the sign-off's parasitics; then
# the same for release 1.1, the change on 1.0's routed database, for release 2.0, the 1.1 GHz
# grade, for release 2.1, the grade with spare cells, and for release 2.2, the empty-dequeue count
# mended on those spares. A release takes SIGNOFF_FLAGS=--release, which compares the figures with
# runs/ instead.
SIGNOFF_FLAGS ?= --record

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-2.0 signoff-2.1 signoff-2.2
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-1.0 || status=1; \
	$(MAKE) --no-print-directory signoff-1.1 || status=1; \
	$(MAKE) --no-print-directory signoff-2.0 || status=1; \
	$(MAKE) --no-print-directory signoff-2.1 || status=1; \
	$(MAKE) --no-print-directory signoff-2.2 || status=1; \
	exit $$status

signoff-1.0: final
	@status=0; \
	signoff run signoff/queue_manager.toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory timing-table || status=1; \
	$(MAKE) --no-print-directory pictures || status=1; \
	exit $$status

signoff-1.1: eco1
	@status=0; \
	$(MAKE) --no-print-directory eco1-signoff || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	$(MAKE) --no-print-directory eco1-pictures || status=1; \
	exit $$status

signoff-2.0:
	@status=0; \
	$(MAKE) --no-print-directory 1100mhz-signoff || status=1; \
	$(MAKE) --no-print-directory 1100mhz-checks || status=1; \
	$(MAKE) --no-print-directory 1100mhz-pictures || status=1; \
	exit $$status

signoff-2.1:
	@status=0; \
	$(MAKE) --no-print-directory spares-signoff || status=1; \
	$(MAKE) --no-print-directory spares-checks || status=1; \
	$(MAKE) --no-print-directory spares-pictures || status=1; \
	exit $$status

signoff-2.2:
	@status=0; \
	$(MAKE) --no-print-directory empty-count-signoff || status=1; \
	$(MAKE) --no-print-directory empty-count-checks || status=1; \
	$(MAKE) --no-print-directory empty-count-pictures || status=1; \
	exit $$status

# a release: the sign-off's release bars for all five, every own check, and the hand-off views
# of releases 1.1, 2.0, 2.1 and 2.2 with their manifests, which name the run
.PHONY: release handoff handoff-1.0 handoff-1.1 handoff-2.0 handoff-2.1 handoff-2.2
release:
	$(if $(RUN),,$(error name the run, as in RUN=r13))
	@status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory handoff RUN=$(RUN) || status=1; \
	exit $$status

handoff:
	@status=0; \
	$(MAKE) --no-print-directory handoff-1.1 RUN=$(RUN) || status=1; \
	$(MAKE) --no-print-directory handoff-2.0 RUN=$(RUN) || status=1; \
	$(MAKE) --no-print-directory handoff-2.1 RUN=$(RUN) || status=1; \
	$(MAKE) --no-print-directory handoff-2.2 RUN=$(RUN) || status=1; \
	exit $$status

handoff-1.1: eco1-handoff

handoff-2.0: 1100mhz-handoff

handoff-2.1: spares-handoff

handoff-2.2: empty-count-handoff

handoff-1.0:
	$(MAKE) --no-print-directory block-handoff RELEASE=1.0

# every step runs even after one has failed, so that a landing shows all its faults
define run_steps
@mkdir -p $(BUILD)
@passed=0; failed=""; \
for step in $(2); do \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory $$step; then result=passed; passed=$$((passed + 1)); \
  else result=FAILED; failed="$$failed $$step"; fi; \
  echo "$(1): $$step $$result in $$(($$(date +%s) - start)) s"; \
done; \
echo "$(1): $$passed passed, $$(echo $$failed | wc -w) failed"; \
test -z "$$failed"
endef

# the bench of release 2.2, the newest, with coverage and mutants, release 1.0's layout through
# placement, the grade's bench at 0.909 ns with its layout through placement, and the
# configuration of release 2.1
CI_STEPS = tools reference empty-count-signoff-ci place equiv-place signoff-early check_floorplan \
  1100mhz-signoff-ci 1100mhz-place spares-signoff-ci

ci:
	$(call run_steps,ci,$(CI_STEPS))

# targets that the sign-off command leaves to the project
CHECK_STEPS = targets loop-slack scan-shift four-state views clocks

checks:
	$(call run_steps,checks,$(CHECK_STEPS))

KIT_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

.PHONY: checks targets scan-shift four-state

FLOORPLAN_DEF ?= $(BUILD)/floorplan/queue_manager.def

targets: $(BUILD)/final/queue_manager.def
	python3 scripts/check_targets.py --build $(BUILD) --floorplan $(FLOORPLAN_DEF) $(if $(LATENCY_LOG),--latency-log '$(LATENCY_LOG)') \
	  $(if $(SPARE_LIST),--spares $(SPARE_LIST))

scan-shift:
	python3 scripts/scan_shift.py --netlist $(BUILD)/final/queue_manager.v --cells $(KIT_CELL_MODELS) \
	  --models $(CELL_MODELS) --simulator '$(SIM_RUN)' --out $(BUILD)/scan-shift $(if $(SPARE_LIST),--spares $(SPARE_LIST)) \
	  $(if $(TAKEN_SPARES),--taken $(TAKEN_SPARES))

RESET_X_BENCH ?= tb/reset_x/reset_x_tb.sv

four-state:
	python3 scripts/four_state_reset.py --rtl $(RTL_FILES) --testbench $(RESET_X_BENCH) --netlist synth=$(SYNTH_NETLIST) \
	  --netlist final=$(BUILD)/final/queue_manager.v --cells $(KIT_CELL_MODELS) --models $(CELL_MODELS) \
	  --simulator '$(SIM_RUN)' --out $(BUILD)/four-state

# the pin tables of the integration notes, from the routed block of the run named by RUN
.PHONY: pin-table timing-table
pin-table:
	$(if $(RUN),,$(error name the run of $(BUILD), as in RUN=r10))
	python3 scripts/pin_table.py --build $(BUILD) --run $(RUN) --out doc/pin_order.rst

# the flow's last slack against the sign-off's, worst endpoints of each side, for a run record
timing-table: timing
	python3 scripts/timing_table.py --build $(BUILD) > $(BUILD)/timing/against_signoff.rst

model:
	$(MAKE) -C model model

clean:
	rm -rf $(BUILD)/*
