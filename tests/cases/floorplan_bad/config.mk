# ----------------------------------------------------------------------
# config.mk    Slice settings with wrong floorplan targets
# ----------------------------------------------------------------------

export DESIGN_NAME       = oba_slice
export CORE_UTILIZATION  = 60
export CORE_ASPECT_RATIO = 2
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
