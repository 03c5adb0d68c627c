# Protocol models

MODEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD     := $(abspath $(MODEL_DIR)/../build/model)
THREADS   := 2
LIMIT     := 300
RUMUR     := rumur --threads $(THREADS) --pack-state off
CC        := cc
CFLAGS    := -O2 -mcx16

MODELS := stb_messages stb_slice_pipeline

# model and fault switch of each fault variant
FAULTS := stb_slice_pipeline:FAULT_SECOND_AFTER_GRANT \
          stb_messages:FAULT_FENCE_WITHOUT_RETIRE_READY \
          stb_messages:FAULT_FENCE_READY_BEFORE_FENCE

.PHONY: model model-faults clean

# check each model and fail on an error or on the time limit
model:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(BUILD)
	@status=0; \
	for m in $(MODELS); do \
	  echo "model: building $$m"; \
	  $(RUMUR) --output $(BUILD)/$$m.c $(MODEL_DIR)/$$m.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$m $(BUILD)/$$m.c -lpthread || exit 1; \
	  echo "model: checking $$m (limit $(LIMIT) s)"; \
	  start=$$(date +%s); \
	  timeout $(LIMIT) $(BUILD)/$$m > $(BUILD)/$$m.log 2>&1; rc=$$?; \
	  end=$$(date +%s); \
	  grep -A2 "State Space Explored" $(BUILD)/$$m.log | tail -1; \
	  if [ $$rc -eq 124 ]; then echo "model: $$m FAILED, past $(LIMIT) s"; status=1; \
	  elif [ $$rc -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$m.log; then \
	    echo "model: $$m FAILED, see $(BUILD)/$$m.log"; grep -A2 "error trace for" $(BUILD)/$$m.log; status=1; \
	  else echo "model: $$m passed in $$((end - start)) s"; fi; \
	done; \
	exit $$status

# build each fault variant and fail unless it gives a counterexample
model-faults:
	@command -v rumur >/dev/null || { echo "model-faults: rumur is not installed"; exit 1; }
	@mkdir -p $(BUILD)
	@status=0; \
	for f in $(FAULTS); do \
	  m=$${f%%:*}; fault=$${f##*:}; name=$$m-$$fault; \
	  echo "model-faults: building $$m with $$fault"; \
	  sed "s/^  FAULT: FAULT_NONE;/  FAULT: $$fault;/" $(MODEL_DIR)/$$m.m > $(BUILD)/$$name.m; \
	  grep -q "^  FAULT: $$fault;" $(BUILD)/$$name.m || { echo "model-faults: no switch in $$m"; exit 1; }; \
	  $(RUMUR) --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 1 ] && grep -q "error trace for" $(BUILD)/$$name.log; then \
	    echo "model-faults: $$fault caught:"; grep -A2 "error trace for" $(BUILD)/$$name.log | tail -1; \
	  else echo "model-faults: $$fault NOT caught (exit $$rc)"; status=1; fi; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
