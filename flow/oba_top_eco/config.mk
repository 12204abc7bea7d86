# ----------------------------------------------------------------------
# config.mk    Release 1.1 top, placement settings of release 1.0
# ----------------------------------------------------------------------

include $(dir $(DESIGN_CONFIG))../oba_top/config.mk
