# ----------------------------------------------------------------------
# macros.tcl    Node banks in two mirrored columns
# ----------------------------------------------------------------------

# Banks 0 and 2 stand in the west column, flipped so that their pins face
# east; banks 1 and 3 stand in the east column as drawn, pins facing west.
# Both columns sit on the south core edge, which leaves the central
# channel to the descent engine and the north strip to the queues.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]

set core_west  [expr {[$core xMin] / double($dbu)}]
set core_east  [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 4} {
  error "Expected four node banks, found [llength $banks]."
}

# ====================================================================
# Placement
# ====================================================================

set master      [[lindex $banks 0] getMaster]
set bank_width  [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]

# The upper bank starts on the next row boundary, so that the rows beside
# both banks are cut cleanly.
set upper [expr {$core_south + ceil($bank_height / $row_height) * $row_height}]

set places [list \
  [list $core_west                      $core_south MY] \
  [list [expr {$core_east - $bank_width}] $core_south R0] \
  [list $core_west                      $upper      MY] \
  [list [expr {$core_east - $bank_width}] $upper      R0]]

foreach inst $banks place $places {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}
