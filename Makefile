# queue manager: RTL to GDS
# the tool commands live in tools/tools.mk; the stage scripts in flow/

BUILD ?= build
THREADS ?= 8
BYPASS_DEPTH ?= 32

include tools/tools.mk
include flow/flow.mk

.PHONY: all lint bench model reference signoff-early signoff clean

all: place

lint:
	$(LINT) $(RTL_FILES)

bench:
	signoff run signoff/queue_manager.toml --only lock,design,bench --out $(BUILD)/signoff-bench

reference:
	python3 -m pytest -q tests

model:
	$(MAKE) -C model model

clean:
	rm -rf $(BUILD)/*
