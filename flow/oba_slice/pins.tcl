# ----------------------------------------------------------------------
# pins.tcl    Slice pins on the north edge
# ----------------------------------------------------------------------

# West to east, in the order that the top writes; every pin faces the
# spine, which lies north of the slice row.

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set pin_order [concat \
  scan_en test_mode [bus scan_in 4] [bus scan_out 4] \
  bist_start bist_done bist_fail \
  key_valid key_ready [bus key_coord 21] [bus key_root_ptr 10] \
  key_alloc_root key_evict key_frame \
  core_clk core_rst_n \
  res_valid res_ready [bus res_brick 13] res_new res_frame res_drop res_evicted \
  root_valid root_fail [bus root_index 9] [bus root_ptr 10] \
  brick_credit brick_gnt_valid [bus brick_gnt_id 13] brick_empty]

# ====================================================================
# Placement
# ====================================================================

# Pins spread evenly over the north edge, 2 um clear of each corner.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set west  [expr {[$die xMin] / double($dbu) + 2.0}]
set east  [expr {[$die xMax] / double($dbu) - 2.0}]
set north [expr {[$die yMax] / double($dbu)}]
set step  [expr {($east - $west) / ([llength $pin_order] - 1)}]

set position $west
foreach pin $pin_order {
  place_pin -pin_name $pin -layer M5 -location [list $position $north] -force_to_die_boundary
  set position [expr {$position + $step}]
}

set placed [llength $pin_order]
set ports  [llength [$block getBTerms]]
if {$placed != $ports} {
  error "Pin order names $placed pins, the slice has $ports."
}
