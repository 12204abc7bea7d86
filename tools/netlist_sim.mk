# ----------------------------------------------------------------------
# netlist_sim.mk    Scan, memory test and unknown-value simulations
# ----------------------------------------------------------------------

NETSIM_DIR     ?= $(CURDIR)/build/netlist_sim
NETSIM_THREADS ?= 3
SLICE_NETLIST  ?= build/slice_signoff/layout/final.v
TOP_NETLIST    ?= build/top_signoff/layout/final.v

# Four-state runs from X. Netlists run without their specify blocks, on
# the kit's cell models.
POPPY      = poppy sim --seed 1 --threads $(NETSIM_THREADS)
POPPY_GATE = $(POPPY) -nospecify

KIT_MODELS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS  = $(NETSIM_DIR)/cells/asap7_cells.v
SLICE_MODELS = tb/models/fakeram_256x128.sv
TOP_MODELS   = tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_2048x39.sv

netsim_rtl = $(foreach pattern,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))"),$(sort $(wildcard $(pattern))))
NETSIM_SLICE_RTL = $(call netsim_rtl,oba_slice)
NETSIM_TOP_RTL   = $(call netsim_rtl,oba_top)

.PHONY: sim-netlist sim-scan-slice sim-scan-top sim-bist-slice sim-bist-top sim-xcheck-slice \
        sim-xcheck-top sim-netlist-bad sim-scan-bad

sim-netlist: sim-scan-slice sim-scan-top sim-bist-slice sim-bist-top sim-xcheck-slice sim-xcheck-top \
             sim-netlist-bad

# ====================================================================
# Cell models
# ====================================================================

