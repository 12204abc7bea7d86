# ----------------------------------------------------------------------
# backend.mk    Release 1.1 top, functional ECO settings
# ----------------------------------------------------------------------

# The back-end settings of release 1.0 hold, post-route ECO margins too.
include $(dir $(DESIGN_CONFIG))../oba_top/backend.mk

# ====================================================================
# Functional ECO
# ====================================================================

# The routed release 1.0 database and the netlist edits of release 1.1.
# The new logic is repaired in function mode to 15 ps beyond the setup
# margin of the post-route ECO, which then sees it on all modes.
export ECO_START                   = $(abspath build/top/6_final.odb)
export ECO_EDITS                   = $(abspath build/eco/edits.tcl)
export ECO_FUNCTIONAL_OUTPUT       = 5_3_fillcell.odb
export ECO_FUNCTIONAL_SETUP_MARGIN = 40
