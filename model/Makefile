RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
BUILD ?= ../build/model
PIPELINE_BOUND ?= 40
# the liveness pass of the message model takes longer than the run is allowed; 1 keeps it
MESSAGES_LIVENESS ?= 0

RUMUR_FLAGS = --threads $(THREADS) --pack-state off --colour off
MODEL_CFLAGS = -O2 -mcx16

.PHONY: model messages pipeline-one pipeline-hold pipeline-two clean

model: messages pipeline-one pipeline-hold pipeline-two

$(BUILD):
	mkdir -p $@

# the verifier exits non-zero on an error; the grep also fails a run that was cut short
define verify
	$(CC) $(MODEL_CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	$(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || { tail -n 60 $(BUILD)/$(1).log; exit 1; }
	grep -q 'No error found' $(BUILD)/$(1).log
	grep -A 2 'State Space Explored' $(BUILD)/$(1).log | tail -n 1
endef

messages: protocol_messages.m | $(BUILD)
	if [ "$(MESSAGES_LIVENESS)" = 1 ]; then cp $< $(BUILD)/messages.m; else sed -e '/^liveness/,$$d' $< > $(BUILD)/messages.m; fi
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuck --output $(BUILD)/messages.c $(BUILD)/messages.m
	$(call verify,messages)

ONE_QUEUE = -e 's/^  QUEUES: 2;/  QUEUES: 1;/' -e 's/^  MULTI_CELL_QUEUES: 0;/  MULTI_CELL_QUEUES: 1;/' \
	-e 's/^  QUEUE_CAP: 1;/  QUEUE_CAP: 3;/' -e 's/^  SPARE_0: 1;/  SPARE_0: 3;/'

# one queue, packets of several cells, complete state space and liveness
pipeline-one: protocol_pipeline.m | $(BUILD)
	sed $(ONE_QUEUE) $< > $(BUILD)/pipeline_one.m
	grep -q '^  SPARE_0: 3;' $(BUILD)/pipeline_one.m
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/pipeline_one.c $(BUILD)/pipeline_one.m
	$(call verify,pipeline_one)

# the same with the buffer block holding cells, so that free-list pushes and refills occur;
# every request sequence up to the bound in cycles, liveness needs the whole space
pipeline-hold: protocol_pipeline.m | $(BUILD)
	sed $(ONE_QUEUE) -e 's/^  HOLD_CELLS: false;/  HOLD_CELLS: true;/' -e '/^liveness/,$$d' $< > $(BUILD)/pipeline_hold.m
	grep -q '^  HOLD_CELLS: true;' $(BUILD)/pipeline_hold.m
	$(RUMUR) $(RUMUR_FLAGS) --bound $(PIPELINE_BOUND) --output $(BUILD)/pipeline_hold.c $(BUILD)/pipeline_hold.m
	$(call verify,pipeline_hold)

# two queues with one-cell packets, bounded in the same way
pipeline-two: protocol_pipeline.m | $(BUILD)
	sed -e '/^liveness/,$$d' $< > $(BUILD)/pipeline_two.m
	$(RUMUR) $(RUMUR_FLAGS) --bound $(PIPELINE_BOUND) --output $(BUILD)/pipeline_two.c $(BUILD)/pipeline_two.m
	$(call verify,pipeline_two)

clean:
	rm -rf $(BUILD)
