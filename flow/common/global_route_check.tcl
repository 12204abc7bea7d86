# ----------------------------------------------------------------------
# global_route_check.tcl    Timing on the global routes
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] stage_figures.tcl]

# Global routing itself stops on overflow. Routing also stops here when
# setup misses by more than a tenth of the period, since detailed
# routing cannot make up for that; the database is kept for diagnosis.
set reports $::env(REPORTS_DIR)
estimate_parasitics -global_routing
write_stage_figures 5_1_grt

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 -scenes slow > $reports/5_1_grt_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 -scenes fast \
  > $reports/5_1_grt_hold.txt

set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set worst  [worst_slack -max -scene slow]
if {$worst < -0.1 * $period} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  error [format "Global route: setup misses by %.1f ps at the slow corner." [expr {-$worst}]]
}
