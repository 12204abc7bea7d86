# ----------------------------------------------------------------------
# flow.mk    Synthesis, layout and CI targets
# ----------------------------------------------------------------------

FLOW_THREADS ?= 6
PROJECT      := $(CURDIR)
FLOW_BUILD   := $(PROJECT)/build
LAYPNR       := /usr/local/bin/laypnr
OPENROAD     := openroad

# RTL as the design descriptions list it
design_files = $(foreach pattern,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))"),$(sort $(wildcard $(pattern))))

SLICE_RTL ?= $(call design_files,oba_slice)
TOP_RTL   ?= $(call design_files,oba_top)

.PHONY: synth-slice synth-top synth-modules slice-floorplan slice-place top-floorplan top-place \
        slice-orfs top-orfs slice-abstract top-floorplan-check pictures early-views \
        ci-flow ci-equivalence ci-floorplan ci-floorplan-bad

# ====================================================================
# Synthesis
# ====================================================================

SYNTH_DIR := $(FLOW_BUILD)/synth

# Stamps move only when their inputs' content changes (scripts/content_stamp.sh).
STAMP = scripts/content_stamp.sh

$(SYNTH_DIR)/slice/inputs.stamp: tools/synth_slice.tcl $(SLICE_RTL) constraints/oba_slice_func.sdc constraints/oba_slice_ports.sdc
	$(STAMP) $@ -- $^

$(SYNTH_DIR)/top/inputs.stamp: tools/synth_top.tcl $(TOP_RTL) constraints/oba_top_func.sdc constraints/oba_top_common.sdc
	$(STAMP) $@ -- $^

$(SYNTH_DIR)/slice/oba_slice.v: $(SYNTH_DIR)/slice/inputs.stamp
	mkdir -p $(SYNTH_DIR)/slice
	gatesyn tools/synth_slice.tcl $(SYNTH_DIR)/slice $(FLOW_THREADS) constraints/oba_slice_func.sdc \
	  $(SLICE_RTL) > $(SYNTH_DIR)/slice/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/slice/synth.log; exit 1)
	grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/slice/synth.log

$(SYNTH_DIR)/top/oba_top.v: $(SYNTH_DIR)/top/inputs.stamp
	mkdir -p $(SYNTH_DIR)/top
	gatesyn tools/synth_top.tcl $(SYNTH_DIR)/top $(FLOW_THREADS) constraints/oba_top_func.sdc \
	  $(TOP_RTL) > $(SYNTH_DIR)/top/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/top/synth.log; exit 1)
	grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/top/synth.log

synth-slice: $(SYNTH_DIR)/slice/oba_slice.v
synth-top: $(SYNTH_DIR)/top/oba_top.v

# Cell counts of each unit, from a second synthesis with every module
# kept. Its netlist is not used by the flow.
synth-modules:
	mkdir -p $(SYNTH_DIR)/modules
	gatesyn tools/synth_modules.tcl oba_slice $(SYNTH_DIR)/modules/slice $(FLOW_THREADS) \
	  constraints/oba_slice_func.sdc $(SLICE_RTL) > $(SYNTH_DIR)/modules/slice.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/modules/slice.log; exit 1)
	gatesyn tools/synth_modules.tcl oba_top $(SYNTH_DIR)/modules/top $(FLOW_THREADS) \
	  constraints/oba_top_func.sdc $(TOP_RTL) > $(SYNTH_DIR)/modules/top.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/modules/top.log; exit 1)
	grep -h -E "FLOW-040" $(SYNTH_DIR)/modules/slice.log $(SYNTH_DIR)/modules/top.log

# ====================================================================
# Layout through placement
# ====================================================================

# The flow's own synthesis step is skipped: its netlist and constraint
# files are written here and passed with -o, so that make does not remake
# them. A new netlist or SDC removes 1_synth, and the stages behind it
# follow. Hooks that the flow does not track remove their own stage.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) SKIP_REPORT_METRICS=1

