# ----------------------------------------------------------------------
# views.mk    Hand-off views and their timing, by the layout tool
# ----------------------------------------------------------------------

VIEWS_TOOL    := /usr/local/bin/laypnr
VIEWS_THREADS ?= 2
VIEW_CORNERS  ?= SS TT FF
VIEW_MODES    ?= func shift bist
NLDM_DIR      := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Final databases and the sign-off runs' parasitics
VIEW_SLICE_ODB   ?= $(HANDOFF_BUILD)/slice/6_final.odb
VIEW_TOP_ODB     ?= $(HANDOFF_BUILD)/top/6_final.odb
VIEW_SLICE_SPEF  ?= $(HANDOFF_BUILD)/slice_signoff/parasitics
VIEW_TOP_SPEF    ?= $(HANDOFF_BUILD)/top_signoff/parasitics
VIEW_SLICE_LIBS   = $(NLDM_DIR)/fakeram_256x128.lib
VIEW_TOP_LIBS     = $(NLDM_DIR)/fakeram7_256x32.lib $(NLDM_DIR)/fakeram7_2048x39.lib

.PHONY: views-layout views-timing

# ====================================================================
# Liberty, LEF and constraints
# ====================================================================

# One session for each Liberty view of a mode and a corner (the LEF comes
# with the functional slow one) and one for each mode's constraints. The
# top's sessions read the slice's new view of their mode and corner, whose
# name the % stands for.
#   $(1) design   $(2) database   $(3) SPEF folder   $(4) libraries
define view_sessions
mkdir -p $(VIEW_DIR)/$(1)/logs; \
for task in $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),liberty:$(corner):$(mode))) \
            $(foreach mode,$(VIEW_MODES),sdc:SS:$(mode)); do \
  kind=$${task%%:*}; rest=$${task#*:}; corner=$${rest%%:*}; mode=$${rest#*:}; \
  library=$$(echo $$corner | sed 's/SS/slow/;s/TT/typ/;s/FF/fast/'); \
  [ $$mode = func ] || library=$${mode}_$$library; \
  log=$(VIEW_DIR)/$(1)/logs/$${kind}_$${corner}_$$mode.log; \
  VIEW_DESIGN=$(1) VIEW_TASK=$$kind VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_ODB=$(2) \
  VIEW_SPEF=$(3)/$$corner.spef VIEW_SDC=$(CURDIR)/constraints/$(1)_$$mode.sdc \
  VIEW_OUT=$(VIEW_DIR)/$(1) VIEW_LIBS="$(subst %,$$library,$(4))" \
    $(VIEWS_TOOL) -exit -no_init -threads $(VIEWS_THREADS) $(CURDIR)/flow/common/handoff_view.tcl \
    > $$log 2>&1 || { tail -20 $$log; echo "View session $$kind $$corner $$mode of $(1) failed"; exit 1; }; \
  grep -q "^VIEW DONE $(1) $$kind $$mode $$corner" $$log || { echo "View session $$kind $$corner $$mode of $(1) did not finish"; exit 1; }; \
done
endef

views-layout:
	@$(call view_sessions,oba_slice,$(VIEW_SLICE_ODB),$(VIEW_SLICE_SPEF),$(VIEW_SLICE_LIBS))
	@$(call view_sessions,oba_top,$(VIEW_TOP_ODB),$(VIEW_TOP_SPEF),\
	  $(VIEW_TOP_LIBS) $(VIEW_DIR)/oba_slice/oba_slice_%.lib)

# ====================================================================
# Top on the slice's views against flat timing
# ====================================================================

# Both through the flat timing script, per mode and corner, under the
# top's hand-off constraints of the mode: once with the four slices as
# netlists and parasitics, once with the slice's Liberty view of the mode
# and corner. The hand-off constraints hold the port budgets' reference
# registers as written for the top alone, so that both sessions count
# port paths from the same pin. Each session writes its boundary figures,
# which the view check compares.
VIEW_TIMING_DIR   = $(VIEW_DIR)/timing
VIEW_SLICE_NETLIST ?= $(HANDOFF_BUILD)/slice_signoff/layout/final.v
VIEW_TOP_NETLIST   ?= $(HANDOFF_BUILD)/top_signoff/layout/final.v
VIEW_INSTANCES      = u_slice0 u_slice1 u_slice2 u_slice3

views-timing:
	@status=0; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  library=$$(echo $$corner | sed 's/SS/slow/;s/TT/typ/;s/FF/fast/'); \
	  [ $$mode = func ] || library=$${mode}_$$library; \
	  blocks=""; for instance in $(VIEW_INSTANCES); do blocks="$$blocks $$instance $(VIEW_SLICE_SPEF)/$$corner.spef"; done; \
	  for kind in flat views; do \
	    out=$(VIEW_TIMING_DIR)/$$kind/$$mode/$$corner; rm -rf $$out && mkdir -p $$out; \
	    if [ $$kind = flat ]; then \
	      export FLAT_NETLISTS="$(VIEW_SLICE_NETLIST) $(VIEW_TOP_NETLIST)" FLAT_BLOCKS="$$blocks" \
	             FLAT_VIEW_LIBS= FLAT_VIEW_INSTANCES=; \
	    else \
	      export FLAT_NETLISTS="$(VIEW_TOP_NETLIST)" FLAT_BLOCKS= \
	             FLAT_VIEW_LIBS=$(VIEW_DIR)/oba_slice/oba_slice_$$library.lib FLAT_VIEW_INSTANCES="$(VIEW_INSTANCES)"; \
	    fi; \
	    FLAT_DESIGN=oba_top FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_SDC=$(VIEW_DIR)/oba_top/oba_top_$$mode.sdc FLAT_SPEF=$(VIEW_TOP_SPEF)/$$corner.spef FLAT_OUT=$$out \
	      $(VIEWS_TOOL) -exit -no_init -threads $(VIEWS_THREADS) $(CURDIR)/scripts/flat_timing.tcl \
	      > $$out/run.log 2>&1; \
	    result=$$?; \
	    echo "$$kind $$mode $$corner exit $$result: $$(grep -h -E '^FLAT-TIMING (PASS|FAIL)' $$out/run.log)"; \
	    if ! grep -q "^FLAT-TIMING own " $$out/run.log; then status=1; grep -h -E "ERROR|^Error" $$out/run.log; fi; \
	  done; \
	done; done; \
	exit $$status
