# ----------------------------------------------------------------------
# picture.tcl    PNG of a placed level
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# The supply grid hides the cells, so it is left out. Cells narrower than
# a pixel are not drawn, hence the fine resolution.
set block [ord::get_db_block]
set die   [$block getDieArea]
set span  [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$span / 2000.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(RESULTS_DIR)/3_place.png
