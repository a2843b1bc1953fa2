# Model checking and reference model tests

BUILD := ../build/model
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 2
LIMIT := 300

MODELS := slot_protocol pipeline
VARIANTS := slot_protocol_without_drain pipeline_without_forwarding pipeline_release_without_credit

# Variant switches and the failure each must show
slot_protocol_without_drain_SOURCE := slot_protocol
slot_protocol_without_drain_SWITCH := DRAIN_BEFORE_RELEASE
slot_protocol_without_drain_EXPECT := invariant "a slot holds only the data of its own line" failed

pipeline_without_forwarding_SOURCE := pipeline
pipeline_without_forwarding_SWITCH := FORWARDING
pipeline_without_forwarding_EXPECT := invariant "no line holds two table positions" failed

pipeline_release_without_credit_SOURCE := pipeline
pipeline_release_without_credit_SWITCH := RELEASE_WITH_CREDIT
pipeline_release_without_credit_EXPECT := invariant "the slot of a released read keeps its line until the capture" failed

.PHONY: all models variants check tools clean $(MODELS:%=run-%) $(VARIANTS:%=run-%)
.NOTINTERMEDIATE:

all: models variants
	@echo "model: every model passes and every variant fails as expected"

models: $(MODELS:%=run-%)

variants: $(VARIANTS:%=run-%)

# Check the tools
tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) is not installed (apt package rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "model: $(CC) is not installed"; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout is not installed"; exit 1; }

$(BUILD):
	mkdir -p $@

# Copy a model
$(MODELS:%=$(BUILD)/%.m): $(BUILD)/%.m: murphi/%.m | $(BUILD)
	cp $< $@

# Turn one switch off
# The run fails unless the switch line was found and changed.
$(VARIANTS:%=$(BUILD)/%.m): $(BUILD)/%.m: | $(BUILD)
	@echo "model $*: $($*_SWITCH) set to false in $($*_SOURCE).m"
	sed 's/^\(  $($*_SWITCH) : \)true;/\1false;/' murphi/$($*_SOURCE).m > $@
	grep -q '^  $($*_SWITCH) : false;' $@

$(BUILD)/pipeline_without_forwarding.m $(BUILD)/pipeline_release_without_credit.m: murphi/pipeline.m Makefile
$(BUILD)/slot_protocol_without_drain.m: murphi/slot_protocol.m Makefile

# Generate and compile a verifier
# Variants search with one thread, so that their counterexample is the same shortest trace on every run.
$(VARIANTS:%=$(BUILD)/%.c): THREADS := 1

$(BUILD)/%.c: $(BUILD)/%.m Makefile | tools
	@echo "model $*: generating the verifier"
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	@echo "model $*: compiling"
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Run a model that must pass
$(MODELS:%=run-%): run-%: $(BUILD)/%.verifier
	@echo "model $*: running, limit $(LIMIT) s, log $(BUILD)/$*.log"
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$*.log | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, still running after $(LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "model $*: FAIL, exit status $$status"; \
	  grep -m1 -E 'failed|violated|deadlock' $(BUILD)/$*.log; exit 1; \
	fi; \
	echo "model $*: pass, $$summary"

# Run a variant that must fail with its own invariant
$(VARIANTS:%=run-%): run-%: $(BUILD)/%.verifier
	@echo "model $*: running, limit $(LIMIT) s, log $(BUILD)/$*.log"
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$*.log | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, found no counterexample within $(LIMIT) s"; exit 1; \
	elif [ $$status -eq 0 ]; then \
	  echo "model $*: FAIL, the variant passes but must fail"; exit 1; \
	elif ! grep -qF '$($*_EXPECT)' $(BUILD)/$*.log; then \
	  echo "model $*: FAIL, it fails for another reason:"; \
	  grep -m1 -E 'failed|violated|deadlock' $(BUILD)/$*.log; exit 1; \
	fi; \
	echo "model $*: fails as expected, $$summary"; \
	echo '  $($*_EXPECT)'

# Test the Python reference model
# Python and pytest caches go to the build folder, so the source tree stays clean.
check: | $(BUILD)
	@if [ ! -f test_model.py ]; then \
	  echo "check: test_model.py is missing, so the reference model is not tested"; exit 1; \
	fi
	@echo "check: running pytest on test_model.py"
	PYTHONPYCACHEPREFIX=$(abspath $(BUILD))/pycache python3 -m pytest -v \
	  -o cache_dir=$(abspath $(BUILD))/pytest_cache test_model.py

clean:
	rm -rf $(BUILD)
