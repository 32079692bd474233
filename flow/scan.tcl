# Scan flop replacement

source $::env(FLOW_DIR)/common.tcl

# Swap flops here, ahead of the grid; the chains are stitched after global placement
open_stage 2_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

step "replace flops"
set swapped [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_masters $name]} continue
  lassign [clock_source $inst] clock inverted
  if {$clock eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  if {$clock in $scan_unscanned_clocks} {
    dict incr kept $clock
    continue
  }
  if {![dict exists $scan_chains_per_clock $clock]} {
    error "[$inst getName] is clocked by $clock, which has no scan chain"
  }

  # Rebuild the instance on the scan master under its own name
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $name]] $inst_name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  dict incr swapped $clock
}
dict for {clock count} $swapped {
  note "replaced $count flops on $clock"
}
dict for {clock count} $kept {
  note "kept $count flops on $clock out of scan"
}

save_stage 3_scan
