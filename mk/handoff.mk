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
