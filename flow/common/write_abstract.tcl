# ----------------------------------------------------------------------
# write_abstract.tcl    LEF and timing model of the placed slice
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Every layer the slice uses is blocked over its whole outline, so that
# the top routes only in the channels and above M7.
# Run once per corner, each in a session with that corner's libraries
# alone; the LEF comes with the slow one.
set corner $::env(VIEW_CORNER)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
