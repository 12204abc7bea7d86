# ----------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by placed location
# ----------------------------------------------------------------------

# Runs after global placement. The chains are those whose scan_in port
# still drives nothing; scan_out[k] closes chain k. Each chain holds the
# flops of one clock domain only, and a synchronizer's first stage is
# always followed by its second stage, so that no chain ends on it and it
# feeds no other flop. SDFH has only QN, so each stage inverts.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_domain.tcl]

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Second stage of a synchronizer: the flop of the same instance whose D
# this flop's QN reaches, directly or through the one gate of its reset
proc second_stage {inst} {
  set prefix ""
  regexp {^(.*)first_stage} [$inst getName] -> prefix
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[string match SDF* [[$gate getMaster] getName]] || ![$iterm isInputSignal]} continue
    foreach output [$gate getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  foreach candidate $nets {
    foreach iterm [$candidate getITerms] {
      set flop [$iterm getInst]
      if {[string match SDF* [[$flop getMaster] getName]] && [[$iterm getMTerm] getName] eq "D" &&
          [string first $prefix [$flop getName]] == 0 && $flop ne $inst} {
        return $flop
      }
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ====================================================================
# Chain ports
# ====================================================================

set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} continue
  lappend chain_ports $index
}
set chain_ports [lsort -integer $chain_ports]
if {![llength $chain_ports]} {
  error "Scan stitch: no scan_in port is free."
}

# ====================================================================
# Scan flops by clock domain
# ====================================================================

set units {}
set paired {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![string match *first_stage* [$inst getName]]} continue
  set next [second_stage $inst]
  if {$next eq "NULL"} {
    error "Scan stitch: no second stage found behind [$inst getName]."
  }
  dict set paired [$next getName] 1
  set domain [clock_domain [$inst findITerm CLK]]
  dict lappend units $domain [list {*}[centre $inst] $inst $next]
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match *first_stage* [$inst getName]]} continue
  if {[dict exists $paired [$inst getName]]} continue
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "Scan stitch: no clock port found for [$inst getName]."
  }
  dict lappend units $domain [list {*}[centre $inst] $inst]
}

# Chains per domain, in proportion to its flops, one at least
set total 0
dict for {domain list} $units {
  incr total [llength $list]
}
set ranked {}
dict for {domain list} $units {
  lappend ranked [list [llength $list] $domain]
}
set domains [lmap item [lsort -integer -decreasing -index 0 $ranked] {lindex $item 1}]
if {[llength $domains] > [llength $chain_ports]} {
  error "Scan stitch: [llength $domains] clock domains for [llength $chain_ports] chains."
}
set left [llength $chain_ports]
set share {}
foreach domain $domains {
  set count [expr {max(1, round([llength $chain_ports] * [llength [dict get $units $domain]] / double($total)))}]
  set count [expr {min($count, $left - ([llength $domains] - [dict size $share] - 1))}]
  dict set share $domain $count
  incr left -$count
}
dict incr share [lindex $domains 0] $left

# ====================================================================
# Order by location
# ====================================================================

# A domain is cut into strips across its longer side, one per chain. Each
# chain runs away from the scan pins along the first half of its strip and
# back along the second half, in bands of 5 um crossed in turn, so that
# both of its ends lie near the pins.
proc pin_centre {names} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach name $names {
    set box [[$block findBTerm $name] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]
}

set band  [expr {5 * $dbu}]
set ports $chain_ports
set chains {}
foreach domain $domains {
  set units_here [dict get $units $domain]
  set count [dict get $share $domain]
  set names {}
  foreach port [lrange $ports 0 [expr {$count - 1}]] {
    lappend names "scan_in\[$port\]" "scan_out\[$port\]"
  }
  lassign [pin_centre $names] pin_x pin_y

  set xs [lmap unit $units_here {lindex $unit 0}]
  set ys [lmap unit $units_here {lindex $unit 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width >= $height} {
    lassign {0 1} along across
    set pin $pin_x
    set middle [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  } else {
    lassign {1 0} along across
    set pin $pin_y
    set middle [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  }
  set away [expr {$pin > $middle ? "-decreasing" : "-increasing"}]
  set back [expr {$pin > $middle ? "-increasing" : "-decreasing"}]

  set flops [lsort -integer -index $across $units_here]
  set size  [expr {int(ceil([llength $flops] / double($count)))}]
  for {set c 0} {$c < $count} {incr c} {
    set strip [lrange $flops [expr {$c * $size}] [expr {($c + 1) * $size - 1}]]
    set half  [expr {[llength $strip] / 2}]
    set order {}
    foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] \
            direction [list $away $back] {
      set keyed {}
      foreach unit $part {
        set step [expr {[lindex $unit $along] / $band}]
        set position [lindex $unit $across]
        lappend keyed [list $step [expr {$step % 2 ? -$position : $position}] $unit]
      }
      set keyed [lsort -integer -index 1 $keyed]
      set keyed [lsort -integer -index 0 $direction $keyed]
      foreach item $keyed {
        lappend order [lindex $item 2]
      }
    }
    set ports [lassign $ports port]
    lappend chains [list $port $domain $order]
  }
}

# ====================================================================
# Stitching
# ====================================================================

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

foreach chain $chains {
  lassign $chain port domain order
  set scan_in_term [$block findBTerm "scan_in\[$port\]"]
  set previous [$scan_in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in_term connect $previous
  }

  set length 0
  set last NULL
  foreach unit $order {
    foreach inst [lrange $unit 2 end] {
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN]]
      set last $inst
      incr length
    }
  }

  # The scan output was tied low; a buffer from the last QN now drives it.
  set scan_out_term [$block findBTerm "scan_out\[$port\]"]
  set out_net [$scan_out_term getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [centre $last] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts "Scan chain $port: $length flops of $domain"
}

# The new output buffers join the supply nets.
global_connect
