# ----------------------------------------------------------------------
# stage_figures.tcl    Timing, clock and size figures of a stage
# ----------------------------------------------------------------------

# Clock arrival at a pin, midway between early and late, for a rising
# edge of the clock at that scene; empty where the clock does not reach.
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Spread of the register clock pins of the clock with the most
# registers, and the offset of every macro clock pin on it from their
# mean, at one scene. Clock gates and macros are no registers here, as at
# sign-off.
proc clock_spread {scene} {
  set main ""
  set most -1
  foreach clock [all_clocks] {
    set count [llength [all_registers -clock_pins -clock $clock]]
    if {$count > $most} {
      set main $clock
      set most $count
    }
  }
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins -clock $main] {
    set arrival [clock_arrival $pin $scene]
    if {$arrival eq ""} continue
    set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
    if {[$master isBlock]} {
      lappend macros [list [get_full_name $pin] $arrival [$master getName]]
    } else {
      lappend registers $arrival
    }
  }
  set count [llength $registers]
  if {!$count} {
    return [dict create count 0]
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / $count}]
  set result [dict create count $count mean $mean \
                min [tcl::mathfunc::min {*}$registers] max [tcl::mathfunc::max {*}$registers]]
  foreach macro $macros {
    lassign $macro name arrival master_name
    dict lappend result macros [list $name [expr {$arrival - $mean}] $master_name]
  }
  return $result
}

# Standard cells without fill and taps, their threshold mix and the
# utilization as the floorplan counts it: cells, taps and macros over
# the core.
proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set slvt  0
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $size}]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  dict create cells $cells slvt_pct [expr {100.0 * $slvt / $cells}] \
    utilization_pct [expr {100.0 * $area / $core_area}]
}

# One file of figures per stage, also printed to the log
proc write_stage_figures {stage} {
  set lines {}
  foreach scene {slow fast} {
    foreach side {max min} check {setup hold} {
      lappend lines [format "%-6s %-5s  WNS %9.1f ps   TNS %11.1f ps" $scene $check \
        [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
    }
  }
  foreach scene {slow fast} {
    set spread [clock_spread $scene]
    if {![dict get $spread count]} {
      lappend lines "$scene  clock  no register is clocked"
      continue
    }
    lappend lines [format "%-6s clock  latency %6.1f ps   skew %5.1f ps   (%d registers)" $scene \
      [dict get $spread mean] [expr {[dict get $spread max] - [dict get $spread min]}] \
      [dict get $spread count]]
    if {[dict exists $spread macros]} {
      foreach macro [dict get $spread macros] {
        lassign $macro name offset
        lappend lines [format "%-6s macro  %+6.1f ps from the mean   %s" $scene $offset $name]
      }
    }
  }
  set cells [cell_figures]
  lappend lines [format "cells  %d   SLVT %.1f %%   utilization %.1f %%" \
    [dict get $cells cells] [dict get $cells slvt_pct] [dict get $cells utilization_pct]]

  set channel [open $::env(REPORTS_DIR)/${stage}_figures.txt w]
  foreach line $lines {
    puts $channel $line
    puts "$stage: $line"
  }
  close $channel
}
