# ----------------------------------------------------------------------
# read_top_views.tcl    The top's LEF and Liberty read as a user would
# ----------------------------------------------------------------------

set design $::env(VIEW_DESIGN)
read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIB)
read_verilog $::env(VIEW_WRAPPER)
link_design ${design}_user

# ====================================================================
# Pins of the abstract against the Liberty cell
# ====================================================================

set master [[ord::get_db] findMaster $design]
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set lib_pins {}
foreach pin [get_lib_pins -quiet */$design/*] {
  set name [get_name $pin]
  if {![string match *\]* $name] && [llength [get_lib_pins -quiet */$design/$name\[*\]]] > 0} {
    continue
  }
  lappend lib_pins $name
}
set missing [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
set extra   [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]

# ====================================================================
# Paths through the model
# ====================================================================

create_clock -name core_clk -period 1157 [get_ports core_clk]
set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports core_clk]]
set_output_delay 0 -clock core_clk [all_outputs]
with_output_to_variable setup_report { report_checks -path_delay max -format end }
with_output_to_variable hold_report  { report_checks -path_delay min -format end }
set timed [expr {[string match -nocase *slack* $setup_report] && [string match -nocase *slack* $hold_report]}]

set faults {}
if {[llength $missing]} { lappend faults "LEF pins without a Liberty pin: [lrange $missing 0 4]" }
if {[llength $extra]}   { lappend faults "Liberty pins without a LEF pin: [lrange $extra 0 4]" }
if {!$timed} { lappend faults "no timed path through the model" }
set name [file tail $::env(VIEW_LIB)]
if {[llength $faults]} {
  foreach fault $faults { puts "TOP-VIEW FAULT $name: $fault" }
  puts "TOP-VIEW FAIL $name"
  exit 1
}
puts [format "TOP-VIEW PASS %s: %d pins, worst setup %.1f ps, hold %.1f ps with every port at the clock edge" \
        $name [llength $lef_pins] [worst_slack -max] [worst_slack -min]]
