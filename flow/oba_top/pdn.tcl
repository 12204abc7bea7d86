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
# Wires of 1 um and wider need 1 um to their neighbours on M8 and M9.
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.200 -pitch 25.00 -offset 5.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 1.200 -pitch 25.00 -offset 5.000

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Stacked cuts from M6 to M8 and between M8 and M9 are spread, because
# the default cut pitch breaks the via spacing rules of the kit.
add_pdn_connect -grid top -layers {M6 M8} -cut_pitch {0.078 0.078}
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
