# ----------------------------------------------------------------------
# cts_prepare.tcl    Clock wire estimate ahead of the tree
# ----------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, while the trunks run on
# M5 at 19. The tree is sized by the M5 figures, or it comes out deeper
# and later than the routed clock needs.
set_wire_rc -clock -layer M5
