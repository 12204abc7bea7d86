# ----------------------------------------------------------------------
# config.mk    Slice layout settings
# ----------------------------------------------------------------------

export DESIGN_NAME     = oba_slice
export DESIGN_NICKNAME = oba_slice
export PLATFORM        = asap7

export VERILOG_FILES = $(sort $(wildcard $(abspath rtl/common)/*.sv $(abspath rtl/slice)/*.sv))
export SDC_FILE      = $(abspath constraints/oba_slice_func.sdc)

# ====================================================================
# Libraries
# ====================================================================

# The slow corner is timed and repaired through placement. RVT comes
# first, so taps, ties and fill are RVT cells.
export CORNER        = WC
export ASAP7_USE_VT  = RVT LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The platform sets this list after the design's settings, so it is
# overridden here. Flops without a scan twin stay barred for every
# resize after synthesis.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_* DFFLQx4_* DFFASRHQN*

# ====================================================================
# Floorplan
# ====================================================================

# Die and core as frozen from run R9, 1:2 at 52% utilization. The
# specification's floorplan section derives them.
export DIE_AREA  = 0 0 107.244 210.330
export CORE_AREA = 2.160 2.160 105.084 208.170

export POST_FLOORPLAN_TCL = $(abspath flow/common/scan_swap.tcl)
export IO_CONSTRAINTS     = $(abspath flow/oba_slice/pins.tcl)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ====================================================================
# Macros, taps and power grid
# ====================================================================

export MACRO_PLACEMENT_TCL = $(abspath flow/oba_slice/macros.tcl)
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

export TAPCELL_TCL = $(abspath flow/common/tapcell.tcl)
export PDN_TCL     = $(abspath flow/oba_slice/pdn.tcl)

# ====================================================================
# Placement
# ====================================================================

export PLACE_DENSITY = 0.60

export POST_GLOBAL_PLACE_TCL = $(abspath flow/common/scan_stitch.tcl)
