# ----------------------------------------------------------------------
# handoff.mk    IR maps and hand-off views of both levels
# ----------------------------------------------------------------------

.PHONY: ir-maps ir-maps-bad

# The maps and views are made from the files of a finished build. Point
# HANDOFF_BUILD at another build folder to make them from its files; the
# results always go to this checkout's build folder.
HANDOFF_BUILD ?= $(CURDIR)/build
HANDOFF_OUT   := $(CURDIR)/build
PLATFORM_LEF  ?= $(FLOW_HOME)/platforms/asap7/lef
MEMORY_LEFS   := $(foreach memory,fakeram_256x128 fakeram7_256x32 fakeram7_2048x39,$(PLATFORM_LEF)/$(memory).lef)

# ====================================================================
# IR maps
# ====================================================================

# One map per level and rail from the sign-off runs' own drop files. The
# script fails where a map's worst point is not the signed-off one, or
# where the two levels' drops add up to more than 3 % at 1.25 times the
# virus power. The pictures are committed under runs/pictures.
IR_SLICE_RUN ?= $(HANDOFF_BUILD)/slice_signoff
IR_TOP_RUN   ?= $(HANDOFF_BUILD)/top_signoff
IR_PICTURES  ?= runs/pictures
IR_DIR       := $(HANDOFF_OUT)/ir_maps

ir_maps = /usr/bin/python3 scripts/ir_maps.py $(addprefix --lef ,$(MEMORY_LEFS))

ir-maps:
	mkdir -p $(IR_DIR)
	$(ir_maps) --lef $(HANDOFF_BUILD)/slice/views/oba_slice.lef \
	  --level oba_slice $(IR_SLICE_RUN) $(IR_SLICE_RUN)/layout/final.def \
	  --level oba_top $(IR_TOP_RUN) $(IR_TOP_RUN)/layout/final.def \
	  --pictures $(IR_PICTURES) --table $(IR_DIR)/ir_table.txt

# Drop of the top with its bump grids moved from the assumed sites: half
# a pitch (25 um) in x, in y and in both, and a quarter pitch in y. Each
# phase runs the sign-off command's drop check alone, on a copy of the
# configuration that reads the moved sites; phases may run side by side
# (make -j2 ir-phases).
TOP_PHASES      ?= x25:25:0 y25:0:25 xy25:25:25 y12:0:12.5
TOP_PHASE_DIR   := $(HANDOFF_OUT)/ir_phases
TOP_PHASE_JOBS  ?= 3

.PHONY: ir-phases ir-phases-summary

ir-phases: $(foreach phase,$(TOP_PHASES),ir-phase-$(firstword $(subst :, ,$(phase))))
	$(MAKE) --no-print-directory ir-phases-summary

# Each phase's verdict and drops, from its run's report; a phase without
# a passed ir check fails the summary.
ir-phases-summary:
	status=0; \
	for phase in $(TOP_PHASES); do name=$${phase%%:*}; \
	  line=$$(grep -h -E '^(PASS|FAIL) +ir' $(TOP_PHASE_DIR)/$$name/run.log 2>/dev/null); \
	  echo "phase $$name: $${line:-no verdict}"; \
	  case "$$line" in PASS*) ;; *) status=1 ;; esac; \
	  /usr/bin/python3 -c "import json, sys; [print('  ' + i['name'] + ': ' + i['text']) \
	    for i in json.load(open(sys.argv[1]))['checks']['ir']['items']]" \
	    $(TOP_PHASE_DIR)/$$name/run/report.json || status=1; \
	done; exit $$status

