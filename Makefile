# ----------------------------------------------------------------------
# Makefile    Build, check and sign-off entry points
# ----------------------------------------------------------------------

SHELL := /bin/bash
BUILD ?= build
CORES ?= 8

.PHONY: all help model test-model ci ci-function ci-early signoff clean

all: help

help:
	@echo "make ci          checks of every landing (README, section Checks)"
	@echo "make model       protocol models (outside CI)"
	@echo "make test-model  unit tests of the reference model"

# ======================================================================
# Tool steps (synthesis, layout, simulation, equivalence)
# ======================================================================

-include tools/flow.mk

# ======================================================================
# Protocol models
# ======================================================================

model:
	$(MAKE) -C model/murphi

# ======================================================================
# Reference model
# ======================================================================

test-model:
	python3 -m pytest -q tests

# ======================================================================
# Sign-off groups run at every landing
# ======================================================================

SIGNOFF_FUNCTION ?= lock,design,bench

ci-function:
	signoff run signoff/oba_slice.toml -j $(CORES) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/ci/function/oba_slice
	signoff run signoff/oba_top.toml -j $(CORES) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/ci/function/oba_top

clean:
	rm -rf $(BUILD)/ci
