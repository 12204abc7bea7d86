# ----------------------------------------------------------------------
# config.mk    Top layout settings
# ----------------------------------------------------------------------

export DESIGN_NAME     = oba_top
export DESIGN_NICKNAME = oba_top
export PLATFORM        = asap7

export VERILOG_FILES = $(sort $(wildcard $(abspath rtl)/*/*.sv))
export SDC_FILE      = $(abspath constraints/oba_top_func.sdc)

# ====================================================================
# Libraries
# ====================================================================

export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Each slice is placed by the views of the routed slice.
export SLICE_VIEWS     = $(abspath build/slice/views)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(SLICE_VIEWS)/oba_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(SLICE_VIEWS)/oba_slice_slow.lib

override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_* DFFLQx4_*

# ====================================================================
# Floorplan
# ====================================================================

# Die and core as frozen from run R9, 2:1 at 54% utilization with each
# slice counted by its outline. The specification's floorplan section
# derives them.
export DIE_AREA  = 0 0 614.628 309.690
export CORE_AREA = 2.160 2.160 612.468 307.530

export POST_FLOORPLAN_TCL = $(abspath flow/common/scan_swap.tcl)
export IO_CONSTRAINTS     = $(abspath flow/oba_top/pins.tcl)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ====================================================================
# Macros, taps and power grid
# ====================================================================

export MACRO_PLACEMENT_TCL = $(abspath flow/oba_top/macros.tcl)
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

export TAPCELL_TCL = $(abspath flow/common/tapcell.tcl)
export PDN_TCL     = $(abspath flow/oba_top/pdn.tcl)

# ====================================================================
# Placement
# ====================================================================

export PLACE_DENSITY = 0.60

export POST_GLOBAL_PLACE_TCL = $(abspath flow/common/scan_stitch.tcl)