ir-phase-%:
	offset=$(patsubst $*:%,%,$(filter $*:%,$(TOP_PHASES))); dir=$(TOP_PHASE_DIR)/$*; \
	test -n "$$offset" || { echo "no phase $*"; exit 1; }; \
	mkdir -p $$dir && \
	python3 scripts/bump_sites.py --def $(HANDOFF_BUILD)/top/6_final.def \
	  --macro-lef $(HANDOFF_BUILD)/slice/views/oba_slice.lef \
	  --phase-x $${offset%%:*} --phase-y $${offset#*:} --out $$dir/bumps.toml && \
	sed -e "s|signoff/oba_top_bumps.toml|$$dir/bumps.toml|" signoff/oba_top.toml > $$dir/oba_top.toml && \
	signoff run $$dir/oba_top.toml -j $(TOP_PHASE_JOBS) --only ir --out $$dir/run > $$dir/run.log 2>&1; \
	status=$$?; grep -h -E "^(PASS|FAIL) +ir" $$dir/run.log; exit $$status

# A run folder whose report gives another worst drop than its voltage
# file must fail.
IR_BAD := tests/cases/ir_maps_bad

ir-maps-bad:
	mkdir -p $(IR_DIR)/bad
	$(ir_maps) --expect-levels 1 --level oba_slice $(IR_BAD)/run $(IR_BAD)/oba_slice.def \
	  --pictures $(IR_DIR)/bad --table $(IR_DIR)/bad/ir_table.txt > $(IR_DIR)/bad/run.log 2>&1; \
	  status=$$?; cat $(IR_DIR)/bad/run.log; \
	  if [ $$status -eq 0 ]; then echo "The IR maps passed a report that disagrees with its files"; exit 1; fi
	grep -qF "oba_slice VSS: map differs from the sign-off figure: 0.40000 % against 0.5 %" $(IR_DIR)/bad/run.log

# ====================================================================
# Hand-off views
# ====================================================================

# Liberty, LEF and constraints come from the layout tool's sessions
# (tools/views.mk). The rest is copied or merged here: the final netlist
# and the sign-off extraction of each corner, and the GDS, into which the
# top's stream takes the routed slice's.
VIEW_DIR := $(HANDOFF_OUT)/views

.PHONY: views views-files views-check views-check-bad

views: views-layout views-files

views-files:
	mkdir -p $(VIEW_DIR)/oba_slice $(VIEW_DIR)/oba_top
	cp $(HANDOFF_BUILD)/slice_signoff/layout/final.v $(VIEW_DIR)/oba_slice/oba_slice.v
	cp $(HANDOFF_BUILD)/top_signoff/layout/final.v $(VIEW_DIR)/oba_top/oba_top.v
	for corner in SS TT FF; do \
	  cp $(HANDOFF_BUILD)/slice_signoff/parasitics/$$corner.spef $(VIEW_DIR)/oba_slice/oba_slice_$$corner.spef && \
	  cp $(HANDOFF_BUILD)/top_signoff/parasitics/$$corner.spef $(VIEW_DIR)/oba_top/oba_top_$$corner.spef || exit 1; \
	done
	cp $(HANDOFF_BUILD)/slice/6_final.gds $(VIEW_DIR)/oba_slice/oba_slice.gds
	/usr/bin/python3 scripts/merge_gds.py --top $(HANDOFF_BUILD)/top/6_final.gds \
	  --block $(HANDOFF_BUILD)/slice/6_final.gds --cell oba_slice --out $(VIEW_DIR)/oba_top/oba_top.gds

# ====================================================================
# Picture of the top's cells and clock tree
# ====================================================================

# The open tool draws the final DEF twice, with and without the clock
# nets; the script marks the difference and reduces the picture.
PICTURE_DIR  := $(HANDOFF_OUT)/pictures
PICTURE_LEFS  = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(MEMORY_LEFS) $(HANDOFF_BUILD)/slice/views/oba_slice.lef

.PHONY: picture-cells

picture-cells:
	mkdir -p $(PICTURE_DIR)
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(HANDOFF_BUILD)/top/6_final.def PICTURE_PIXELS=4000 \
	PICTURE_OUT=$(PICTURE_DIR)/oba_top QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads 1 -exit flow/common/picture_cells.tcl > $(PICTURE_DIR)/oba_top_cells.log 2>&1 \
	  || { tail -5 $(PICTURE_DIR)/oba_top_cells.log; exit 1; }
	/usr/bin/python3 scripts/cells_picture.py --cells $(PICTURE_DIR)/oba_top_cells.png \
	  --clock $(PICTURE_DIR)/oba_top_clock.png --out runs/pictures/oba_top_cells.png

# ====================================================================
# Picture of the whole block
# ====================================================================

# Drawn from the merged GDS of the views, so that it shows the slices as
# they are placed in the top.
.PHONY: picture-block

picture-block:
	/usr/bin/python3 scripts/block_picture.py --gds $(VIEW_DIR)/oba_top/oba_top.gds \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --out runs/pictures/oba_block_small.png

# ====================================================================
# Routed pictures
# ====================================================================

# Reduced copies of the pictures that the flow draws of each routed level
.PHONY: pictures-routed

pictures-routed:
	/usr/bin/python3 scripts/reduce_picture.py --picture $(HANDOFF_BUILD)/top/6_final.png \
	  --out runs/pictures/oba_top_routed.png --width 900
	/usr/bin/python3 scripts/reduce_picture.py --picture $(HANDOFF_BUILD)/slice/6_final.png \
	  --out runs/pictures/oba_slice_routed.png --width 500
	/usr/bin/python3 scripts/reduce_picture.py --picture $(HANDOFF_BUILD)/slice/6_final.png \
	  --out runs/pictures/oba_slice_routed_small.png --width 220

# ====================================================================
# Checks of the views
# ====================================================================

# Each LEF is held to its GDS and netlist, each Liberty view to the LEF
# and to the corner order, and the top timed on the slice's views to flat
# timing. A view may read at most 5 ps more optimistic than flat timing.
check_views = /usr/bin/python3 scripts/check_views.py
VIEW_TECH_LEF = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef

views-check: views-timing
	status=0; \
	$(check_views) --views $(VIEW_DIR) --level oba_slice --level oba_top --timing $(VIEW_TIMING_DIR) \
	  2>&1 | tee $(VIEW_DIR)/check.log; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	mkdir -p $(VIEW_DIR)/scratch; \
	/usr/bin/python3 scripts/view_wrapper.py --lef $(VIEW_DIR)/oba_top/oba_top.lef --cell oba_top \
	  --out $(VIEW_DIR)/scratch/oba_top_user.v || status=1; \
	for library in slow typ fast; do \
	  VIEW_DESIGN=oba_top VIEW_TECH_LEF=$(VIEW_TECH_LEF) VIEW_LEF=$(VIEW_DIR)/oba_top/oba_top.lef \
	  VIEW_LIB=$(VIEW_DIR)/oba_top/oba_top_$$library.lib VIEW_WRAPPER=$(VIEW_DIR)/scratch/oba_top_user.v \
	    openroad -no_splash -threads 1 -exit scripts/read_top_views.tcl > $(VIEW_DIR)/scratch/read_top_$$library.log 2>&1; \
	  grep -h "^TOP-VIEW" $(VIEW_DIR)/scratch/read_top_$$library.log; \
	  grep -q "^TOP-VIEW PASS" $(VIEW_DIR)/scratch/read_top_$$library.log || status=1; \
	done; \
	exit $$status

# Damaged copies of the slice's views and one optimistic timing figure
# must fail with each listed fault.
VIEWS_BAD     := tests/cases/views_bad
VIEWS_BAD_DIR := $(HANDOFF_OUT)/views_bad

views-check-bad: views-timing
	rm -rf $(VIEWS_BAD_DIR) && mkdir -p $(VIEWS_BAD_DIR)/oba_slice $(VIEWS_BAD_DIR)/timing
	ln -s $(VIEW_DIR)/oba_slice/oba_slice.gds $(VIEWS_BAD_DIR)/oba_slice/oba_slice.gds
	cp $(VIEW_DIR)/oba_slice/oba_slice.v $(VIEW_DIR)/oba_slice/oba_slice_slow.lib \
	  $(VIEW_DIR)/oba_slice/oba_slice_fast.lib $(VIEW_DIR)/oba_slice/oba_slice_shift_*.lib \
	  $(VIEW_DIR)/oba_slice/oba_slice_bist_*.lib $(VIEWS_BAD_DIR)/oba_slice/
	cp $(VIEW_DIR)/oba_slice/oba_slice_slow.lib $(VIEWS_BAD_DIR)/oba_slice/oba_slice_typ.lib
	/usr/bin/python3 $(VIEWS_BAD)/damage_lef.py $(VIEW_DIR)/oba_slice/oba_slice.lef $(VIEWS_BAD_DIR)/oba_slice/oba_slice.lef
	cp -r $(VIEW_TIMING_DIR)/flat $(VIEW_TIMING_DIR)/views $(VIEWS_BAD_DIR)/timing/
	sed -i -E 's/^own( +)([0-9.]+)/own\1999.0/' $(VIEWS_BAD_DIR)/timing/views/func/SS/summary.txt
	$(check_views) --views $(VIEWS_BAD_DIR) --level oba_slice --timing $(VIEWS_BAD_DIR)/timing \
	  > $(VIEWS_BAD_DIR)/check.log 2>&1; \
	  status=$$?; cat $(VIEWS_BAD_DIR)/check.log; \
	  if [ $$status -eq 0 ]; then echo "The damaged views passed the check"; exit 1; fi
	$(call expect_lines,$(VIEWS_BAD_DIR)/check.log,$(VIEWS_BAD)/expected_faults.txt)