define layout_level
$(1)_DIR  := $(FLOW_BUILD)/$(2)
$(1)_ORFS  = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/$(3)/config.mk \
               RESULTS_DIR=$$($(1)_DIR) LOG_DIR=$$($(1)_DIR)/logs \
               REPORTS_DIR=$$($(1)_DIR)/reports OBJECTS_DIR=$$($(1)_DIR)/objects \
               SYNTH_NETLIST_FILES=$(SYNTH_DIR)/$(2)/$(3).v \
               -o $$($(1)_DIR)/1_2_yosys.v -o $$($(1)_DIR)/1_2_yosys.sdc

$$($(1)_DIR)/netlist.stamp: $(SYNTH_DIR)/$(2)/$(3).v $(wildcard constraints/$(3)_*.sdc)
	$(STAMP) $$@ $$($(1)_DIR)/1_synth.odb -- $$^

$$($(1)_DIR)/1_2_yosys.v: $$($(1)_DIR)/netlist.stamp
	cp $(SYNTH_DIR)/$(2)/$(3).v $$@

$$($(1)_DIR)/1_2_yosys.sdc: $$($(1)_DIR)/netlist.stamp
	echo "source $(PROJECT)/constraints/$(3)_func.sdc" > $$@

$$($(1)_DIR)/floorplan.hooks: flow/$(3)/config.mk flow/common/scan_swap.tcl \
                              flow/common/clock_domain.tcl flow/$(3)/macros.tcl flow/$(3)/pins.tcl \
                              flow/$(3)/pdn.tcl flow/common/tapcell.tcl
	$(STAMP) $$@ $$($(1)_DIR)/2_1_floorplan.odb -- $$^

$$($(1)_DIR)/place.hooks: flow/common/scan_stitch.tcl flow/common/clock_domain.tcl
	$(STAMP) $$@ $$($(1)_DIR)/3_3_place_gp.odb -- $$^

$(1)_INPUTS = $$($(1)_DIR)/1_2_yosys.v $$($(1)_DIR)/1_2_yosys.sdc \
              $$($(1)_DIR)/floorplan.hooks $$($(1)_DIR)/place.hooks
endef

$(eval $(call layout_level,SLICE,slice,oba_slice))
$(eval $(call layout_level,TOP,top,oba_top))

# Stage databases also go out as DEF, for the sign-off command and for
# pictures in the open tools, which cannot read the layout tool's .odb.
write_def = ODB_FILE=$(1).odb DEF_FILE=$(1).def $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) \
              $(FLOW_HOME)/scripts/write_def.tcl > $(1).def.log 2>&1

slice-floorplan: $(SLICE_INPUTS)
	$(SLICE_ORFS) floorplan
	$(call write_def,$(SLICE_DIR)/2_floorplan)

