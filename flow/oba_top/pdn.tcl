# ----------------------------------------------------------------------
# pdn.tcl    Top power grid and its joins to the slices
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ====================================================================
# Standard cell grid and mesh
# ====================================================================

define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.80 -offset 2.000

# The mesh carries every slice's current from the bumps, so M8 and M9
# are mostly supply: straps of 1.8 um (just under the width that needs
# two cuts) every 6 um. Wires of 1 um and wider need 1 um to their
# neighbours.
add_pdn_stripe -grid top -layer M8 -width 1.800 -spacing 1.200 -pitch 6.00 -offset 2.000
add_pdn_stripe -grid top -layer M9 -width 1.800 -spacing 1.200 -pitch 6.00 -offset 2.000

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cuts at the default pitch break the via spacing rules of the kit, so
# they are spread: 0.34 by 0.08 um from M6 to M8, 0.114 um between M8 and
# M9. M7 straps take the stack from M6, since a stacked via leaves M7
# pads wider than the 640 nm that M7 allows across its direction.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ====================================================================
# Slices and memories
# ====================================================================

# Each slice brings its supply out on M7 straps, which the M8 mesh
# crosses.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells oba_slice \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch {0.34 0.08}

define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_256x32 fakeram7_2048x39} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}
