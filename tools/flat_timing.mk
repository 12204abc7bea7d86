# ----------------------------------------------------------------------
# flat_timing.mk    Flat timing of the top and its slices
# ----------------------------------------------------------------------

FLAT_TIMER           := /usr/local/bin/laypnr
FLAT_THREADS         ?= 3
FLAT_DIR             := $(CURDIR)/build/flat_timing
FLAT_MODES           ?= func shift bist
FLAT_CORNERS         ?= SS FF

# Final netlists and extracted parasitics of each level's sign-off run
FLAT_SLICE_RUN       ?= $(CURDIR)/build/slice_signoff
FLAT_TOP_RUN         ?= $(CURDIR)/build/top_signoff
FLAT_SLICE_NETLIST   ?= $(FLAT_SLICE_RUN)/layout/final.v
FLAT_SLICE_SPEF      ?= $(FLAT_SLICE_RUN)/parasitics
FLAT_TOP_NETLIST     ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_TOP_SPEF        ?= $(FLAT_TOP_RUN)/parasitics
FLAT_SLICE_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3

.PHONY: flat-timing flat-timing-slice flat-timing-bad

# ====================================================================
# Sessions
# ====================================================================

# One session per mode and corner. Every session runs, and the target
# fails after the last one if any missed or could not run.
#   $(1) result folder   $(2) design   $(3) netlists
#   $(4) SPEF folder of the design, or empty   $(5) blocks as instance and SPEF folder pairs
define flat_sessions
status=0; \
mkdir -p $(1) && : > $(1)/verdicts.txt; \
for mode in $(FLAT_MODES); do \
  for corner in $(FLAT_CORNERS); do \
    out=$(1)/$$mode/$$corner; \
    rm -rf $$out && mkdir -p $$out; \
    blocks=""; \
    for pair in $(5); do blocks="$$blocks $${pair%%:*} $${pair#*:}/$$corner.spef"; done; \
    FLAT_DESIGN=$(2) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
    FLAT_SDC=$(CURDIR)/constraints/$(2)_$$mode.sdc FLAT_NETLISTS="$(3)" \
    FLAT_SPEF=$(if $(4),$(4)/$$corner.spef) FLAT_BLOCKS="$$blocks" FLAT_OUT=$$out \
      /usr/bin/time -f "wall %e s  peak %M kB" -o $$out/resources.txt \
      $(FLAT_TIMER) -exit -no_init -threads $(FLAT_THREADS) $(CURDIR)/scripts/flat_timing.tcl \
      > $$out/run.log 2>&1; \
    result=$$?; \
    verdict=$$(grep -h -E "^FLAT-TIMING (PASS|FAIL)" $$out/run.log); \
    echo "$$mode $$corner exit $$result: $${verdict#FLAT-TIMING } ($$(tail -1 $$out/resources.txt))" \
      | tee -a $(1)/verdicts.txt; \
    if [ $$result -ne 0 ]; then status=1; grep -h -E "ERROR|INCOMPLETE|^Error" $$out/run.log; fi; \
  done; \
done; \
exit $$status
endef

# ====================================================================
# Targets
# ====================================================================

# The top with the four slices flattened into it
flat-timing:
	@$(call flat_sessions,$(FLAT_DIR)/top,oba_top,$(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),\
	  $(foreach instance,$(FLAT_SLICE_INSTANCES),$(instance):$(FLAT_SLICE_SPEF)))

# The slice alone, as a level without blocks, for comparison with its
# own sign-off figures
flat-timing-slice:
	@$(call flat_sessions,$(FLAT_DIR)/slice,oba_slice,$(FLAT_SLICE_NETLIST),$(FLAT_SLICE_SPEF),)

# The slice alone under a copy of its functional constraints with the
# clock period cut from 1157 to 1000 ps. It must fail on setup. Then the
# slice at FF with the hold uncertainty raised from 8 to 20 ps, which
# takes 12 ps from every hold slack. It must fail on the hold margin.
FLAT_BAD_DIR := $(FLAT_DIR)/bad

flat-timing-bad:
	rm -rf $(FLAT_BAD_DIR) && mkdir -p $(FLAT_BAD_DIR)/constraints
	cp constraints/oba_slice_ports.sdc $(FLAT_BAD_DIR)/constraints/
	sed -E 's/^(create_clock -name core_clk -period) 1157 /\1 1000 /' constraints/oba_slice_func.sdc \
	  > $(FLAT_BAD_DIR)/constraints/oba_slice_func.sdc
	grep -q -- "-period 1000 " $(FLAT_BAD_DIR)/constraints/oba_slice_func.sdc
	FLAT_DESIGN=oba_slice FLAT_MODE=func FLAT_CORNER=SS \
	FLAT_SDC=$(FLAT_BAD_DIR)/constraints/oba_slice_func.sdc FLAT_NETLISTS=$(FLAT_SLICE_NETLIST) \
	FLAT_SPEF=$(FLAT_SLICE_SPEF)/SS.spef FLAT_OUT=$(FLAT_BAD_DIR)/func/SS \
	  $(FLAT_TIMER) -exit -no_init -threads $(FLAT_THREADS) $(CURDIR)/scripts/flat_timing.tcl \
	  > $(FLAT_BAD_DIR)/run.log 2>&1; \
	result=$$?; \
	grep -h -E "^FLAT-TIMING (setup|hold|FAIL|PASS)" $(FLAT_BAD_DIR)/run.log; \
	if [ $$result -ne 1 ] || ! grep -q "^FLAT-TIMING FAIL oba_slice func SS: setup -" $(FLAT_BAD_DIR)/run.log; then \
	  echo "Flat timing did not fail on setup with the cut period (exit $$result)"; exit 1; fi
	@echo "Flat timing failed on the cut period, as it must"
	mkdir -p $(FLAT_BAD_DIR)/hold
	cp constraints/oba_slice_ports.sdc $(FLAT_BAD_DIR)/hold/
	sed -E 's/^(set_clock_uncertainty -hold) +8 /\1 20 /' constraints/oba_slice_func.sdc \
	  > $(FLAT_BAD_DIR)/hold/oba_slice_func.sdc
	grep -q -- "-hold 20 " $(FLAT_BAD_DIR)/hold/oba_slice_func.sdc
	FLAT_DESIGN=oba_slice FLAT_MODE=func FLAT_CORNER=FF \
	FLAT_SDC=$(FLAT_BAD_DIR)/hold/oba_slice_func.sdc FLAT_NETLISTS=$(FLAT_SLICE_NETLIST) \
	FLAT_SPEF=$(FLAT_SLICE_SPEF)/FF.spef FLAT_OUT=$(FLAT_BAD_DIR)/func/FF \
	  $(FLAT_TIMER) -exit -no_init -threads $(FLAT_THREADS) $(CURDIR)/scripts/flat_timing.tcl \
	  > $(FLAT_BAD_DIR)/hold.log 2>&1; \
	result=$$?; \
	grep -h -E "^FLAT-TIMING (setup|hold|MARGIN|FAIL|PASS)" $(FLAT_BAD_DIR)/hold.log; \
	if [ $$result -ne 1 ] || ! grep -q "^FLAT-TIMING MARGIN hold " $(FLAT_BAD_DIR)/hold.log; then \
	  echo "Flat timing did not fail on the hold margin with 12 ps more uncertainty (exit $$result)"; exit 1; fi
	@echo "Flat timing failed on the hold margin, as it must"
