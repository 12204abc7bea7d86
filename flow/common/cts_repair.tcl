# ----------------------------------------------------------------------
# cts_repair.tcl    Constraints on the built tree, then repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] stage_figures.tcl]

# ====================================================================
# Constraints
# ====================================================================

# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ====================================================================
# Port cells
# ====================================================================

# Sign-off wants a buffer at every port that switches, and setup repair
# may rebuild the logic behind a port with its buffer in it. Each port
# cell is held as it stands, and an input left without one gets a
# buffer first. The clock input is the tree's.
set block [ord::get_db_block]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set cells [lmap iterm [$net getITerms] {$iterm getInst}]
  set master [expr {[llength $cells] == 1 ? [[[lindex $cells 0] getMaster] getName] : ""}]
  if {[regexp {^(BUF|INV)} $master]} {
    set_dont_touch [get_cells [[lindex $cells 0] getName]]
  } elseif {[$bterm getIoType] eq "INPUT"} {
    set_dont_touch [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
                      -buffer_name port_buffer -net_name port_net]
  } else {
    puts "Port [$bterm getName] has no cell of its own."
  }
}

# ====================================================================
# Repair and legalization
# ====================================================================

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage_figures 4_cts
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/4_cts_skew.txt

# ====================================================================
# Bank clock pins
# ====================================================================

# Memory clock pins must hang on the register tree, so that their
# address and data registers see no skew of a macro tree of their own.
# A memory clocked more than 30 ps from the registers' mean, the least
# bar that sign-off holds port registers to, stops the flow. A hardened
# block is clocked early by its own insertion delay, and is left to the
# flat skew check.
set stray {}
foreach scene {slow fast} {
  set spread [clock_spread $scene]
  if {![dict exists $spread macros]} continue
  foreach macro [dict get $spread macros] {
    lassign $macro name offset master_name
    if {![string match $::env(MACRO_CLOCK_CHECK) $master_name]} continue
    if {abs($offset) > 30.0} {
      lappend stray [format "%s %+.1f ps at %s" $name $offset $scene]
    }
  }
}
if {[llength $stray]} {
  error "Macro clock pins off the register tree: [join $stray {; }]"
}
