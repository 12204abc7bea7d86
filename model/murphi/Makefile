# ----------------------------------------------------------------------
# Makefile    Build and run the protocol models
# ----------------------------------------------------------------------

BUILD_DIR   ?= $(abspath ../../build/murphi)
THREADS     ?= 4
TIME_LIMIT  ?= 300
RUMUR       ?= rumur
CC          := cc
CFLAGS      := -O2 -mcx16
MODELS      := message pipeline

# The seen-state set starts at 1 GiB so that the run does not stop to grow it.
RUMUR_FLAGS := --threads $(THREADS) --pack-state off --set-capacity 1073741824

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD_DIR):
	mkdir -p $@

$(BUILD_DIR)/%.c: %.m | $(BUILD_DIR)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD_DIR)/%: $(BUILD_DIR)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run fails on a property, on a verifier error and on the time limit.
$(MODELS): %: $(BUILD_DIR)/%
	@log=$(BUILD_DIR)/$@.log; \
	start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $$log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$@: exit $$status after $$seconds s, log $$log"; \
	grep -A2 '^State Space Explored' $$log | tail -n 1; \
	if [ $$status -eq 124 ]; then \
	  echo "$@: FAILED, ran past $(TIME_LIMIT) s"; \
	  exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	  grep -A2 'error trace for the error' $$log | tail -n 1; \
	  echo "$@: FAILED"; \
	  exit 1; \
	fi; \
	echo "$@: passed"

clean:
	rm -f $(addprefix $(BUILD_DIR)/,$(MODELS) $(MODELS:=.c) $(MODELS:=.log))
