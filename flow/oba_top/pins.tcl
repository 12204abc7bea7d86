# ----------------------------------------------------------------------
# pins.tcl    Top pins, fabric north and test south
# ----------------------------------------------------------------------

# The north edge carries the fabric's streams in the router's order, the
# south edge APB, TAP and scan within the west column.

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_row {pins layer west east y} {
  set step [expr {($east - $west) / ([llength $pins] - 1)}]
  set position $west
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $position $y] -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set north_order [concat \
  [bus depth_tdata 64] depth_tvalid depth_tready depth_tuser depth_tlast \
  core_clk core_rst_n \
  [bus vis_tdata 64] [bus vis_tkeep 8] vis_tvalid vis_tready vis_tlast]

set south_order [concat \
  apb_pclk apb_presetn apb_psel apb_penable apb_pwrite \
  [bus apb_paddr 12] [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr \
  tck trst_n tms tdi tdo \
  scan_en test_mode [bus scan_in 20] [bus scan_out 20]]

# ====================================================================
# Placement
# ====================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# The west column is what the four slices and their three 12 um channels
# leave of the core width.
set slice_width [expr {[[[ord::get_db] findMaster oba_slice] getWidth] / double($dbu)}]
set column_east [expr {[$core xMax] / double($dbu) - 4 * $slice_width - 3 * 12.0}]

place_row $north_order M5 [expr {[$die xMin] / double($dbu) + 2.0}] \
  [expr {[$die xMax] / double($dbu) - 2.0}] [expr {[$die yMax] / double($dbu)}]
place_row $south_order M5 [expr {[$core xMin] / double($dbu) + 2.0}] \
  [expr {$column_east - 2.0}] [expr {[$die yMin] / double($dbu)}]

set placed [expr {[llength $north_order] + [llength $south_order]}]
set ports  [llength [$block getBTerms]]
if {$placed != $ports} {
  error "Pin order names $placed pins, the top has $ports."
}
