# ----------------------------------------------------------------------
# physical.mk    Physical target checks of the routed levels
# ----------------------------------------------------------------------

.PHONY: check-physical-slice check-physical-top check-physical-bad

PHYSICAL_DIR  := $(FLOW_BUILD)/physical
PHYSICAL_JOBS ?= 2

# OpenSTA reads the routed netlists without a technology LEF, and links
# the top through the slice's own netlist.
STA_COMMAND ?= sta -no_splash -threads 1 -exit

# ====================================================================
# Routed layouts and parasitics
# ====================================================================

SLICE_SIGNOFF   ?= $(FLOW_BUILD)/slice_signoff
SLICE_FINAL_DEF ?= $(SLICE_SIGNOFF)/layout/final.def
SLICE_FINAL_V   ?= $(SLICE_SIGNOFF)/layout/final.v
SLICE_SPEF_DIR  ?= $(SLICE_SIGNOFF)/parasitics

TOP_SIGNOFF     ?= $(FLOW_BUILD)/top_signoff
TOP_FINAL_DEF   ?= $(TOP_SIGNOFF)/layout/final.def
TOP_FINAL_V     ?= $(TOP_SIGNOFF)/layout/final.v
TOP_SPEF_DIR    ?= $(TOP_SIGNOFF)/parasitics
TOP_SLICE_LEF   ?= $(SLICE_DIR)/views/oba_slice.lef

CLOCK_CORNERS ?= SS FF TT
CLOCK_MODES   ?= func shift bist

run_clock_checks = python3 scripts/run_clock_checks.py --tool "$(STA_COMMAND)" --jobs $(PHYSICAL_JOBS)

# Each log must hold every line of the expected list.
expect_lines = grep -v -e '^\#' -e '^$$' $(2) | while read -r line; do \
                 grep -qF -- "$$line" $(1) || { echo "Not reported: $$line"; exit 1; }; \
               done

# ====================================================================
# Slice
# ====================================================================

# Both checks run before the verdict, so that one report shows all misses.
check-physical-slice:
	mkdir -p $(PHYSICAL_DIR)/slice
	status=0; \
	$(check_floorplan) --level oba_slice --stage final --def $(SLICE_FINAL_DEF) \
	  --config flow/oba_slice/config.mk --limits signoff/oba_slice.limits.toml \
	  --lef $(PLATFORM_LEF)/fakeram_256x128.lef 2>&1 | tee $(PHYSICAL_DIR)/slice/floorplan.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(run_clock_checks) --level oba_slice --netlist $(SLICE_FINAL_V) --spef-dir $(SLICE_SPEF_DIR) \
	  --corners $(CLOCK_CORNERS) --modes $(CLOCK_MODES) \
	  --out $(PHYSICAL_DIR)/slice/clock 2>&1 | tee $(PHYSICAL_DIR)/slice/clock.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

# ====================================================================
# Top
# ====================================================================

# The SLVT share also counts the four slices, and the clock tree is read
# flat through the slice's netlist and parasitics.
check-physical-top:
	mkdir -p $(PHYSICAL_DIR)/top
	status=0; \
	$(check_floorplan) --level oba_top --stage final --def $(TOP_FINAL_DEF) --slice-def $(SLICE_FINAL_DEF) \
	  --config flow/oba_top/config.mk --limits signoff/oba_top.limits.toml \
	  --lef $(PLATFORM_LEF)/fakeram7_256x32.lef --lef $(PLATFORM_LEF)/fakeram7_2048x39.lef \
	  --lef $(TOP_SLICE_LEF) 2>&1 | tee $(PHYSICAL_DIR)/top/floorplan.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(run_clock_checks) --level oba_top --netlist $(TOP_FINAL_V) --spef-dir $(TOP_SPEF_DIR) \
	  --slice-netlist $(SLICE_FINAL_V) --slice-spef-dir $(SLICE_SPEF_DIR) \
	  --corners $(CLOCK_CORNERS) --modes $(CLOCK_MODES) \
	  --out $(PHYSICAL_DIR)/top/clock 2>&1 | tee $(PHYSICAL_DIR)/top/clock.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

# ====================================================================
# Bad cases
# ====================================================================

# Each bad case must fail, and with each of its listed faults.
PHYSICAL_BAD := tests/cases/physical_bad

check-physical-bad:
	mkdir -p $(PHYSICAL_DIR)/bad
	$(check_floorplan) --level oba_top --stage final --def $(PHYSICAL_BAD)/floorplan/oba_top.def \
	  --slice-def $(PHYSICAL_BAD)/floorplan/oba_slice.def \
	  --config flow/oba_top/config.mk --limits signoff/oba_top.limits.toml \
	  --lef $(PLATFORM_LEF)/fakeram7_256x32.lef --lef $(PLATFORM_LEF)/fakeram7_2048x39.lef \
	  --lef $(PHYSICAL_BAD)/floorplan/oba_slice.lef > $(PHYSICAL_DIR)/bad/floorplan.log; \
	  status=$$?; cat $(PHYSICAL_DIR)/bad/floorplan.log; \
	  if [ $$status -eq 0 ]; then echo "The bad top layout passed the check"; exit 1; fi
	$(call expect_lines,$(PHYSICAL_DIR)/bad/floorplan.log,$(PHYSICAL_BAD)/floorplan/expected_faults.txt)
	$(run_clock_checks) --level oba_slice --netlist $(PHYSICAL_BAD)/clock_slice/oba_slice.v \
	  --spef-dir $(PHYSICAL_BAD)/clock_slice --sdc func=$(PHYSICAL_BAD)/clock_slice/oba_slice.sdc \
	  --corners SS --modes func --out $(PHYSICAL_DIR)/bad/clock_slice > $(PHYSICAL_DIR)/bad/clock_slice.log; \
	  status=$$?; cat $(PHYSICAL_DIR)/bad/clock_slice.log; \
	  if [ $$status -eq 0 ]; then echo "The bad slice clock tree passed the check"; exit 1; fi
	$(call expect_lines,$(PHYSICAL_DIR)/bad/clock_slice.log,$(PHYSICAL_BAD)/clock_slice/expected_faults.txt)
	$(run_clock_checks) --level oba_top --netlist $(PHYSICAL_BAD)/clock_top/oba_top.v \
	  --spef-dir $(PHYSICAL_BAD)/clock_top --sdc func=$(PHYSICAL_BAD)/clock_top/oba_top.sdc \
	  --slice-netlist $(PHYSICAL_BAD)/clock_slice/oba_slice.v --slice-spef-dir $(PHYSICAL_BAD)/clock_slice \
	  --corners SS --modes func --out $(PHYSICAL_DIR)/bad/clock_top > $(PHYSICAL_DIR)/bad/clock_top.log; \
	  status=$$?; cat $(PHYSICAL_DIR)/bad/clock_top.log; \
	  if [ $$status -eq 0 ]; then echo "The bad top clock tree passed the check"; exit 1; fi
	$(call expect_lines,$(PHYSICAL_DIR)/bad/clock_top.log,$(PHYSICAL_BAD)/clock_top/expected_faults.txt)
