# ----------------------------------------------------------------------
# handoff_view.tcl    One hand-off view of a routed level
# ----------------------------------------------------------------------

# Each session writes one Liberty view of a mode and a corner (with the
# LEF abstract at the slow corner of the functional mode) or one mode's
# constraints, with that corner's libraries alone loaded: with several
# loaded, every view gets the slow clock-to-output. The test modes get
# views of their own, because case analysis on scan_en and test_mode
# selects other arcs at the block's inputs.

foreach name {VIEW_DESIGN VIEW_TASK VIEW_MODE VIEW_CORNER VIEW_ODB VIEW_SPEF VIEW_SDC VIEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "VIEW ERROR: $name not set"
    exit 2
  }
}
set design $::env(VIEW_DESIGN)
set task   $::env(VIEW_TASK)
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_OUT)
file mkdir $out

# ====================================================================
# Libraries of the corner
# ====================================================================

set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach threshold {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set name asap7sc7p5t_${group}_${threshold}_${corner}_nldm_$date.lib
    set file [lindex [glob -nocomplain [file join $lib_dir $name] [file join $lib_dir $name.gz]] 0]
    if {$file eq ""} {
      puts "VIEW ERROR: no $name in $lib_dir"
      exit 2
    }
    read_liberty $file
  }
}

# Memories (typical views only) and blocks, after the cells, whose ps
# set the session's unit
foreach file [split [string trim $::env(VIEW_LIBS)]] {
  read_liberty $file
}

read_db $::env(VIEW_ODB)

# ====================================================================
# Constraints and parasitics
# ====================================================================

# The timing model is written under constraints without driving cells:
# a driving cell on the clock port would go into every arc (about 25 ps
# on this kit). The constraint files source each other, so all of them
# are copied side by side without those lines.
set sdc $::env(VIEW_SDC)
if {$task eq "liberty"} {
  set copies [file join $out scratch constraints_$corner]
  file mkdir $copies
  foreach source_file [glob [file dirname $sdc]/${design}_*.sdc] {
    set channel [open $source_file]
    set lines [split [read $channel] \n]
    close $channel
    set channel [open [file join $copies [file tail $source_file]] w]
    foreach line $lines {
      if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $channel $line
      }
    }
    close $channel
  }
  set sdc [file join $copies [file tail $sdc]]
}

set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $sdc
set_propagated_clock [all_clocks]

# ====================================================================
# Views
# ====================================================================

switch $task {
  liberty {
    # The model carries the tree's own delay; the source latency belongs
    # to the level above.
    set_clock_latency -source 0 [all_clocks]
    set library [string map {SS slow TT typ FF fast} $corner]
    if {$mode ne "func"} {
      set library ${mode}_$library
    }
    write_timing_model -library_name ${design}_$library -cell_name $design \
      [file join $out ${design}_$library.lib]
    if {$corner eq "SS" && $mode eq "func"} {
      write_abstract_lef -bloat_occupied_layers [file join $out $design.lef]
    }
  }
  sdc {
    # The mode's constraints with every helper and port budget resolved,
    # so that the file reads without the project's scripts
    write_sdc -no_timestamp [file join $out [file rootname [file tail $sdc]].sdc]
  }
  default {
    puts "VIEW ERROR: unknown task $task"
    exit 2
  }
}
puts "VIEW DONE $design $task $mode $corner"
