# queue manager: RTL to GDS
# the tool commands live in tools/tools.mk; the stage scripts in flow/

BUILD ?= build
THREADS ?= 8
BYPASS_DEPTH ?= 32

include tools/tools.mk
include flow/flow.mk

.PHONY: all lint bench model reference signoff-ci signoff-early signoff ci clean

all: place

lint:
	$(LINT) $(RTL_FILES)

bench:
	signoff run signoff/queue_manager.toml --only lock,design,bench --out $(BUILD)/signoff-bench

reference:
	python3 -m pytest -q tests

signoff-ci:
	signoff run signoff/queue_manager.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff-ci

signoff-early: $(BUILD)/place/queue_manager.def
	signoff run signoff/queue_manager.toml --early $< -j $(THREADS) --out $(BUILD)/signoff-early

# the block rebuilt to GDS, then every check in both modes
signoff: final
	signoff run signoff/queue_manager.toml -D build=$(BUILD) -j $(THREADS) --out $(BUILD)/signoff

# every step runs even after one has failed, so that a landing shows all its faults
CI_STEPS = tools reference signoff-ci place equiv-place signoff-early check_floorplan

ci:
	@mkdir -p $(BUILD)
	@passed=0; failed=""; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; passed=$$((passed + 1)); \
	  else result=FAILED; failed="$$failed $$step"; fi; \
	  echo "ci: $$step $$result in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"

model:
	$(MAKE) -C model model

clean:
	rm -rf $(BUILD)/*
