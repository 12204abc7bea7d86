# ----------------------------------------------------------------------
# picture_cells.tcl    PNGs of a routed level's cells and clock nets
# ----------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Two pictures at the same scale, the cells without fill and with no
# wires, and the same with the clock nets added; the clock tree is what
# differs between them. Cells narrower than a pixel are not drawn, hence
# the fine resolution.
set hidden {"Nets/Signal" "Nets/Power" "Nets/Ground" "Nets/Reset" "Nets/Tie off" "Nets/Scan" "Nets/Analog"
            "Instances/Physical/Fill cell"}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set span  [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
set resolution [expr {$span / $::env(PICTURE_PIXELS)}]

save_image -resolution $resolution {*}$options -display_option {Nets/Clock false} $::env(PICTURE_OUT)_cells.png
save_image -resolution $resolution {*}$options -display_option {Nets/Clock true} $::env(PICTURE_OUT)_clock.png
