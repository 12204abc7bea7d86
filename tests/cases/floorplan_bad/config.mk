# ----------------------------------------------------------------------
# config.mk    Slice settings with wrong floorplan targets
# ----------------------------------------------------------------------

# The frozen outline of the real slice, which the bad DEF's smaller die
# and rows do not match, and a utilization left in beside it.
export DESIGN_NAME       = oba_slice
export DIE_AREA          = 0 0 107.244 210.330
export CORE_AREA         = 2.160 2.160 105.084 208.170
export CORE_UTILIZATION  = 60
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
