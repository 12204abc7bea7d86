# ----------------------------------------------------------------------
# macros.tcl    Slices, free list and spine macros
# ----------------------------------------------------------------------

# The slices stand in a row on the south core edge with 12 um channels,
# flush with the east edge. The free-list macro stands upright in the
# west column against the north edge, pins facing east, which leaves the
# south end of the column to APB, TAP and BIST. The root table and the
# two bitmaps stand in the spine above the slices, west to east.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]

set core_west  [expr {[$core xMin] / double($dbu)}]
set core_east  [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc size_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Each macro is moved onto the routing tracks of its pins, at most a
# track pitch from where it is asked for.
proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

# Snapped to the site grid from the core's west edge
proc on_site {x} {
  upvar core_west core_west site_width site_width
  expr {$core_west + floor(($x - $core_west) / $site_width + 1e-6) * $site_width}
}

# ====================================================================
# Slices
# ====================================================================

set slices [instances_of oba_slice]
if {[llength $slices] != 4} {
  error "Expected four slices, found [llength $slices]."
}
lassign [size_of [lindex $slices 0]] slice_width slice_height
# The channels are asked for a little under 12 um, since the move onto
# the tracks may widen them by up to a pitch.
set channel 11.8

set x [on_site [expr {$core_east - 4 * $slice_width - 3 * $channel}]]
set column_east $x
foreach slice $slices {
  place $slice $x $core_south R0
  set x [on_site [expr {$x + $slice_width + $channel}]]
}

# ====================================================================
# Free list
# ====================================================================

set free_list [instances_of fakeram7_2048x39]
lassign [size_of $free_list] width height
set y [expr {$core_south + floor(($core_north - $height - $core_south) / $row_height) * $row_height}]
place $free_list $core_west $y MY

# ====================================================================
# Spine
# ====================================================================

# The spine spans the slices' width above them. The root table stands at
# two fifths of it, beside dispatch; the bitmaps at four fifths, as a
# mirrored pair with a 16 um channel for the merge logic.
set spine_west  $column_east
set spine_south [expr {$core_south + ceil($slice_height / $row_height) * $row_height}]
set spine_width [expr {$core_east - $spine_west}]

set root_table {}
set bitmaps {}
foreach inst [instances_of fakeram7_256x32] {
  if {[string match *bitmap* [$inst getName]]} {
    lappend bitmaps $inst
  } else {
    lappend root_table $inst
  }
}
if {[llength $root_table] != 1 || [llength $bitmaps] != 2} {
  error "Expected one root table and two bitmaps."
}

lassign [size_of $root_table] width height
set y [expr {$spine_south + round(($core_north - $spine_south - $height) / 2 / $row_height) * $row_height}]
place $root_table [on_site [expr {$spine_west + 0.4 * $spine_width}]] $y R0

set x [on_site [expr {$spine_west + 0.8 * $spine_width - $width - 8.0}]]
place [lindex $bitmaps 0] $x $y MY
place [lindex $bitmaps 1] [on_site [expr {$x + $width + 16.0}]] $y R0
