# ----------------------------------------------------------------------
# final_timing.tcl    Extracted timing of the final database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] stage_figures.tcl]

# The stock report reads the SPEF once for all corners, which leaves
# hold at the fast corner a few ps off. It is read again for each one.
set reports $::env(REPORTS_DIR)
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

write_stage_figures 6_final

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 -scenes slow > $reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 -scenes fast \
  > $reports/6_final_hold.txt
report_clock_skew -digits 1 > $reports/6_final_skew.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 1 \
  > $reports/6_final_limits.txt
