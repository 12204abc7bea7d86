# ----------------------------------------------------------------------
# Makefile    Build, check and sign-off entry points
# ----------------------------------------------------------------------

SHELL := /bin/bash
BUILD ?= build
CORES ?= 12

.PHONY: all help packages model test-model check-cases ci ci-function-slice ci-function-top ci-early-slice \
        ci-early-top clean top-bumps check-bumps

all: help

help:
	@echo "make ci          checks of every landing (README, section Checks)"
	@echo "make model       protocol models (outside CI)"
	@echo "make test-model  unit tests of the reference model"
	@echo "make signoff     every level from RTL to GDS, the sign-off command and the own checks"
	@echo "make ir-maps     drop maps of both levels from the sign-off runs"
	@echo "make views       hand-off views in build/views (HANDOFF_BUILD=DIR for another build)"

# ======================================================================
# Tool steps (synthesis, layout, simulation, equivalence)
# ======================================================================

-include tools/flow.mk
-include tools/netlist_sim.mk
-include tools/flat_timing.mk
-include tools/rtl_sim.mk
-include tools/views.mk
include mk/physical.mk
include mk/handoff.mk

# ======================================================================
# System packages
# ======================================================================

# The Python packages of the checks, the pictures and the views
packages:
	scripts/install_packages.sh

# ======================================================================
# Protocol models
# ======================================================================

model:
	$(MAKE) -C model/murphi

# ======================================================================
# Reference model
# ======================================================================

test-model:
	/usr/bin/python3 -m pytest -q tests

# The committed cases must be what the generator writes now.
check-cases:
	mkdir -p $(BUILD)/ci
	/usr/bin/python3 model/gen_cases.py > $(BUILD)/ci/gen_cases.log
	git diff --exit-code --stat -- tests/cases

# ======================================================================
# Sign-off groups run at every landing
# ======================================================================

SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

ci-function-slice:
	signoff run signoff/oba_slice.toml -j $(CORES) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/ci/function/oba_slice

ci-function-top:
	signoff run signoff/oba_top.toml -j $(CORES) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/ci/function/oba_top

# Early runs: the slice on its placed DEF, the top on its synthesized
# netlist with the slice's abstract.
ci-early-slice: early-views
	signoff run signoff/oba_slice.toml -j $(CORES) --early $(BUILD)/slice/3_place.def --out $(BUILD)/ci/early/oba_slice

ci-early-top: early-views slice-abstract
	signoff run signoff/oba_top.toml -j $(CORES) -D slice_views=$(BUILD)/slice --early $(BUILD)/synth/top/oba_top.v \
	  --out $(BUILD)/ci/early/oba_top

# ======================================================================
# Checks of every landing
# ======================================================================

CI_TARGETS = test-model check-cases ci-function-slice ci-function-top sim-directed ci-flow ci-equivalence ci-floorplan \
             ci-floorplan-bad check-physical-bad ci-early-slice ci-early-top

ci:
	scripts/run_checks.sh $(CI_TARGETS)

clean:
	rm -rf $(BUILD)/ci

# ======================================================================
# Sign-off of every level
# ======================================================================

# The sign-off command on each level, the slice first and then the top,
# then the checks that it does not make. Each runs even if one before it
# failed, and the summary lists every miss.
SIGNOFF_STEPS = packages slice-signoff check-bumps top-signoff \
                check-physical-slice check-physical-top \
                flat-timing flat-timing-bad sim-netlist check-physical-bad \
                sim-sweep sim-sweep-bad sim-directed ir-maps ir-maps-bad \
                views views-check views-check-bad \
                picture-block picture-cells

signoff:
	scripts/run_checks.sh $(SIGNOFF_STEPS)

# The bump sites that the top's sign-off feeds the grid at are generated
# from the mesh of the top's final DEF and committed.
top-bumps: top-final
	python3 scripts/bump_sites.py --def $(BUILD)/top/6_final.def \
	  --macro-lef $(BUILD)/slice/views/oba_slice.lef --out signoff/oba_top_bumps.toml

check-bumps: top-final
	python3 scripts/bump_sites.py --def $(BUILD)/top/6_final.def \
	  --macro-lef $(BUILD)/slice/views/oba_slice.lef --out $(BUILD)/top/oba_top_bumps.toml
	diff signoff/oba_top_bumps.toml $(BUILD)/top/oba_top_bumps.toml
