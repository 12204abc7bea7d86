# ----------------------------------------------------------------------
# backend.mk    Top settings from clock tree to GDS
# ----------------------------------------------------------------------

include $(dir $(DESIGN_CONFIG))config.mk

# ====================================================================
# Corners
# ====================================================================

# Each slice is timed by its own view of the corner. The top's memories
# have typical views only, which stand in at both corners.
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
              $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(SLICE_VIEWS)/oba_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(SLICE_VIEWS)/oba_slice_fast.lib

export TIMING_SDC = $(SDC_FILE)

# ====================================================================
# Clock tree
# ====================================================================

# The tree takes each slice's clock pin as a sink with the insertion
# delay of its view (about 300 ps at the slow corner), so the slices'
# registers and the top's own arrive together. Only the memories are
# held to the top's register tree by the check after the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(abspath flow/common/cts_prepare.tcl)
export POST_CTS_TCL           = $(abspath flow/common/cts_repair.tcl)
export MACRO_CLOCK_CHECK      = fakeram*

# The slice's tree settings, for the same 80 ps clock-path limit
CTS_BUFFERS = BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R \
              BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export CTS_ARGS = -repair_clock_nets -max_skew 50 -max_slew 60 -buf_list {$(CTS_BUFFERS)}

# Flat timing reads hold inside a slice a few ps worse than the slice's
# own run, and the slice views carry none of the top's wire coupling.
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
# mode and repaired to these margins (ps). Its result replaces
# 5_route.odb, from which the final stages follow. The hold aim stands
# 5 ps above the hand-off margin of 10 ps, since sign-off's timing of
# the routed top read a scan-in hop 1.4 ps worse than this stage's own
# timing did.
export ECO_MODES        = func shift bist
export ECO_INPUT        = 5_3_fillcell.odb
export ECO_OUTPUT       = 5_route.odb
export ECO_SETUP_MARGIN = 25
export ECO_HOLD_MARGIN  = 15

# ====================================================================
# Fill
# ====================================================================

override export FILL_CELLS = FILLERxp5_ASAP7_75t_R  FILLER_ASAP7_75t_R \
                             FILLERxp5_ASAP7_75t_L  FILLER_ASAP7_75t_L \
                             FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# ====================================================================
# Final database and GDS
# ====================================================================

# Static drop is judged at sign-off, fed at the bumps; the flow's own
# analysis, which also finds no resistance on M8 and M9, is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

export POST_FINAL_REPORT_TCL = $(abspath flow/common/final_timing.tcl)

# The slices' layout comes from the routed slice's stream.
export ADDITIONAL_GDS = $(abspath build/slice/6_final.gds)
