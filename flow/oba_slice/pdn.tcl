# ----------------------------------------------------------------------
# pdn.tcl    Slice power grid, supply pins on M7
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ====================================================================
# Standard cell grid
# ====================================================================

define_pdn_grid -name slice -voltage_domains CORE -pins M7

add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
# The top feeds each slice only through these M7 pins, and its analysis
# takes the slice's whole current in at their middle row. Straps every
# 5.4 um, twice the pitch that the slice's own grid needs, halve the
# current that each pin carries there.
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.192 -pitch 5.40  -offset 2.000

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# Cuts between M6 and M7 at the default pitch break the via spacing rule
# of the kit, so they are spread to 0.34 by 0.08 um.
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# ====================================================================
# Node banks
# ====================================================================

# The banks bring VDD and VSS out on M4 stripes; the M5 straps of the
# slice grid cross them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M5}
