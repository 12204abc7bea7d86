# ----------------------------------------------------------------------
# check_clock_tree.tcl    Clock skew and clock slew of a routed level
# ----------------------------------------------------------------------

# One corner and one mode a session, named in the environment as the
# flow names its settings. CHECK_NETLISTS lists the top's netlist ahead
# of the hardened blocks', so that a block's netlist replaces any empty
# module that the top's declares for it. CHECK_BLOCK_SPEFS pairs each
# block instance with its SPEF.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FAULT: $name is not set"
    exit 1
  }
  return $default
}

set design      [setting CHECK_DESIGN]
set corner      [setting CHECK_CORNER]
set mode        [setting CHECK_MODE]
set skew_limit  [setting CHECK_SKEW_PS]
set block_limit [setting CHECK_BLOCK_SKEW_PS $skew_limit]
set block_spefs [setting CHECK_BLOCK_SPEFS none]
set faults      0

proc fault {text} {
  incr ::faults
  puts "FAULT: $text"
}

# ======================================================================
# Design and parasitics
# ======================================================================

suppress_msg 1212

foreach file [setting CHECK_LIBERTY] {
  read_liberty $file
}
foreach file [setting CHECK_NETLISTS] {
  read_verilog $file
}
link_design $design

read_spef [setting CHECK_SPEF]
set blocks {}
if {$block_spefs ne "none"} {
  foreach {instance file} $block_spefs {
    read_spef -path $instance $file
    lappend blocks $instance
  }
}

# ======================================================================
# Constraints
# ======================================================================

# The SDC may branch on the corner and mode by the sign-off command's
# variable names, so they are set the same way here.
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [setting CHECK_ROLE] SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1

# Every clock-path slew limit that the SDC sets passes through this
# command, whichever form of set_max_transition it takes. It is recorded
# on its way, because the timer keeps no query for it.
set slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::recorded_set_slew_limit_clk
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    foreach transition [expr {$rise_fall eq "rise_fall" ? {rise fall} : [list $rise_fall]}] {
      set key [list [get_name $clock] $transition]
      set limit [sta::time_sta_ui $slew]
      if {![dict exists $::slew_limits $key] || $limit < [dict get $::slew_limits $key]} {
        dict set ::slew_limits $key $limit
      }
    }
  }
  ::sta::recorded_set_slew_limit_clk $clock $rise_fall $path_type $min_max $slew
}

read_sdc [setting CHECK_SDC]
rename ::sta::set_slew_limit_clk {}
rename ::sta::recorded_set_slew_limit_clk ::sta::set_slew_limit_clk

foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}

puts "Clock tree check of $design at $corner in mode $mode"

# ======================================================================
# Register clock arrivals
# ======================================================================

# A register's arrival is taken midway between its early and late
# values, so that the derate for on-chip variation does not count as
# skew. Macros count with the registers, since the tree balances them
# as sinks.
proc arrivals_of {pin clock transition} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1} {
    set early [get_property $pin arrival_min_$transition]
    set late  [get_property $pin arrival_max_$transition]
    if {[string is double -strict $early] && [string is double -strict $late] &&
        abs($early) < 1e9 && abs($late) < 1e9} {
      return [expr {($early + $late) / 2.0}]
    }
    return ""
  }

  # A pin that several clocks reach is read clock by clock.
  with_output_to_variable report [list report_arrival -digits 6 $pin]
  foreach line [split $report \n] {
    if {[regexp {^\((\S+) [\^v]\) r (\S+) f (\S+)} $line -> name rise fall] && $name eq [get_name $clock]} {
      set value [expr {$transition eq "rise" ? $rise : $fall}]
      if {[scan $value %f:%f early late] == 2} {
        return [expr {($early + $late) / 2.0}]
      }
    }
  }
  return ""
}

# Skew groups: the whole design, then each hardened block alone
set groups [list all "" $skew_limit]
set clocked_groups {}
foreach block $blocks {
  lappend groups $block "$block/" $block_limit
}

foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set clock_name [get_name $clock]
  set sinks {}
  set unclocked {}
  foreach {transition option} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      set arrival [arrivals_of $pin $clock $transition]
      if {$arrival eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      lappend sinks [list [get_full_name $pin] $arrival]
    }
  }
  if {[llength $unclocked]} {
    fault "[llength $unclocked] register clock pins have no arrival of $clock_name, such as [lindex $unclocked 0]"
  }
  if {![llength $sinks]} {
    continue
  }

  foreach {group prefix limit} $groups {
    set members [lsearch -all -inline -glob -index 0 $sinks "${prefix}*"]
    if {![llength $members]} {
      continue
    }
    dict incr clocked_groups $group [llength $members]
    set ordered  [lsort -real -index 1 $members]
    set earliest [lindex $ordered 0]
    set latest   [lindex $ordered end]
    set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
    puts [format "skew   %-10s %-9s %6d sinks  arrival %7.1f to %7.1f ps  skew %6.1f ps  limit %s ps" \
            $clock_name $group [llength $members] [lindex $earliest 1] [lindex $latest 1] $skew $limit]
    puts [format "       earliest %s, latest %s" [lindex $earliest 0] [lindex $latest 0]]
    if {$skew > $limit} {
      fault [format "skew of %s over %s is %.1f ps, above %s ps" $clock_name $group $skew $limit]
    }
  }
}

# A block without registers was linked as an empty module.
foreach {group prefix limit} $groups {
  if {![dict exists $clocked_groups $group]} {
    fault "no clocked register found in $group"
  }
}

# ======================================================================
# Clock-path slew
# ======================================================================

# Every pin of the clock network counts: the port, buffer and inverter
# pins, clock gates, muxes, and the clock pins of registers and macros.
set clock_pins {}
set ports [[sta::top_instance] pin_iterator]
while {[$ports has_next]} {
  set pin [$ports next]
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
$ports finish
foreach instance [sta::network_leaf_instances] {
  foreach pin [get_pins -of_objects $instance] {
    if {[sta::is_clock $pin]} {
      lappend clock_pins $pin
    }
  }
}

set worst_slew   0.0
set worst_pin    ""
set over         0
set worst_over   ""
set worst_excess 0.0
set unread       {}
foreach pin $clock_pins {
  set clock_names [lmap clock [get_property $pin clocks] { get_name $clock }]
  foreach transition {rise fall} {
    set slew [get_property $pin slew_max_$transition]
    if {![string is double -strict $slew]} {
      lappend unread [get_full_name $pin]
      continue
    }
    set limit ""
    foreach name $clock_names {
      if {[dict exists $slew_limits [list $name $transition]]} {
        set value [dict get $slew_limits [list $name $transition]]
        if {$limit eq "" || $value < $limit} {
          set limit $value
        }
      }
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin  [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
      if {$slew - $limit > $worst_excess} {
        set worst_excess [expr {$slew - $limit}]
        set worst_over [format "%.1f ps (%s) at %s against %.1f ps" $slew $transition [get_full_name $pin] $limit]
      }
    }
  }
}

if {![dict size $slew_limits]} {
  puts [format "slew   %d clock pins, worst %.1f ps at %s, no clock-path limit in the constraints" \
          [llength $clock_pins] $worst_slew $worst_pin]
} else {
  set listed [join [lmap {key value} $slew_limits { format "%s %s %.1f ps" {*}$key $value }] ", "]
  puts [format "slew   %d clock pins, worst %.1f ps at %s, limits %s" \
          [llength $clock_pins] $worst_slew $worst_pin $listed]
  if {$over} {
    fault "clock slew over its limit at $over pin transitions, worst $worst_over"
  }
}

if {[llength $unread]} {
  fault "no slew read at [llength $unread] clock pin transitions, such as [lindex $unread 0]"
}

# A clock without a limit of its own would leave its tree unchecked.
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  foreach transition {rise fall} {
    if {![dict exists $slew_limits [list [get_name $clock] $transition]]} {
      fault "no clock-path limit in the constraints for [get_name $clock] $transition"
    }
  }
}
if {![llength $clock_pins]} {
  fault "no clock pins found"
}

# ======================================================================
# Verdict
# ======================================================================

if {$faults} {
  puts "Clock tree check $corner $mode: FAIL ($faults faults)"
  exit 1
}
puts "Clock tree check $corner $mode: PASS"
