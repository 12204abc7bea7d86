# ----------------------------------------------------------------------
# eco.mk    Release 1.1: patched tree, synthesis and functional ECO
# ----------------------------------------------------------------------

# Release 1.1 is release 1.0 with eco/release_1_1.patch. The patch is
# applied to a copy of the sources in the build folder, the copy is
# synthesized with the top's settings, and the difference between the two
# netlists is laid into the routed release 1.0 database.
ECO_PATCH    = eco/release_1_1.patch
ECO_DIR      = $(FLOW_BUILD)/eco
ECO_TREE     = $(ECO_DIR)/tree
ECO_SYNTH    = $(ECO_DIR)/synth
ECO_TOP_DIR  = $(FLOW_BUILD)/eco_top
ECO_SOURCES  = $(shell find rtl tb model tests -type f 2>/dev/null | sort)
ECO_TOP_RTL  = $(patsubst %,$(ECO_TREE)/%,$(TOP_RTL))

.PHONY: eco-tree eco-synth eco-edits eco-functional eco-timing eco-final eco-gds

# ====================================================================
# Patched tree
# ====================================================================

$(ECO_DIR)/tree.stamp: $(ECO_PATCH) $(ECO_SOURCES)
	$(STAMP) $@ $(ECO_TREE)/applied -- $^

$(ECO_TREE)/applied: $(ECO_DIR)/tree.stamp
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	cp -r rtl tb model tests $(ECO_TREE)/
	patch -p1 -s -d $(ECO_TREE) < $(ECO_PATCH)
	touch $@

eco-tree: $(ECO_TREE)/applied

# ====================================================================
# Synthesis of release 1.1
# ====================================================================

$(ECO_SYNTH)/inputs.stamp: $(ECO_TREE)/applied tools/synth_top.tcl constraints/oba_top_func.sdc \
                           constraints/oba_top_common.sdc
	$(STAMP) $@ -- tools/synth_top.tcl constraints/oba_top_func.sdc constraints/oba_top_common.sdc \
	  $(ECO_TOP_RTL)

$(ECO_SYNTH)/oba_top.v: $(ECO_SYNTH)/inputs.stamp
	mkdir -p $(ECO_SYNTH)
	gatesyn tools/synth_top.tcl $(ECO_SYNTH) $(FLOW_THREADS) constraints/oba_top_func.sdc \
	  $(ECO_TOP_RTL) > $(ECO_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]" $(ECO_SYNTH)/synth.log

eco-synth: $(ECO_SYNTH)/oba_top.v

# ====================================================================
# Netlist edits
# ====================================================================

ECO_LEFS = $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(PLATFORM_LEF)/fakeram7_256x32.lef $(PLATFORM_LEF)/fakeram7_2048x39.lef \
           $(SLICE_DIR)/views/oba_slice.lef
ECO_LIBS = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

$(ECO_DIR)/edits.tcl: $(ECO_SYNTH)/oba_top.v $(SYNTH_DIR)/top/oba_top.v $(TOP_DIR)/6_final.v scripts/eco_compare.py
	python3 scripts/eco_compare.py --old $(SYNTH_DIR)/top/oba_top.v --new $(ECO_SYNTH)/oba_top.v \
	  --routed $(TOP_DIR)/6_final.v $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBS)) \
	  --tcl $@.part --summary $(ECO_DIR)/edits.json
	mv $@.part $@

eco-edits: top-gds $(ECO_DIR)/edits.tcl

# ====================================================================
# Functional ECO, timing ECO, final database and GDS
# ====================================================================

# The stages run in their own results folder on the layout tool, with the
# top's back-end settings. The functional ECO writes the routed and
# filled database that the timing ECO reads.
ECO_BACK = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/oba_top_eco/backend.mk \
             RESULTS_DIR=$(ECO_TOP_DIR) LOG_DIR=$(ECO_TOP_DIR)/logs \
             REPORTS_DIR=$(ECO_TOP_DIR)/reports OBJECTS_DIR=$(ECO_TOP_DIR)/objects \
             SYNTH_NETLIST_FILES=$(ECO_SYNTH)/oba_top.v PNR_AIM=1

$(ECO_TOP_DIR)/functional.stamp: $(ECO_DIR)/edits.tcl $(TOP_DIR)/6_final.odb flow/eco/functional_eco.tcl \
                                 flow/oba_top/backend.mk flow/oba_top_eco/backend.mk
	$(STAMP) $@ $(ECO_TOP_DIR)/5_3_fillcell.odb -- $^

$(ECO_TOP_DIR)/5_3_fillcell.odb: $(ECO_TOP_DIR)/functional.stamp
	mkdir -p $(ECO_TOP_DIR)/logs $(ECO_TOP_DIR)/reports $(ECO_TOP_DIR)/objects
	cp $(TOP_DIR)/5_route.sdc $(ECO_TOP_DIR)/5_route.sdc
	$(ECO_BACK) run RUN_SCRIPT=$(PROJECT)/flow/eco/functional_eco.tcl RUN_LOG_NAME_STEM=5_3_functional_eco
	test -f $@

eco-functional: eco-edits $(ECO_TOP_DIR)/5_3_fillcell.odb
	cat $(ECO_TOP_DIR)/reports/5_3_functional_eco.txt | head -12

$(ECO_TOP_DIR)/5_route.odb: $(ECO_TOP_DIR)/5_3_fillcell.odb flow/common/eco.tcl
	rm -f $(ECO_TOP_DIR)/reports/5_4_eco.txt
	$(ECO_BACK) run RUN_SCRIPT=$(PROJECT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(ECO_TOP_DIR)/reports/5_4_eco.txt

eco-timing: eco-functional $(ECO_TOP_DIR)/5_route.odb
	cat $(ECO_TOP_DIR)/reports/5_4_eco.txt

$(ECO_TOP_DIR)/6_final.def: $(ECO_TOP_DIR)/5_route.odb flow/common/final_timing.tcl
	$(ECO_BACK) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	QT_QPA_PLATFORM=offscreen $(ECO_BACK) run OPENROAD_EXE=$(OPENROAD) \
	  RUN_SCRIPT=$(PROJECT)/flow/common/picture_routed.tcl RUN_LOG_NAME_STEM=picture_routed

eco-final: eco-timing $(ECO_TOP_DIR)/6_final.def
	cat $(ECO_TOP_DIR)/reports/6_final_figures.txt

$(ECO_TOP_DIR)/6_final.gds: $(ECO_TOP_DIR)/6_final.def $(SLICE_DIR)/6_final.gds
	$(ECO_BACK) do-gds

eco-gds: eco-final $(ECO_TOP_DIR)/6_final.gds
