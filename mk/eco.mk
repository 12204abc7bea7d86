# ----------------------------------------------------------------------
# eco.mk    Release 1.1 frozen table and CI checks
# ----------------------------------------------------------------------

.PHONY: eco-frozen check-eco-frozen ci-eco

ECO_FROZEN       = signoff/oba_top_eco_frozen.toml
ECO_REPORT       = $(FLOW_BUILD)/eco_top/reports/5_3_functional_eco.txt
eco_frozen_table = python3 scripts/eco_frozen.py --report $(ECO_REPORT) --start build/top/6_final.def

# The table of exceptions is written from the functional ECO's report and
# committed; the release 1.1 sign-off compares it with the run's own.
eco-frozen: eco-functional
	$(eco_frozen_table) --out $(ECO_FROZEN)

check-eco-frozen: eco-functional
	$(eco_frozen_table) --out $(FLOW_BUILD)/eco_top/oba_top_eco_frozen.toml
	diff $(ECO_FROZEN) $(FLOW_BUILD)/eco_top/oba_top_eco_frozen.toml

# CI applies the patch, runs the unit tests of the patched model, checks
# that the patched cases are what its generator writes, and runs the
# release 1.1 configuration's lock, design and bench groups.
ECO_CASES_CHECK = $(ECO_DIR)/cases_check

ci-eco: eco-tree
	cd $(ECO_TREE) && /usr/bin/python3 -m pytest -q tests
	rm -rf $(ECO_CASES_CHECK) && mkdir -p $(ECO_CASES_CHECK)
	cp -r $(ECO_TREE)/model $(ECO_TREE)/tests $(ECO_CASES_CHECK)/
	cd $(ECO_CASES_CHECK) && /usr/bin/python3 model/gen_cases.py > gen_cases.log
	diff -r -q $(ECO_TREE)/tests/cases $(ECO_CASES_CHECK)/tests/cases
	signoff run signoff/oba_top_eco.toml -j $(CORES) --only lock,design,bench --out $(BUILD)/ci/function/oba_top_eco

# ====================================================================
# Sign-off of release 1.1 and its own checks
# ====================================================================

# The release 1.1 top is judged by its own configuration, and by every
# own check of the top on its files. The own checks read a hand-off
# build folder whose top is the ECO's, beside the unchanged slice.
ECO_SIGNOFF  = $(FLOW_BUILD)/eco_top_signoff
ECO_HANDOFF  = $(FLOW_BUILD)/eco_handoff
ECO_OUT      = $(FLOW_BUILD)/eco_checks
ECO_PICTURES = runs/pictures/release_1_1

.PHONY: eco-signoff eco-handoff top-signoffs check-physical-eco flat-timing-eco sim-netlist-eco \
        ir-maps-eco views-eco views-check-eco picture-eco

# The release 1.1 run may take arguments of its own. A release run only
# compares with the record, so a configuration's figures are first
# recorded by a run without --release.
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

eco-signoff: eco-gds | $(FLOW_BUILD)/slice_signoff/report.json
	signoff run signoff/oba_top_eco.toml -j $(FLOW_THREADS) $(ECO_SIGNOFF_ARGS) --out $(ECO_SIGNOFF)

eco-handoff:
	mkdir -p $(ECO_HANDOFF)
	ln -sfn $(FLOW_BUILD)/slice $(ECO_HANDOFF)/slice
	ln -sfn $(FLOW_BUILD)/slice_signoff $(ECO_HANDOFF)/slice_signoff
	ln -sfn $(FLOW_BUILD)/eco_top $(ECO_HANDOFF)/top
	ln -sfn $(ECO_SIGNOFF) $(ECO_HANDOFF)/top_signoff

check-physical-eco:
	$(MAKE) --no-print-directory check-physical-top TOP_SIGNOFF=$(ECO_SIGNOFF) PHYSICAL_DIR=$(ECO_OUT)/physical

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_RUN=$(ECO_SIGNOFF) FLAT_DIR=$(ECO_OUT)/flat_timing

