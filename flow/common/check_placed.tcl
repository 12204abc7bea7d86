# ----------------------------------------------------------------------
# check_placed.tcl    Placed design checks and slow-corner timing
# ----------------------------------------------------------------------

# Fails on an unconstrained endpoint, an illegal macro, an illegal cell
# placement or an unconnected supply, and writes the placed timing at the
# slow corner with scan flops, clock gates, derates and uncertainty.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set faults  {}

# ====================================================================
# Constraints
# ====================================================================

check_setup -verbose > $reports/placed_check_setup.txt
set channel [open $reports/placed_check_setup.txt]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  lappend faults "constraints leave paths untimed, see placed_check_setup.txt"
}

# ====================================================================
# Macros
# ====================================================================

set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "macro $name is turned ([$inst getOrient])"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# ====================================================================
# Cells and supplies
# ====================================================================

if {[catch {check_placement -verbose -report_file_name $reports/placed_check_placement.txt}]} {
  lappend faults "illegal cell placement, see placed_check_placement.txt"
}

# A level without supply pins is fed by bumps, which come with the mesh.
set terminals {}
if {[$block findBTerm VDD] eq "NULL"} {
  set terminals -dont_require_terminals
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$terminals -error_file $reports/placed_grid_$net.txt}]} {
    lappend faults "supply $net is not connected throughout, see placed_grid_$net.txt"
  }
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend faults "$open_supplies supply pins of cells are unconnected"
}

# ====================================================================
# Timing
# ====================================================================

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/placed_timing.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1 \
  > $reports/placed_worst_ends.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/placed_hold.txt
set worst [worst_slack -max]
set total [total_negative_slack -max]
puts [format "Placed timing: worst setup slack %.1f ps, total negative slack %.1f ps" $worst $total]

# ====================================================================
# Other modes
# ====================================================================

# Read after the reports, only so that names that match nothing in the
# shift and bist constraints show in this log.
foreach mode {shift bist} {
  read_sdc [regsub {_func\.sdc$} $::env(SDC_FILE) "_$mode.sdc"]
}

# ====================================================================
# Verdict
# ====================================================================

foreach fault $faults {
  puts "FAULT: $fault"
}
if {[llength $faults]} {
  error "Placed checks failed: [llength $faults] faults."
}
puts "Placed checks passed."
