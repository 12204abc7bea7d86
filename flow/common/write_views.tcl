# ----------------------------------------------------------------------
# write_views.tcl    Liberty view of one corner, LEF abstract
# ----------------------------------------------------------------------

# Run once per corner, each in a session that has loaded that corner's
# libraries alone: with several loaded, every view gets the slow
# clock-to-output, which hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set views  $::env(RESULTS_DIR)/views
set corner $::env(VIEW_CORNER)
file mkdir $views

# ====================================================================
# Constraints without driving cells
# ====================================================================

# A driving cell on the clock port would go into every arc of the model
# (about 25 ps), and the top would read hold from the slice that much
# better than flat timing does. The constraint files are copied without
# those lines, next to each other, so that they still source each other.
foreach source_file [glob [file dirname $::env(TIMING_SDC)]/$::env(DESIGN_NAME)_*.sdc] {
  set channel [open $source_file]
  set lines [split [read $channel] \n]
  close $channel
  set channel [open [file join $views [file tail $source_file]] w]
  foreach line $lines {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $channel $line
    }
  }
  close $channel
}

set ::clock_tree_built 1
read_sdc [file join $views [file tail $::env(TIMING_SDC)]]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# ====================================================================
# Views
# ====================================================================

# The model carries the tree's own delay; the source latency belongs to
# the top.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  -cell_name $::env(DESIGN_NAME) $views/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