# The kit models its RVT cells only, and repeats its primitives in every
# file. The primitives are kept once, and the LVT and SLVT cells are the
# RVT models under their own names, which is exact for logic.
$(CELL_MODELS):
	mkdir -p $(dir $@)
	{ awk '/^primitive/{keep=1} keep{print} /^endprimitive/{keep=0}' \
	    $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v; \
	  for threshold in R L SL; do \
	    for group in INVBUF SIMPLE AO OA SEQ; do \
	      sed -e '/^primitive/,/^endprimitive/d' -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" \
	        $(KIT_MODELS)/asap7sc7p5t_$${group}_RVT_TT_*.v; \
	    done; \
	  done; } > $@.part
	mv $@.part $@

# ====================================================================
# Run helpers
# ====================================================================

need_file = test -f $(1) || { echo "No $(2) at $(1)"; exit 1; }

# $(1) log, $(2) line that the log must hold, $(3) simulator arguments
define netsim_run
	start=$$(date +%s); $(3) > $(1) 2>&1; status=$$?; \
	grep -E "^(SCAN|XCHECK|BENCH|\[)|memory test|^ERROR: .*tb/oba_" $(1) | grep -v "^SCAN chain .*, 0 mismatches" | head -40; \
	errors=$$(grep -c "^ERROR" $(1)); \
	if [ $$errors -gt 0 ]; then echo "$$errors errors, first: $$(grep -m1 -A1 "^ERROR" $(1) | tr -s ' \n' ' ')"; fi; \
	echo "$(notdir $(1)): exit $$status, $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -qE "$(2)" $(1); then echo "FAIL: $(1)"; exit 1; fi
endef

# ====================================================================
# Scan shift
# ====================================================================

# Lengths and inversions come from a trace of the netlist, and the
# testbench shifts each chain at the shift period of 10 ns.
sim-scan-slice: $(CELL_MODELS)
	@$(call need_file,$(SLICE_NETLIST),slice netlist)
	mkdir -p $(NETSIM_DIR)/slice
	python3 scripts/scan_chains.py $(SLICE_NETLIST) --chains 4 \
	  --json $(NETSIM_DIR)/slice/chains.json --plusargs $(NETSIM_DIR)/slice/chains.args
	$(call netsim_run,$(NETSIM_DIR)/slice/scan.log,^SCAN PASS,\
	  $(POPPY_GATE) --top oba_slice_scan_tb -f $(NETSIM_DIR)/slice/chains.args \
	  $(CELL_MODELS) $(SLICE_MODELS) $(SLICE_NETLIST) tb/oba_scan_shift.sv tb/oba_slice_scan_tb.sv)

# The top's chains 4 to 19 run through the slice netlist.
sim-scan-top: $(CELL_MODELS)
	@$(call need_file,$(SLICE_NETLIST),slice netlist)
	@$(call need_file,$(TOP_NETLIST),top netlist)
	mkdir -p $(NETSIM_DIR)/top
	python3 scripts/scan_chains.py $(SLICE_NETLIST) --chains 4 --json $(NETSIM_DIR)/top/slice_chains.json
	python3 scripts/scan_chains.py $(TOP_NETLIST) --chains 20 --block oba_slice=$(NETSIM_DIR)/top/slice_chains.json \
	  --json $(NETSIM_DIR)/top/chains.json --plusargs $(NETSIM_DIR)/top/chains.args
	$(call netsim_run,$(NETSIM_DIR)/top/scan.log,^SCAN PASS,\
	  $(POPPY_GATE) --top oba_top_scan_tb -f $(NETSIM_DIR)/top/chains.args \
	  $(CELL_MODELS) $(TOP_MODELS) $(SLICE_NETLIST) $(TOP_NETLIST) tb/oba_scan_shift.sv tb/oba_top_scan_tb.sv)

# ====================================================================
# Memory test on the netlists
# ====================================================================

# The testbenches' own memory test, first on fault-free macros, then with
# a faulty macro model, which the test must report.
SLICE_BENCH = $(POPPY_GATE) --top oba_slice_tb $(CELL_MODELS) $(SLICE_MODELS) $(SLICE_NETLIST) \
                rtl/common/oba_pkg.sv tb/oba_slice_tb.sv +test=bist
TOP_TB        ?= tb/oba_top_tb.sv
TOP_XCHECK_TB ?= tb/oba_top_xcheck_tb.sv
TOP_BENCH   = $(POPPY_GATE) --top oba_top_tb $(CELL_MODELS) $(TOP_MODELS) $(SLICE_NETLIST) $(TOP_NETLIST) \
                $(TOP_TB) +test=bist

sim-bist-slice: $(CELL_MODELS)
	@$(call need_file,$(SLICE_NETLIST),slice netlist)
	mkdir -p $(NETSIM_DIR)/slice
	$(call netsim_run,$(NETSIM_DIR)/slice/bist.log,^BENCH PASS,$(SLICE_BENCH))
	grep -q "bist_fail 0" $(NETSIM_DIR)/slice/bist.log || { echo "FAIL: no fault-free memory test"; exit 1; }
	$(call netsim_run,$(NETSIM_DIR)/slice/bist_fault.log,^BENCH PASS,$(SLICE_BENCH) +ram_fault=fakeram_256x128)
	grep -q "bist_fail 1" $(NETSIM_DIR)/slice/bist_fault.log || { echo "FAIL: the faulty bank was not reported"; exit 1; }

# The top testbench passes a faulty run only when BIST_STATUS reports the
# fault.
sim-bist-top: $(CELL_MODELS)
	@$(call need_file,$(SLICE_NETLIST),slice netlist)
	@$(call need_file,$(TOP_NETLIST),top netlist)
	mkdir -p $(NETSIM_DIR)/top
	$(call netsim_run,$(NETSIM_DIR)/top/bist.log,^BENCH PASS,$(TOP_BENCH))
	$(call netsim_run,$(NETSIM_DIR)/top/bist_fault_free_list.log,^BENCH PASS,$(TOP_BENCH) +ram_fault=fakeram7_2048x39)
	$(call netsim_run,$(NETSIM_DIR)/top/bist_fault_root_bitmap.log,^BENCH PASS,$(TOP_BENCH) +ram_fault=fakeram7_256x32)
	$(call netsim_run,$(NETSIM_DIR)/top/bist_fault_slice_bank.log,^BENCH PASS,$(TOP_BENCH) +ram_fault=fakeram_256x128)

# ====================================================================
# Unknown values after reset, RTL
# ====================================================================

sim-xcheck-slice: $(CELL_MODELS)
	mkdir -p $(NETSIM_DIR)/slice
	$(call netsim_run,$(NETSIM_DIR)/slice/xcheck.log,^XCHECK PASS,\
	  $(POPPY) --top oba_slice_xcheck_tb $(NETSIM_SLICE_RTL) $(SLICE_MODELS) $(CELL_MODELS) tb/oba_slice_xcheck_tb.sv)

sim-xcheck-top: $(CELL_MODELS)
	mkdir -p $(NETSIM_DIR)/top
	$(call netsim_run,$(NETSIM_DIR)/top/xcheck.log,^XCHECK PASS,\
	  $(POPPY) --top oba_top_xcheck_tb $(NETSIM_TOP_RTL) $(TOP_MODELS) $(CELL_MODELS) $(TOP_XCHECK_TB))

# ====================================================================
# Bad inputs
# ====================================================================

# Each check must fail on its bad input, with the message given:
#   scan     a slice netlist in which one SI pin of chain 1 skips a flop;
#            the trace and the shift both fail
#   enable   a slice netlist whose bank 0 ce_in is driven by the first flop
#            of chain 0, so the macro is enabled in shift
#   memory   the slice's memory test with a faulty bank reports bist_fail 1,
#            so the fault-free check fails
#   unknown  RTL copies whose res_valid (slice) or apb_pslverr (top) is
#            left unconnected
BAD_DIR = $(NETSIM_DIR)/bad

# $(1) log, $(2) line that the failing run must print, $(3) command
define netsim_bad
	$(3) > $(1) 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || ! grep -qE "$(2)" $(1); then \
	  echo "BAD CASE NOT CAUGHT: $(1) (exit $$status)"; exit 1; fi; \
	echo "$(notdir $(1)): failed as expected, exit $$status: $$(grep -m1 -E "$(2)" $(1))"
endef

BAD_ENABLE_DIR = $(NETSIM_DIR)/bad_enable

sim-scan-bad: $(CELL_MODELS)
	@$(call need_file,$(SLICE_NETLIST),slice netlist)
	rm -rf $(BAD_ENABLE_DIR) && mkdir -p $(BAD_ENABLE_DIR)
	python3 scripts/scan_chains.py $(SLICE_NETLIST) --chains 4 --plusargs $(BAD_ENABLE_DIR)/chains.args \
	  > $(BAD_ENABLE_DIR)/trace.log
	python3 scripts/scan_chains.py $(SLICE_NETLIST) --live-macro-enable "u_pool.g_bank[0].u_bank.u_sram.u_macro" \
	  --output $(BAD_ENABLE_DIR)/slice_live_enable.v
	@$(call netsim_bad,$(BAD_ENABLE_DIR)/scan_live_enable.log,^SCAN FAIL: macro ce_in 0001 ,\
	  $(POPPY_GATE) --top oba_slice_scan_tb -f $(BAD_ENABLE_DIR)/chains.args \
	  $(CELL_MODELS) $(SLICE_MODELS) $(BAD_ENABLE_DIR)/slice_live_enable.v tb/oba_scan_shift.sv tb/oba_slice_scan_tb.sv)

sim-netlist-bad: $(CELL_MODELS) sim-scan-bad
	@$(call need_file,$(SLICE_NETLIST),slice netlist)
	rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)

	python3 scripts/scan_chains.py $(SLICE_NETLIST) --chains 4 --plusargs $(BAD_DIR)/chains.args > $(BAD_DIR)/trace.log
	python3 scripts/scan_chains.py $(SLICE_NETLIST) --break-chain 1 --output $(BAD_DIR)/slice_broken.v
	@$(call netsim_bad,$(BAD_DIR)/trace_broken.log,^SCAN FAIL.*forks,\
	  python3 scripts/scan_chains.py $(BAD_DIR)/slice_broken.v --chains 4)
	@$(call netsim_bad,$(BAD_DIR)/scan_broken.log,^SCAN FAIL,\
	  $(POPPY_GATE) --top oba_slice_scan_tb -f $(BAD_DIR)/chains.args \
	  $(CELL_MODELS) $(SLICE_MODELS) $(BAD_DIR)/slice_broken.v tb/oba_scan_shift.sv tb/oba_slice_scan_tb.sv)
	grep -m3 "^SCAN chain 1" $(BAD_DIR)/scan_broken.log

	$(SLICE_BENCH) +ram_fault=fakeram_256x128 > $(BAD_DIR)/bist_fault.log 2>&1; \
	  if grep -q "bist_fail 0" $(BAD_DIR)/bist_fault.log || ! grep -q "bist_fail 1" $(BAD_DIR)/bist_fault.log; then \
	    echo "BAD CASE NOT CAUGHT: $(BAD_DIR)/bist_fault.log"; exit 1; fi; \
	  echo "bist_fault.log: failed as expected: $$(grep -m1 'bist_fail' $(BAD_DIR)/bist_fault.log)"

	sed -E 's/\.res_valid( *)\(queue_res_valid\)/.res_valid\1()/' rtl/slice/oba_slice.sv > $(BAD_DIR)/oba_slice.sv
	! cmp -s rtl/slice/oba_slice.sv $(BAD_DIR)/oba_slice.sv
	@$(call netsim_bad,$(BAD_DIR)/xcheck_slice.log,XCHECK .*res_valid is,\
	  $(POPPY) --top oba_slice_xcheck_tb $(filter-out rtl/slice/oba_slice.sv,$(NETSIM_SLICE_RTL)) \
	  $(BAD_DIR)/oba_slice.sv $(SLICE_MODELS) $(CELL_MODELS) tb/oba_slice_xcheck_tb.sv)
	grep -q "^XCHECK FAIL" $(BAD_DIR)/xcheck_slice.log

	sed -E 's/\.apb_pslverr( *)\(apb_pslverr\)/.apb_pslverr\1()/' rtl/top/oba_top.sv > $(BAD_DIR)/oba_top.sv
	! cmp -s rtl/top/oba_top.sv $(BAD_DIR)/oba_top.sv
	@$(call netsim_bad,$(BAD_DIR)/xcheck_top.log,XCHECK .*apb_pslverr is,\
	  $(POPPY) --top oba_top_xcheck_tb $(filter-out rtl/top/oba_top.sv,$(NETSIM_TOP_RTL)) \
	  $(BAD_DIR)/oba_top.sv $(TOP_MODELS) $(CELL_MODELS) tb/oba_top_xcheck_tb.sv)
	grep -q "^XCHECK FAIL" $(BAD_DIR)/xcheck_top.log
	@echo "Every bad case failed as expected"
