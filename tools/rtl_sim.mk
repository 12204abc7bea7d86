# ----------------------------------------------------------------------
# rtl_sim.mk    RTL reset sweeps and random-start runs
# ----------------------------------------------------------------------

# Uses NETSIM_TOP_RTL, NETSIM_SLICE_RTL, CELL_MODELS and the memory models
# of netlist_sim.mk. Every run is on one thread, and runs go one at a
# time, which keeps the target within two cores.
SWEEP_DIR     ?= $(CURDIR)/build/rtl_sim/sweep
SWEEP_BAD_DIR ?= $(CURDIR)/build/rtl_sim/sweep_bad
SWEEP_JOBS    ?= 1

RTL_SIM = poppy sim --seed 1 --threads 1 --build-threads 1

SWEEP_TOP_FILES   = $(NETSIM_TOP_RTL) $(TOP_MODELS) $(CELL_MODELS) tb/oba_top_sweep_tb.sv
SWEEP_SLICE_FILES = $(NETSIM_SLICE_RTL) $(SLICE_MODELS) $(CELL_MODELS) tb/oba_slice_tb.sv tb/oba_slice_random_tb.sv

# ====================================================================
# Runs
# ====================================================================

# Transfer sweeps, the staggered resets, random starts of the top (reset
# order or together, then the seed) and of the slice (seed)
SWEEP_TRANSFERS = commit evict clear status_clear snapshot bist
SWEEP_RANDOM    = together_1 cat_2 together_3 cta_4 together_5 act_6 atc_7 tca_8 tac_9
SWEEP_SLICE     = 1 2

SWEEP_RUNS = $(addprefix top_,$(SWEEP_TRANSFERS) stagger) $(addprefix random_,$(SWEEP_RANDOM)) \
             $(addprefix slice_,$(SWEEP_SLICE))
SWEEP_LOGS = $(addprefix $(SWEEP_DIR)/,$(addsuffix .log,$(SWEEP_RUNS)))

.PHONY: sim-sweep sim-sweep-bad

sim-sweep: $(CELL_MODELS)
	rm -rf $(SWEEP_DIR) && mkdir -p $(SWEEP_DIR)
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(SWEEP_JOBS) $(SWEEP_LOGS); \
	echo "Sweep wall time $$(( $$(date +%s) - start )) s"
	python3 scripts/sweep_summary.py $(SWEEP_LOGS)

# A run always records its exit status, so that make goes on to the next
# run and the summary judges them all.
sweep_record = > $(1) 2>&1; echo "EXIT $$?" >> $(1); grep -hE "^(SWEEP|BENCH) " $(1) || echo "$(notdir $(1)): no summary"

# The file lists are long, so only the run's name is echoed

$(SWEEP_DIR)/top_%.log:
	@echo "run $(notdir $@)"
	@$(RTL_SIM) --top oba_top_sweep_tb $(SWEEP_TOP_FILES) +sweep=$* $(call sweep_record,$@)

$(SWEEP_DIR)/random_%.log:
	@echo "run $(notdir $@)"
	@$(RTL_SIM) --two-state=random:$(lastword $(subst _, ,$*)) --two-state-module oba_top \
	  --top oba_top_sweep_tb $(SWEEP_TOP_FILES) +random=$(firstword $(subst _, ,$*)) $(call sweep_record,$@)

$(SWEEP_DIR)/slice_%.log:
	@echo "run $(notdir $@)"
	@$(RTL_SIM) --two-state=random:$* --two-state-module oba_slice \
	  --top oba_slice_random_tb $(SWEEP_SLICE_FILES) +test=resets $(call sweep_record,$@)

# ====================================================================
# Bad input
# ====================================================================

# A BIST sequencer whose done level survives a core reset. After a run,
# BIST_STATUS then reads done once the core has been reset, which the BIST
# sweep must report, since other misses may stand in the same run.
SWEEP_BAD_MESSAGE = BIST_STATUS [01]{3} after a core reset
sim-sweep-bad: $(CELL_MODELS)
	rm -rf $(SWEEP_BAD_DIR) && mkdir -p $(SWEEP_BAD_DIR)
	sed '0,/^      bist_done        <= 1.b0;$$/{/^      bist_done        <= 1.b0;$$/d}' \
	  rtl/top/oba_bist_sequencer.sv > $(SWEEP_BAD_DIR)/oba_bist_sequencer.sv
	! cmp -s rtl/top/oba_bist_sequencer.sv $(SWEEP_BAD_DIR)/oba_bist_sequencer.sv
	@echo "run top_bist.log with the bad sequencer"
	@$(RTL_SIM) --top oba_top_sweep_tb $(filter-out rtl/top/oba_bist_sequencer.sv,$(SWEEP_TOP_FILES)) \
	  $(SWEEP_BAD_DIR)/oba_bist_sequencer.sv +sweep=bist $(call sweep_record,$(SWEEP_BAD_DIR)/top_bist.log)
	python3 scripts/sweep_summary.py --expect-failures $(SWEEP_BAD_DIR)/top_bist.log
	@grep -m4 -E "$(SWEEP_BAD_MESSAGE)" $(SWEEP_BAD_DIR)/top_bist.log \
	  || { echo "BAD INPUT NOT CAUGHT: no BIST_STATUS reported after a core reset"; exit 1; }

# ====================================================================
# Directed runs
# ====================================================================

# The top testbench with its directed runs compiled in, each run on its
# own. These runs read and force signals inside the design, so the
# sign-off command's bench, which tests at the pins, leaves them out.
DIRECTED_DIR   ?= $(CURDIR)/build/rtl_sim/directed
DIRECTED_TESTS  = frame_set apb_release bist_update clear_bist domain_reset toggle_reset bist_capture
DIRECTED_FILES  = $(NETSIM_TOP_RTL) $(TOP_MODELS) $(CELL_MODELS) tb/oba_top_tb.sv

.PHONY: sim-directed

sim-directed: $(CELL_MODELS)
	rm -rf $(DIRECTED_DIR) && mkdir -p $(DIRECTED_DIR)
	status=0; \
	for test in $(DIRECTED_TESTS); do \
	  $(RTL_SIM) --top oba_top_tb +define+OBA_DIRECTED +incdir+tb $(DIRECTED_FILES) +test=$$test \
	    > $(DIRECTED_DIR)/$$test.log 2>&1; \
	  result=$$(grep -h -E "^BENCH (PASS|FAIL)" $(DIRECTED_DIR)/$$test.log | tail -1); \
	  echo "$$test: $${result:-no verdict}"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
