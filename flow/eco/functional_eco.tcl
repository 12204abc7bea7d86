# ----------------------------------------------------------------------
# functional_eco.tcl    Functional ECO on the routed release database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

set results    $::env(RESULTS_DIR)
set reports    $::env(REPORTS_DIR)
set start_db   $::env(ECO_START)
set edits      $::env(ECO_EDITS)
set output_db  [file join $results $::env(ECO_FUNCTIONAL_OUTPUT)]
set report     [file join $reports 5_3_functional_eco.txt]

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
read_db $start_db
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Sequential cells, and cells that are no logic. Fill is placed anew.
set sequential_masters {^(SDF|DFF|DHL|DLL|ICG|ASYNC)}
set physical_masters   {^(TAPCELL|FILLER|DECAP)}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ====================================================================
# Start state
# ====================================================================

set start_cells {}
foreach inst [$block getInsts] {
  if {[regexp $physical_masters [[$inst getMaster] getName]]} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_count [dict size $start_cells]

remove_fillers
global_route -start_incremental

# Every start cell keeps its place. Cells locked here are set back to
# PLACED after legalization; macros and taps were locked before.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# ====================================================================
# Netlist edits
# ====================================================================

set touched_nets {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  set net  [$::block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "ECO: no instance $inst_name or net $net_name"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

set eco_registers {}
source $edits

# ====================================================================
# Dead gates
# ====================================================================

# Gates whose outputs no longer reach a load belonged only to the old
# cones. They are removed until none is left.
set removed_cells {}
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $sequential_masters $master] || [regexp $physical_masters $master]} continue
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} continue
    set outputs 0
    set live 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        set live 1
      }
    }
    if {$outputs && !$live} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $nets {
      touch $net
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
      }
    }
  }
}

# ====================================================================
# Placement of the new cells
# ====================================================================

# Each new cell goes to the mean place of the placed cells it connects
# to, and those placed so become the anchors of the next round.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![regexp $physical_masters [[$inst getMaster] getName]]} {
    lappend new_cells $inst
  }
}

set unplaced $new_cells
for {set round 0} {$round < 50 && [llength $unplaced]} {incr round} {
  set waiting {}
  set placed_now {}
  foreach inst $unplaced {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
        lassign [centre $peer] x y
        incr xs $x
        incr ys $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          set box [$pin getBBox]
          incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
          incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
    if {$count} {
      lappend placed_now [list $inst [expr {$xs / $count}] [expr {$ys / $count}]]
    } else {
      lappend waiting $inst
    }
  }
  foreach entry $placed_now {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "ECO: [llength $unplaced] new cells have no placed neighbour"
}

# The new cells then settle among themselves: each moves to the mean of
# all its neighbours, new ones included, which shortens the chains of new
# gates that the first rounds spread out.
proc neighbour_mean {inst} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      lassign [centre $peer] x y
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if {!$count} {
    return [centre $inst]
  }
  list [expr {$xs / $count}] [expr {$ys / $count}]
}

for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    lassign [neighbour_mean $inst] x y
    $inst setLocation $x $y
  }
}

detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# ====================================================================
# Clocks of the new registers
# ====================================================================

# A new register takes the leaf of its domain's tree that clocks the
# nearest existing register of that domain. The top's own registers have
# no clock gate, so every leaf of a domain carries the same enable.
proc leaf_of {clock} {
  set leaves {}
  foreach net [$::block getNets] {
    if {[string match "clknet_leaf_*_$clock" [$net getName]]} {
      lappend leaves $net
    }
  }
  return $leaves
}

set clock_edges {}
foreach entry $eco_registers {
  lassign $entry name clock
  set inst [$block findInst $name]
  set here [centre $inst]
  set best ""
  set best_distance 0
  foreach leaf [leaf_of $clock] {
    foreach iterm [$leaf getITerms] {
      set sink [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || $sink eq $inst} continue
      if {![dict exists $start_cells [$sink getName]]} continue
      set d [distance $here [centre $sink]]
      if {$best eq "" || $d < $best_distance} {
        set best $leaf
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no leaf of $clock for $name"
  }
  [$inst findITerm CLK] connect $best
  touch $best
  lappend clock_edges [list $name [$best getName]]
}

# ====================================================================
# Scan chains
# ====================================================================

# The new flops of a domain are stitched in behind the existing chain
# flop of that domain nearest to them, in the order of a nearest-neighbour
# walk from it. SDFH has only QN, so each stage inverts. A synchronizer's
# first stage is never the anchor, since its second stage must follow it.
proc successor_si {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $flop} {
      return $iterm
    }
  }
  return NULL
}

