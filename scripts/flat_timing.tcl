# ----------------------------------------------------------------------
# flat_timing.tcl    Flat timing of a level and its hardened blocks
# ----------------------------------------------------------------------

# ====================================================================
# Inputs
# ====================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design    [setting FLAT_DESIGN]
set mode      [setting FLAT_MODE]
set corner    [setting FLAT_CORNER]
set sdc_files [setting FLAT_SDC]
set netlists  [setting FLAT_NETLISTS]
set top_spef  [setting FLAT_SPEF]
set blocks    [setting FLAT_BLOCKS]
set out       [setting FLAT_OUT]
set lib_dir   [setting FLAT_LIB_DIR [file join [setting FLOW_HOME] platforms asap7 lib NLDM]]
set view_libs [setting FLAT_VIEW_LIBS]
set views     [setting FLAT_VIEW_INSTANCES]

foreach name {design mode corner sdc_files netlists out} {
  if {[set $name] eq ""} {
    puts "FLAT-TIMING ERROR: no $name given"
    exit 2
  }
}
foreach file [concat $sdc_files $netlists [dict values $blocks] $view_libs] {
  if {![file readable $file]} {
    puts "FLAT-TIMING ERROR: cannot read $file"
    exit 2
  }
}
file mkdir $out
set started [clock milliseconds]

# The kit's cells draw thousands of warnings on timing groups from
# output pins, which change nothing. OpenSTA alone has no command to
# silence them.
catch {suppress_message STA 1212}

# ====================================================================
# Libraries of the corner
# ====================================================================

set library_groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set liberty_dir [file join $out liberty]
file mkdir $liberty_dir

# The kit's clock gates give their falling output arc a when condition,
# with which OpenSTA drops the gate's default arc, and a gate that is
# held open then passes no rising clock edge. A copy of each sequential
# library without the condition is read instead.
foreach threshold {RVT LVT SLVT} {
  dict for {group date} $library_groups {
    set name asap7sc7p5t_${group}_${threshold}_${corner}_nldm_$date.lib
    set file [lindex [glob -nocomplain [file join $lib_dir $name] [file join $lib_dir $name.gz]] 0]
    if {$file eq ""} {
      puts "FLAT-TIMING ERROR: no $name in $lib_dir"
      exit 2
    }
    if {$group eq "SEQ"} {
      set source [open $file]
      set text [read $source]
      close $source
      set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      set file [file join $liberty_dir $name]
      set copy [open $file w]
      puts -nonewline $copy $text
      close $copy
      puts "FLAT-TIMING note: $mended clock-gate arcs made unconditional in $name"
    }
    read_liberty $file
  }
}

# The SRAM macros have a typical view only, which stands in at every
# corner under a wider derate below. Their files are in ns, so they are
# read after the cells, whose ps set the session's unit.
set macro_cells {fakeram_256x128 fakeram7_256x32 fakeram7_2048x39}
foreach cell $macro_cells {
  read_liberty [file join $lib_dir $cell.lib]
}

# Blocks timed by their Liberty views instead of their netlists
foreach file $view_libs {
  read_liberty $file
}

# ====================================================================
# Netlists and parasitics
# ====================================================================

foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design

set instances [dict keys $blocks]
foreach instance [concat $instances $views] {
  if {[get_cells -quiet $instance] eq ""} {
    puts "FLAT-TIMING ERROR: $design has no instance $instance"
    exit 2
  }
}

set complete 1
if {$top_spef eq ""} {
  set complete 0
  puts "FLAT-TIMING note: no parasitics for the nets of $design itself, so its wires are timed as ideal"
} else {
  read_spef $top_spef
}
dict for {instance spef} $blocks {
  read_spef -path $instance $spef
}
set loaded [clock milliseconds]

# ====================================================================
# Constraints
# ====================================================================

# The port budgets count from the mean arrival of the built tree. In
# the flat design that mean takes in the blocks' registers too, so port
# paths read somewhat differently from the level's own sign-off.
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The level's own constraints derate only its own macros, so every
# macro of the flat design gets the typical view's 10 % here.
set macros [get_lib_cells -quiet [lmap cell $macro_cells { string cat */ $cell }]]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late  -cell_delay 1.10 $macros

# ====================================================================
# Parasitic annotation
# ====================================================================

# A driver without parasitics is a fault only where its net has loads.
# The full adders leave some carry outputs open, and these count for
# nothing.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
set annotation_file [open [file join $out annotation.rpt] w]
puts $annotation_file $text
puts $annotation_file "Loaded drivers without parasitics: [llength $unannotated]"
foreach name $unannotated {
  puts $annotation_file "  $name"
}
close $annotation_file
if {[llength $unannotated] > 0} {
  set complete 0
}

# ====================================================================
# Figures
# ====================================================================

proc failing_endpoints {side} {
  llength [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
             -slack_max -1e-6]
}

proc worst_paths {side count args} {
  set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
              -sort_by_slack {*}$args]
  set rows {}
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    lappend rows [list [format %.1f [get_property $end slack]] \
                    [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]]]
  }
  return $rows
}

set summary [open [file join $out summary.txt] w]
proc say {line} {
  puts $::summary $line
  puts "FLAT-TIMING $line"
}

