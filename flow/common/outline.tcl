# ----------------------------------------------------------------------
# outline.tcl    Die and core from utilization and aspect ratio
# ----------------------------------------------------------------------

# The flow's own -utilization counts the netlist as synthesized. The
# outline here also counts each flop at the size of its scan twin, the
# taps, and the cell area that the clock tree and repairs add by the end
# of routing (LAYOUT_GROWTH), since the utilization target counts the
# routed design.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ====================================================================
# Cell and macro area
# ====================================================================

set cell_area  0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regsub {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] {SDF\1\2} twin_name]} {
    set master [$db findMaster $twin_name]
    incr scan_flops
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# ====================================================================
# Core size
# ====================================================================

foreach library [$db getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set tap_area    [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set growth      $::env(LAYOUT_GROWTH)
set aspect      $::env(CORE_ASPECT_RATIO)
set margin      $::env(CORE_MARGIN)

# Taps stand at both row ends and about every 25 um in between; two
# rounds settle their count against the core size.
set tap_count 0
for {set round 0} {$round < 2} {incr round} {
  set core_area   [expr {($cell_area * $growth + $macro_area + $tap_count * $tap_area) / $utilization}]
  set core_width  [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_width * $aspect / $row_height) * $row_height}]
  set rows        [expr {round($core_height / $row_height)}]
  set tap_count   [expr {$rows * (2 + int($core_width / 50.0))}]
}

set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.1f um2 (%d scan flops), growth %.3f, taps %.1f um2, macros %.1f um2" \
        $cell_area $scan_flops $growth [expr {$tap_count * $tap_area}] $macro_area]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um" \
        $core_width $core_height $die_width $die_height]