set stitched {}
foreach clock [lsort -unique [lmap entry $eco_registers {lindex $entry 1}]] {
  set group {}
  foreach entry $eco_registers {
    if {[lindex $entry 1] eq $clock} {
      lappend group [$block findInst [lindex $entry 0]]
    }
  }
  set xs 0
  set ys 0
  foreach inst $group {
    lassign [centre $inst] x y
    incr xs $x
    incr ys $y
  }
  set middle [list [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]]

  set anchor ""
  set anchor_distance 0
  foreach leaf [leaf_of $clock] {
    foreach iterm [$leaf getITerms] {
      set flop [$iterm getInst]
      if {![string match SDF* [[$flop getMaster] getName]]} continue
      if {![dict exists $start_cells [$flop getName]]} continue
      if {[string match *first_stage* [$flop getName]]} continue
      if {[successor_si $flop] eq "NULL"} continue
      set d [distance $middle [centre $flop]]
      if {$anchor eq "" || $d < $anchor_distance} {
        set anchor $flop
        set anchor_distance $d
      }
    }
  }
  if {$anchor eq ""} {
    error "ECO: no chain flop of $clock"
  }

  set next_si [successor_si $anchor]
  set scan_enable [[$anchor findITerm SE] getNet]
  set previous $anchor
  set order {}
  while {[llength $group]} {
    set here [centre $previous]
    set nearest 0
    set nearest_distance -1
    for {set index 0} {$index < [llength $group]} {incr index} {
      set d [distance $here [centre [lindex $group $index]]]
      if {$nearest_distance < 0 || $d < $nearest_distance} {
        set nearest $index
        set nearest_distance $d
      }
    }
    set flop [lindex $group $nearest]
    set group [lreplace $group $nearest $nearest]
    [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
    [$flop findITerm SE] connect $scan_enable
    touch [[$previous findITerm QN] getNet]
    touch $scan_enable
    lappend order [$flop getName]
    set previous $flop
  }
  touch [$next_si getNet]
  $next_si disconnect
  $next_si connect [[$previous findITerm QN] getNet]
  touch [[$previous findITerm QN] getNet]
  lappend stitched [list $clock [$anchor getName] $order [[$next_si getInst] getName]]
}

# ====================================================================
# Routing of the changed nets
# ====================================================================

foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
dict for {name value} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set route_args [list -output_drc $reports/5_3_functional_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# ====================================================================
# Timing of the new logic
# ====================================================================

# The copied cones come at the sizes that synthesis chose, and far from
# the cells they were written beside. They are timed on extracted wires
# in function mode and repaired with a margin over the hand-off one.
# Only new cells are sized, swapped or moved; the start cells are locked.
set spef_file [file join $results 5_3_functional_eco.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file
read_spef -name extracted $spef_file
set ::clock_tree_built 1
set_mode func
dict for {corner files} $corner_files {
  define_scene func_$corner -mode func -liberty $files -spef extracted
}
read_sdc [file join [file dirname $::env(TIMING_SDC)] $::env(DESIGN_NAME)_func.sdc]
set_propagated_clock [all_clocks]
set setup_before [worst_slack -max -scene func_slow]
set hold_before  [worst_slack -min -scene func_fast]

set new_names [lmap inst $new_cells {$inst getName}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_names} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
set before_repair {}
foreach inst [$block getInsts] {
  if {[regexp $physical_masters [[$inst getMaster] getName]]} continue
  dict set before_repair [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_timing -setup -setup_margin $::env(ECO_FUNCTIONAL_SETUP_MARGIN) -skip_gate_cloning -verbose
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
set repaired {}
foreach inst [$block getInsts] {
  if {[regexp $physical_masters [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[dict exists $before_repair $name] && [dict get $before_repair $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  lappend repaired $name
  if {![dict exists $start_cells $name] && $inst ni $new_cells} {
    lappend new_cells $inst
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    touch $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
detailed_route {*}$route_args
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file
read_spef -name extracted $spef_file
set setup_after [worst_slack -max -scene func_slow]
set hold_after  [worst_slack -min -scene func_fast]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ====================================================================
# Report
# ====================================================================

set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master location
  if {[[$inst getMaster] getName] ne $master} { incr resized }
  if {[$inst getLocation] ne $location} { incr moved }
}
set added [llength $new_cells]

set markers 0
if {[file exists $reports/5_3_functional_eco_drc.rpt]} {
  set channel [open $reports/5_3_functional_eco_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}

set channel [open $report w]
proc say {line} {
  puts $::channel $line
  puts "ECO: $line"
}
say "Functional ECO of $::env(DESIGN_NAME) on [file tail $start_db]"
say ""
say [format "cells added %d (registers %d), cells removed %d, start cells moved %d, resized %d" \
       $added [llength $eco_registers] [llength $removed_cells] $moved $resized]
say [format "nets rerouted %d" [dict size $touched_nets]]
say "router violations $markers"
say [format "function mode before repair: setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_before]
say [format "function mode after repair of [llength $repaired] cells: setup %.1f ps at SS, hold %.1f ps at FF" \
       $setup_after $hold_after]
say ""
say "clock leaves of the new registers:"
foreach entry $clock_edges {
  say "  [lindex $entry 0] <- [lindex $entry 1]"
}
say ""
say "scan order of the new flops:"
foreach entry $stitched {
  lassign $entry clock anchor order next
  say "  $clock: after $anchor: [join $order {, }]; then $next"
}
say ""
say "removed cells:"
foreach name $removed_cells {
  say "  $name"
}
close $channel

orfs_write_db $output_db

if {$markers} {
  file rename -force $report [file join $reports 5_3_functional_eco_failed.txt]
  error "ECO: the router left $markers violations, see 5_3_functional_eco_drc.rpt"
}