# Scan shift and the memory test on the ECO's netlist, with the release
# 1.1 testbench, and the four-state run of the release 1.1 RTL
sim-netlist-eco: eco-tree
	$(MAKE) --no-print-directory sim-scan-top sim-bist-top sim-xcheck-top NETSIM_DIR=$(ECO_OUT)/netlist_sim \
	  TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v NETSIM_TOP_RTL="$(ECO_TOP_RTL)" \
	  TOP_TB=$(ECO_TREE)/tb/oba_top_tb.sv TOP_XCHECK_TB=$(ECO_TREE)/tb/oba_top_xcheck_tb.sv

ir-maps-eco: eco-handoff
	mkdir -p $(ECO_PICTURES)
	$(MAKE) --no-print-directory ir-maps HANDOFF_BUILD=$(ECO_HANDOFF) HANDOFF_OUT=$(ECO_OUT) \
	  IR_PICTURES=$(ECO_PICTURES)

views-eco: eco-handoff
	$(MAKE) --no-print-directory views HANDOFF_BUILD=$(ECO_HANDOFF) HANDOFF_OUT=$(ECO_OUT)

views-check-eco: eco-handoff
	$(MAKE) --no-print-directory views-check HANDOFF_BUILD=$(ECO_HANDOFF) HANDOFF_OUT=$(ECO_OUT)

# Both tops are judged side by side on the finished layouts, each run
# with half the cores. The pair held up to 65 GB of memory and swap
# together in R16, so a 47 GB machine needs about 24 GB of swap beside it,
# on a disk that also keeps room for the planted faults' copies of the
# project (R16 left 49 GB free at the lowest). Nothing
# else may run beside the pair; TOP_PAIR_JOBS=1 runs them one after the
# other.
TOP_PAIR_THREADS ?= 7
TOP_PAIR_JOBS    ?= 2

top-signoffs: top-gds eco-gds | $(FLOW_BUILD)/slice_signoff/report.json
	$(MAKE) --no-print-directory -j$(TOP_PAIR_JOBS) top-signoff eco-signoff FLOW_THREADS=$(TOP_PAIR_THREADS)

# The top with the ECO's cells marked against the release database
picture-eco:
	mkdir -p $(ECO_PICTURES)
	/usr/bin/python3 scripts/eco_picture.py --start $(TOP_DIR)/6_final.def --final $(ECO_TOP_DIR)/6_final.def \
	  $(addprefix --lef ,$(ECO_LEFS)) --title "oba_top release 1.1" --out $(ECO_PICTURES)/oba_top_eco_cells.png

# ====================================================================
# Drop at other bump phases
# ====================================================================

# The ECO top's drop with the bump grids moved from the assumed sites:
# half a pitch (25 um) in x, in y and in both, and a quarter pitch in y.
# Each phase runs the sign-off command's drop check alone, on a copy of
# the configuration that reads the moved sites.
ECO_PHASES      ?= x25:25:0 y25:0:25 xy25:25:25 y12:0:12.5
ECO_PHASE_DIR    = build/eco_checks/phases
ECO_PHASE_JOBS  ?= 3

.PHONY: ir-phases-eco

ir-phases-eco:
	status=0; \
	for phase in $(ECO_PHASES); do \
	  name=$${phase%%:*}; offset=$${phase#*:}; dir=$(ECO_PHASE_DIR)/$$name; \
	  mkdir -p $$dir; \
	  python3 scripts/bump_sites.py --def $(ECO_TOP_DIR)/6_final.def --macro-lef $(SLICE_DIR)/views/oba_slice.lef \
	    --phase-x $${offset%%:*} --phase-y $${offset#*:} --out $$dir/bumps.toml || status=1; \
	  sed -e "s|signoff/oba_top_bumps.toml|$$dir/bumps.toml|" signoff/oba_top_eco.toml > $$dir/oba_top_eco.toml; \
	  signoff run $$dir/oba_top_eco.toml -j $(ECO_PHASE_JOBS) --only ir --out $$dir/run > $$dir/run.log 2>&1 || status=1; \
	  echo "phase $$name: $$(grep -h -E '^(PASS|FAIL) +ir' $$dir/run.log)"; \
	  grep -h -E "drop/(VDD|VSS)" $$dir/run.log; \
	done; \
	exit $$status
