# ----------------------------------------------------------------------
# detail_route_check.tcl    Router violations after detailed routing
# ----------------------------------------------------------------------

# The router's own report lists each marker it could not clear; sign-off
# allows none, so the count goes into the log of the stage.
set markers 0
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $report]} {
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}
puts "5_2_route: router violations $markers"
puts "5_2_route: antenna violations [check_antennas]"
