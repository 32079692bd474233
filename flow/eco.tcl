# Engineering change on the routed design

source $::env(FLOW_DIR)/common.tcl

open_stage 5_route
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells

# Measure on the extracted wires of the routed stage, with the test inputs free as in shift mode
step "read parasitics"
read_spef $build/5_route.spef
free_test_inputs

proc worst_slack {delay corner} {
  set path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack -scenes $corner]
  return [expr {[llength $path] ? [get_property [lindex $path 0] slack] : 1e9}]
}

proc measure {label} {
  set setup [worst_slack max slow]
  set hold [expr {min([worst_slack min slow], [worst_slack min fast])}]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  note [format "%s: setup WNS %.3f ns at slow, hold WNS %.3f ns, slew %d, capacitance %d, fanout %d pins over" \
    $label $setup $hold $slew $capacitance $fanout]
  return [expr {$setup < 0 || $hold < 0 || $slew || $capacitance || $fanout}]
}

# Connections of every signal net, to find the nets that the repair touched
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Repair only what the extracted wires break; a clean design passes through unchanged
if {[measure "extracted"]} {
  step "repair on extracted wires"
  set before [net_signatures]
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 0.02
  detailed_placement

  # Reroute every net whose pins changed or moved
  set rerouted 0
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[[ord::get_db_block] findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  note "$rerouted nets to reroute"
  global_route -end_incremental
  detailed_route -output_drc $build/6_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  filler_placement $fill_cells
  global_connect
  note "repaired; the final stage's report measures the result"
} else {
  note "no change needed"
}

step "checks"
hold_test_inputs
check_macros
check_supplies
check_constrained
if {![design_is_routed]} {
  error "unrouted nets remain"
}
set violations 0
if {[file exists $build/6_eco_drc.rpt]} {
  set report [open $build/6_eco_drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
}
note "router violations after the change: $violations"
if {$violations} {
  error "$violations router violations after the change"
}

save_stage 6_eco
