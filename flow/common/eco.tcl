# ----------------------------------------------------------------------
# eco.tcl    Post-route timing ECO on extracted parasitics
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

set results     $::env(RESULTS_DIR)
set reports     $::env(REPORTS_DIR)
set design      $::env(DESIGN_NAME)
set sdc_dir     [file dirname $::env(TIMING_SDC)]
set modes       $::env(ECO_MODES)
set hold_goal   $::env(ECO_HOLD_MARGIN)
set setup_goal  $::env(ECO_SETUP_MARGIN)
set input_db    [file join $results $::env(ECO_INPUT)]
set output_db   [file join $results $::env(ECO_OUTPUT)]
set report_file [file join $reports 5_4_eco.txt]
set spef_file   [file join $results 5_4_eco.spef]

# ====================================================================
# Libraries, database and scenes
# ====================================================================

# Each file is read once, since the memories' typical views stand in both
# lists.
set corner_files [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)]
set read_files {}
dict for {corner files} $corner_files {
  foreach file $files {
    if {$file ni $read_files} {
      read_liberty $file
      lappend read_files $file
    }
  }
}
read_db $input_db
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc extract_wires {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef_file
  read_spef -name extracted $::spef_file
}

# One scene for each mode and corner, all on the same extracted wires.
# Each mode's constraints are read once its scenes have wires, so that the
# port budgets count from the mean arrival of the routed tree.
extract_wires
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  dict for {corner files} $corner_files {
    define_scene ${mode}_$corner -mode $mode -liberty $files -spef extracted
  }
  read_sdc [file join $sdc_dir ${design}_$mode.sdc]
  set_propagated_clock [all_clocks]
}

# ====================================================================
# Figures
# ====================================================================

set scenes [concat {*}[lmap mode $modes { list ${mode}_slow ${mode}_fast }]]

proc scene_figures {} {
  set figures {}
  foreach scene $::scenes {
    dict set figures $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $figures
}

# Setup counts at SS and hold at FF, as the hand-off margins are stated.
proc misses {figures} {
  set missed {}
  dict for {scene values} $figures {
    lassign $values setup hold
    if {[string match *_slow $scene] && $setup < $::setup_goal} {
      lappend missed [format "%s setup %.1f ps" $scene $setup]
    }
    if {[string match *_fast $scene] && $hold < $::hold_goal} {
      lappend missed [format "%s hold %.1f ps" $scene $hold]
    }
  }
  return $missed
}

# Fill and taps are left out, since fill is placed anew.
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
    dict set masters [$inst getName] [list $master [$inst getLocation]]
  }
  return $masters
}

set before [scene_figures]
set missed_before [misses $before]
puts "ECO: before, [llength $missed_before] scenes below the margins"

# ====================================================================
# Repair
# ====================================================================

set block [ord::get_db_block]
set start_masters [cell_masters]
set touched_nets {}
set changed_cells {}

if {[llength $missed_before]} {
  remove_fillers
  global_route -start_incremental

  # Existing cells keep their places, and only new and resized cells are
  # legalized. Only the cells locked here are released afterwards, since
  # macros and taps are locked already and must stay so.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  repair_timing -setup -setup_margin $setup_goal -sequence "size buffer" -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -verbose
  repair_timing -hold -hold_margin $hold_goal -verbose

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets of new, resized or moved cells lose their wires and are routed
  # again. All other wires stay as they are.
  dict for {name now} [cell_masters] {
    if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq $now} continue
    set inst [$block findInst $name]
    lappend changed_cells $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched_nets [$net getName] $net
    }
  }
  dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  set route_args [list -output_drc $reports/5_4_eco_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$route_args
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  extract_wires
}

set after [scene_figures]
set missed_after [misses $after]

# ====================================================================
# Report
# ====================================================================

set removed 0
dict for {name values} $start_masters {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set added 0
foreach name $changed_cells {
  if {![dict exists $start_masters $name]} {
    incr added
  }
}
set markers 0
if {[file exists $reports/5_4_eco_drc.rpt]} {
  set channel [open $reports/5_4_eco_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}

set channel [open $report_file w]
proc say {line} {
  puts $::channel $line
  puts "ECO: $line"
}
say "ECO of $design on extracted parasitics, margins setup $setup_goal ps at SS, hold $hold_goal ps at FF"
say ""
say [format "%-12s %12s %12s %12s %12s" scene setup_before hold_before setup_after hold_after]
foreach scene $scenes {
  lassign [dict get $before $scene] setup_before hold_before
  lassign [dict get $after $scene] setup_after hold_after
  say [format "%-12s %12.1f %12.1f %12.1f %12.1f" $scene $setup_before $hold_before $setup_after $hold_after]
}
say ""
say [format "cells changed %d (new %d, resized or moved %d), cells removed %d, nets rerouted %d" \
       [llength $changed_cells] $added [expr {[llength $changed_cells] - $added}] $removed \
       [dict size $touched_nets]]
say "router violations $markers"
if {[llength $missed_after]} {
  say "below the margins after the ECO: [join $missed_after {; }]"
} else {
  say "every scene meets the margins"
}
close $channel

orfs_write_db $output_db

# A routed database with violations must not pass as the ECO's result, so
# the report is set aside and the stage runs again next time.
if {$markers} {
  file rename -force $report_file [file join $reports 5_4_eco_failed.txt]
  error "ECO: the router left $markers violations, see 5_4_eco_drc.rpt"
}
