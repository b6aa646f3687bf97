# Murphi models

MODELS := $(sort $(wildcard *.m))
BUILD ?= ../../build/model
THREADS ?= 4
TIME_LIMIT ?= 300

RESULTS := $(patsubst %.m,$(BUILD)/%.result,$(MODELS))

.PHONY: all model clean
.DELETE_ON_ERROR:

all: model

model: $(RESULTS)
	@echo "models: $(words $(RESULTS)) passed"

# Generate the verifier, compile it and run it. A run that finds an error,
# times out or crashes leaves no result file, so make stops there.
$(BUILD)/%.result: %.m
	@mkdir -p $(BUILD)
	@echo "model $*: generating"
	rumur --threads $(THREADS) --quiet --output $(BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@echo "model $*: checking"
	@timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -A4 "^Status" $(BUILD)/$*.log | grep -v "^$$"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "model $*: FAILED (exit $$status, see $(BUILD)/$*.log)"; \
	  exit 1; \
	fi
	@grep -A2 "^State Space" $(BUILD)/$*.log | tail -1 > $@
	@echo "model $*: passed"

clean:
	rm -rf $(BUILD)