say "design $design  mode $mode  corner $corner  blocks [llength $instances]"
say ""
say [format "%-6s %12s %14s %10s" check worst_ps tns_ps failing]
# Hand-off margins on top of the uncertainty: setup at SS, hold at FF,
# and no negative slack at any corner.
set margins [dict create setup [expr {$corner eq "SS" ? 25.0 : 0.0}] \
                         hold  [expr {$corner eq "FF" ? 10.0 : 0.0}]]
set verdict pass
set below {}
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [failing_endpoints $side]
  say [format "%-6s %12.1f %14.1f %10d" $check $worst $total $failing]
  if {![string is double -strict $worst]} {
    set verdict fail
    lappend below "$check slack not read ($worst)"
  } elseif {$worst < [dict get $margins $check]} {
    set verdict fail
    lappend below [format "%s %.1f ps under the margin of %.1f ps" $check $worst [dict get $margins $check]]
  }
  dict set figures $check $worst
}
foreach line $below {
  say "MARGIN $line"
}

# Register to register, over the whole design and inside each block,
# for comparison with each level's own sign-off figures
set registers [all_registers -cells]
set register_groups [list $design $registers]
foreach instance $instances {
  set inside {}
  foreach cell $registers {
    if {[string match $instance/* [get_full_name $cell]]} {
      lappend inside $cell
    }
  }
  lappend register_groups $instance $inside
}
say ""
say [format "%-20s %10s %12s %12s" registers count setup_ps hold_ps]
foreach {label cells} $register_groups {
  set row [format "%-20s %10d" $label [llength $cells]]
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -from $cells -to $cells -group_path_count 1 -sort_by_slack]
    append row [format " %12s" [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]]
  }
  say $row
}

if {[llength $instances] > 0} {
  set boundary [get_pins [lmap instance $instances { string cat $instance /* }]]
}
foreach {check side} {setup max hold min} {
  say ""
  say "worst $check endpoints (slack_ps startpoint endpoint)"
  foreach row [worst_paths $side 5] {
    say "  [join $row {  }]"
  }
  if {[llength $instances] > 0} {
    say "worst $check paths across a block boundary"
    foreach row [worst_paths $side 5 -through $boundary] {
      say "  [join $row {  }]"
    }
  }
}

# ====================================================================
# Figures at the block boundary
# ====================================================================

# The same figures come from a flat run and from a run on the blocks'
# views, for comparison: register paths into the blocks (ending at a
# register inside them, or at a view's pin), out of them and between the
# level's own registers, and the paths from and to its ports. A path that
# passes through a block from an input to an output counts as out of it
# in both. Port budgets count from the mean clock arrival at the
# registers, which in a flat run includes the blocks' registers, so the
# port paths differ unless both runs read constraints with the reference
# pins resolved.
set edge [concat $instances $views]
if {[llength $edge] > 0} {
  set edge_inputs  [get_pins -filter "direction == input" [lmap instance $edge { string cat $instance /* }]]
  set edge_outputs [get_pins -filter "direction == output" [lmap instance $edge { string cat $instance /* }]]
  set own {}
  set enclosed {}
  foreach cell $registers {
    set name [get_full_name $cell]
    set inside 0
    foreach instance $edge {
      if {$name eq $instance || [string match $instance/* $name]} {
        set inside 1
        break
      }
    }
    if {$inside} {
      lappend enclosed $cell
    } else {
      lappend own $cell
    }
  }
  if {[llength $views]} {
    set into [list -from $own -to $edge_inputs]
  } else {
    set into [list -from $own -through $edge_inputs -to $enclosed]
  }
  set data_inputs [all_inputs -no_clocks]
  set groups [list into      $into \
                   out       [list -through $edge_outputs -to $own] \
                   own       [list -from $own -to $own] \
                   in_ports  [list -from $data_inputs] \
                   out_ports [list -to [all_outputs]]]
  say ""
  say "boundary figures, [llength $own] registers outside the blocks"
  say [format "%-10s %12s %12s" boundary setup_ps hold_ps]
  foreach {label selection} $groups {
    set row [format "%-10s" $label]
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -sort_by_slack]
      append row [format " %12s" [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]]
    }
    say $row
  }
}

# ====================================================================
# Path reports
# ====================================================================

report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file join $out setup.rpt]
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file join $out hold.rpt]
if {[llength $instances] > 0} {
  report_checks -path_delay max -through $boundary -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $out setup_boundary.rpt]
  report_checks -path_delay min -through $boundary -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $out hold_boundary.rpt]
}

# ====================================================================
# Verdict
# ====================================================================

set finished [clock milliseconds]
say ""
say [format "load %.1f s  timing %.1f s" [expr {($loaded - $started) / 1000.0}] \
       [expr {($finished - $loaded) / 1000.0}]]

if {!$complete} {
  say "INCOMPLETE: [llength $unannotated] loaded drivers without parasitics[expr {$top_spef eq "" ? ", no parasitics for $design" : ""}]"
  set verdict fail
}
if {$verdict eq "fail"} {
  say [format "FAIL %s %s %s: setup %.1f ps, hold %.1f ps" $design $mode $corner \
         [dict get $figures setup] [dict get $figures hold]]
  close $summary
  exit 1
}
say [format "PASS %s %s %s: setup %.1f ps, hold %.1f ps" $design $mode $corner \
       [dict get $figures setup] [dict get $figures hold]]
close $summary
exit 0
