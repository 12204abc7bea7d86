# ----------------------------------------------------------------------
# backend.mk    Slice settings from clock tree to GDS
# ----------------------------------------------------------------------

# Placement keeps the settings of config.mk. The stages behind it read
# this file, which adds their own.
include $(dir $(DESIGN_CONFIG))config.mk

# ====================================================================
# Corners
# ====================================================================

# Every stage from the clock tree on times and repairs SS and FF
# together. The bank macro has a typical view only, which stands in at
# both corners under its own derate.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The flow drops SDC_FILE after placement; the post-tree hook reads the
# constraints again from this name.
export TIMING_SDC = $(SDC_FILE)

# ====================================================================
# Clock tree
# ====================================================================

# Port delays count from the mean clock arrival at the registers, so the
# repair behind the tree waits for the constraints to be read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(abspath flow/common/cts_prepare.tcl)
export POST_CTS_TCL           = $(abspath flow/common/cts_repair.tcl)
export MACRO_CLOCK_CHECK      = fakeram*

# The tree aims at 50 ps of skew against the 80 ps target, leaving room
# for routing. Its slew aim of 60 ps at the register pins leaves 20 ps
# under the SDC's 80 ps for the routed wires. Buffers below x8 are kept
# out of the tree: on long trunk wires they gave up to 108 ps at SS.
CTS_BUFFERS = BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R \
              BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export CTS_ARGS = -repair_clock_nets -max_skew 50 -max_slew 60 -buf_list {$(CTS_BUFFERS)}

# Hold inside a block reads 4 to 6 ps worse when the top times it flat,
# so the slice keeps a hold margin of its own.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 15

# ====================================================================
# Global and detailed routing
# ====================================================================

export POST_GLOBAL_ROUTE_TCL = $(abspath flow/common/global_route_check.tcl)
export POST_DETAIL_ROUTE_TCL = $(abspath flow/common/detail_route_check.tcl)

# ====================================================================
# Post-route ECO
# ====================================================================

# The routed and filled database is timed on extracted wires in every
# mode and repaired to the hand-off margins (ps). Its result replaces
# 5_route.odb, from which the final stages follow.

# Flat timing reads hold inside a slice 4 to 6 ps worse than the slice
# alone, so the slice's ECO aims 5 ps above the +10 ps hand-off margin.
export ECO_MODES        = func shift bist
export ECO_INPUT        = 5_3_fillcell.odb
export ECO_OUTPUT       = 5_route.odb
export ECO_SETUP_MARGIN = 25
export ECO_HOLD_MARGIN  = 15

# ====================================================================
# Fill
# ====================================================================

# Filler cells only: decap cells placed after routing can break the
# spacing to wires already there. Each threshold needs its own fillers,
# which continue its implant. The platform adds the decap cells to this
# list unless it is overridden.
override export FILL_CELLS = FILLERxp5_ASAP7_75t_R  FILLER_ASAP7_75t_R \
                             FILLERxp5_ASAP7_75t_L  FILLER_ASAP7_75t_L \
                             FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# ====================================================================
# Final database and GDS
# ====================================================================

# Static drop is judged at sign-off under the virus load; the flow's own
# analysis, with currents from default activity, is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

export POST_FINAL_REPORT_TCL = $(abspath flow/common/final_timing.tcl)
