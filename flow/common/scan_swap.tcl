# ----------------------------------------------------------------------
# scan_swap.tcl    Swap flops for their mux-D scan twins
# ----------------------------------------------------------------------

# Runs once the floorplan exists. Each DFFHQN and DFFLQN becomes the SDFH
# or SDFL of the same drive and threshold, with SE on scan_en. Chains are
# stitched after global placement. Flops with an asynchronous reset (reset
# synchronizers, TAP) have no twin, and the other flops on the TAP clock
# belong to the TAP too; all of them stay out of the chains.

source [file join [file dirname [info script]] clock_domain.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# The twin has two pins more, so each flop is rebuilt under its own name
# and joined to the same nets.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name {SDF\1\2} twin_name]} {
    continue
  }
  if {[clock_domain [$inst findITerm CLK]] eq "tck"} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "Scan swap: no twin $twin_name for [$inst getName]."
  }
  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops replaced by their scan twins."