slice-place: $(SLICE_INPUTS)
	$(SLICE_ORFS) place
	$(call write_def,$(SLICE_DIR)/2_floorplan)
	$(call write_def,$(SLICE_DIR)/3_place)
	$(SLICE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

# Any stage of the flow by name, such as STEP=do-2_4_floorplan_pdn
slice-orfs: $(SLICE_INPUTS)
	$(SLICE_ORFS) $(STEP)

# The top places each slice by the abstract of the placed slice: a LEF of
# its outline, pins and blockages, and a slow-corner timing model. A new
# abstract removes the top's floorplan through its hooks stamp.
slice-abstract: slice-place
	for view in slow:WC typ:TC fast:BC; do \
	  corner=$${view%%:*}; \
	  if [ ! -f $(SLICE_DIR)/oba_slice_$$corner.lib -o $(SLICE_DIR)/3_place.odb -nt $(SLICE_DIR)/oba_slice_$$corner.lib ]; then \
	    $(SLICE_ORFS) run CORNER=$${view##*:} VIEW_CORNER=$$corner RUN_SCRIPT=$(PROJECT)/flow/common/write_abstract.tcl \
	      RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	  fi; \
	done

top-floorplan: $(TOP_INPUTS)
	$(TOP_ORFS) floorplan
	$(call write_def,$(TOP_DIR)/2_floorplan)

top-place: $(TOP_INPUTS)
	$(TOP_ORFS) place
	$(call write_def,$(TOP_DIR)/2_floorplan)
	$(call write_def,$(TOP_DIR)/3_place)
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

top-orfs: $(TOP_INPUTS)
	$(TOP_ORFS) $(STEP)

# ====================================================================
# Pictures
# ====================================================================

# The open tool draws the placed DEF, with the supply grid left out.
pictures:
	QT_QPA_PLATFORM=offscreen $(SLICE_ORFS) run OPENROAD_EXE=$(OPENROAD) \
	  RUN_SCRIPT=$(PROJECT)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run OPENROAD_EXE=$(OPENROAD) \
	  RUN_SCRIPT=$(PROJECT)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture

# ====================================================================
# Equivalence of the placed slice
# ====================================================================

# The checker refuses paths through a link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below.
# Scan is held off and scan_out leaves both sides. The proof starts from
# four cycles of reset, as the slice needs. The reference holds an x where
# a three-entry FIFO is read past its end, and any value may stand there.
EQ_DIR   = $(realpath $(FLOW_BUILD))/slice/eqcheck
LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS  = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
           $(LIB_DIR)/fakeram_256x128.lib
comma := ,

ci-equivalence: slice-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/common/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top oba_slice --remove-port scan_out -o $(EQ_DIR)/in/reference.v \
	  --findings $(EQ_DIR)/in/findings.txt $(addprefix --lib ,$(EQ_LIBS)) $(SLICE_RTL) \
	  > $(EQ_DIR)/ref.log 2>&1 || (tail -20 $(EQ_DIR)/ref.log; exit 1)
	python3 tools/strip_scan_outputs.py $(SLICE_DIR)/3_place.v $(EQ_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/slice/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/placed.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'oba_slice'" \
	  "verilog_design2_top: 'oba_slice'" \
	  "liberty_files: [$(subst $() $(),$(comma) ,$(strip $(EQ_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['core_clk']" \
	  "constants: {scan_en: 0}" \
	  "reset: {core_rst_n: 0}" \
	  "reset_cycles: 4" \
	  "hints: ['in/stages']" \
	  "threads: $(FLOW_THREADS)" \
	  "budget_wall_s: 900" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "Equivalence of the placed slice not proved (exit $$status)"; exit 1; fi

# ====================================================================
# Floorplan and scan checks
# ====================================================================

PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS    = $(foreach vt,R L SL,--lef $(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
check_floorplan = python3 scripts/check_floorplan.py --interface doc/interface.rst $(CELL_LEFS)

ci-floorplan: slice-place
	$(check_floorplan) --level oba_slice --def $(SLICE_DIR)/3_place.def \
	  --config flow/oba_slice/config.mk --limits signoff/oba_slice.limits.toml \
	  --lef $(PLATFORM_LEF)/fakeram_256x128.lef

# The bad floorplan must fail, and with each of its listed faults.
ci-floorplan-bad:
	mkdir -p $(SLICE_DIR)
	$(check_floorplan) --level oba_slice --def tests/cases/floorplan_bad/oba_slice.def \
	  --config tests/cases/floorplan_bad/config.mk --limits signoff/oba_slice.limits.toml \
	  --lef $(PLATFORM_LEF)/fakeram_256x128.lef > $(SLICE_DIR)/floorplan_bad.log; \
	  status=$$?; cat $(SLICE_DIR)/floorplan_bad.log; \
	  if [ $$status -eq 0 ]; then echo "The bad floorplan passed the check"; exit 1; fi
	grep -v -e '^#' -e '^$$' tests/cases/floorplan_bad/expected_faults.txt | while read -r fault; do \
	  grep -qF -- "$$fault" $(SLICE_DIR)/floorplan_bad.log || { echo "Fault not reported: $$fault"; exit 1; }; \
	done

top-floorplan-check: top-place
	$(check_floorplan) --level oba_top --def $(TOP_DIR)/3_place.def \
	  --config flow/oba_top/config.mk --limits signoff/oba_top.limits.toml \
	  --lef $(PLATFORM_LEF)/fakeram7_256x32.lef --lef $(PLATFORM_LEF)/fakeram7_2048x39.lef \
	  --lef $(SLICE_DIR)/views/oba_slice.lef

# ====================================================================
# Views for the early sign-off runs
# ====================================================================

# The slice's early run reads its placed DEF, the top's its synthesized
# netlist.
early-views: slice-place synth-top
	@echo "slice: $(SLICE_DIR)/3_place.def"
	@echo "top:   $(SYNTH_DIR)/top/oba_top.v"

# ====================================================================
# CI
# ====================================================================

# The slice from synthesis through global placement; fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply.
ci-flow: slice-place
	@if grep -E "\\[WARNING STA-[0-9]+\\] .*(not found|does nothing)" \
	     $(SLICE_DIR)/logs/1_synth.log $(SLICE_DIR)/logs/check_placed.log; then \
	  echo "Constraints name objects that do not exist"; exit 1; fi

# ====================================================================
# From clock tree to GDS
# ====================================================================

# The stages behind placement read backend.mk, which adds corners, hooks
# and fill to the placement settings, and the layout tool aims its
# repairs at the sign-off timer (PNR_AIM). A new netlist reruns
# placement first, and every stage behind it follows. Hook stamps remove
# the first stage that a changed script runs in.
define backend_level
$(1)_BACK = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/$(3)/backend.mk \
              RESULTS_DIR=$$($(1)_DIR) LOG_DIR=$$($(1)_DIR)/logs \
              REPORTS_DIR=$$($(1)_DIR)/reports OBJECTS_DIR=$$($(1)_DIR)/objects \
              SYNTH_NETLIST_FILES=$(SYNTH_DIR)/$(2)/$(3).v \
              -o $$($(1)_DIR)/1_2_yosys.v -o $$($(1)_DIR)/1_2_yosys.sdc \
              PNR_AIM=1

$$($(1)_DIR)/cts.hooks: flow/$(3)/backend.mk flow/common/cts_prepare.tcl \
                        flow/common/cts_repair.tcl flow/common/stage_figures.tcl
	$(STAMP) $$@ $$($(1)_DIR)/4_1_cts.odb -- $$^

$$($(1)_DIR)/route.hooks: flow/common/global_route_check.tcl flow/common/detail_route_check.tcl
	$(STAMP) $$@ $$($(1)_DIR)/5_1_grt.odb -- $$^

$$($(1)_DIR)/final.hooks: flow/common/final_timing.tcl
	$(STAMP) $$@ $$($(1)_DIR)/logs/6_report.log -- $$^

$$($(1)_DIR)/eco.hooks: flow/$(3)/backend.mk flow/common/eco.tcl $(wildcard constraints/$(3)_*.sdc)
	$(STAMP) $$@ $$($(1)_DIR)/reports/5_4_eco.txt -- $$^

$(2)-cts: $(2)-place $$($(1)_DIR)/cts.hooks
	$$($(1)_BACK) cts

# Global routing stops on overflow and on a setup miss of over a tenth of
# the period, before detailed routing starts.
$(2)-route: $(2)-cts $$($(1)_DIR)/route.hooks
	$$($(1)_BACK) route
	grep -h -E "^5_(1_grt|2_route):" $$($(1)_DIR)/logs/5_1_grt.log $$($(1)_DIR)/logs/5_2_route.log

# The post-route ECO reads the routed and filled database and writes
# 5_route.odb over the flow's copy, so the final stages start from it.
# It runs again when that database or its stamp is newer than its report.
$(2)-eco: $(2)-route $$($(1)_DIR)/eco.hooks
	if [ ! -f $$($(1)_DIR)/reports/5_4_eco.txt -o \
	     $$($(1)_DIR)/5_3_fillcell.odb -nt $$($(1)_DIR)/reports/5_4_eco.txt ]; then \
	  rm -f $$($(1)_DIR)/reports/5_4_eco.txt; \
	  $$($(1)_BACK) run RUN_SCRIPT=$(PROJECT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco || exit 1; \
	  test -f $$($(1)_DIR)/reports/5_4_eco.txt; fi
	cat $$($(1)_DIR)/reports/5_4_eco.txt

# Final database, DEF and SPEF, and a picture of the routed level
$(2)-final: $(2)-eco $$($(1)_DIR)/final.hooks
	$$($(1)_BACK) $$($(1)_DIR)/logs/6_report.log $$($(1)_DIR)/6_final.sdc
	if [ ! -f $$($(1)_DIR)/6_final.png -o $$($(1)_DIR)/6_final.def -nt $$($(1)_DIR)/6_final.png ]; then \
	  QT_QPA_PLATFORM=offscreen $$($(1)_BACK) run OPENROAD_EXE=$(OPENROAD) \
	    RUN_SCRIPT=$(PROJECT)/flow/common/picture_routed.tcl RUN_LOG_NAME_STEM=picture_routed; fi
	cat $$($(1)_DIR)/reports/6_final_figures.txt

# The stream merge reads the DEF with the kit's layer map. Memories have
# no layout in the kit and stay empty cells.
$(2)-gds: $(2)-final
	if [ ! -f $$($(1)_DIR)/6_final.gds -o $$($(1)_DIR)/6_final.def -nt $$($(1)_DIR)/6_final.gds \
	     -o $(SLICE_DIR)/6_final.gds -nt $$($(1)_DIR)/6_final.gds ]; then \
	  $$($(1)_BACK) do-gds; fi
endef

$(eval $(call backend_level,SLICE,slice,oba_slice))
$(eval $(call backend_level,TOP,top,oba_top))

.PHONY: slice-cts slice-route slice-eco slice-final slice-gds slice-views slice-signoff \
        top-cts top-route top-eco top-final top-gds top-signoff signoff

# One Liberty view per corner, each in a session of its own, and the LEF
# abstract, in build/slice/views.
SLICE_VIEW_CORNERS = slow:WC typ:TC fast:BC

slice-views: slice-final
	for view in $(SLICE_VIEW_CORNERS); do \
	  corner=$${view%%:*}; \
	  if [ ! -f $(SLICE_DIR)/views/oba_slice_$$corner.lib -o \
	       $(SLICE_DIR)/6_final.odb -nt $(SLICE_DIR)/views/oba_slice_$$corner.lib -o \
	       flow/common/write_views.tcl -nt $(SLICE_DIR)/views/oba_slice_$$corner.lib ]; then \
	    $(SLICE_BACK) run CORNERS= CORNER=$${view##*:} VIEW_CORNER=$$corner \
	      RUN_SCRIPT=$(PROJECT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	  fi; \
	done

# The top is laid out on the routed slice's views and stream. New views
# remove the top's floorplan through its hooks stamp.
$(TOP_DIR)/floorplan.hooks: $(wildcard $(SLICE_DIR)/views/oba_slice.lef $(SLICE_DIR)/views/oba_slice_*.lib)
top-floorplan top-place top-orfs: slice-views slice-gds

# A whole sign-off run takes most of the machine's memory: one at a time,
# the slice first, since the top's run reads the slice's verdict. The top
# runs the slice only when no slice report exists, so that make signoff
# runs it once. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

slice-signoff: slice-gds slice-views
	signoff run signoff/oba_slice.toml -j $(FLOW_THREADS) $(SIGNOFF_ARGS) --out $(FLOW_BUILD)/slice_signoff

$(FLOW_BUILD)/slice_signoff/report.json:
	$(MAKE) --no-print-directory slice-signoff || test -f $@

top-signoff: top-gds | $(FLOW_BUILD)/slice_signoff/report.json
	signoff run signoff/oba_top.toml -j $(FLOW_THREADS) $(SIGNOFF_ARGS) --out $(FLOW_BUILD)/top_signoff
