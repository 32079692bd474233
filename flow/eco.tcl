# Engineering change on the routed design

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/diodes.tcl

# One round from ECO_FROM to ECO_TO in ECO_MODE; the flow runs two in func and then one in shift, each
# on freshly extracted wires
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set mode $::env(ECO_MODE)
open_stage $from
file delete -force $build/${to}_drc.rpt
set ::clock_tree_built 1
read_constraints $mode
set_dont_use $dont_use_cells

# Measure on the extracted wires of the routed stage. In func the test inputs are freed as in shift mode.
# Shift mode gets a round of its own because its hold between clk, pclk and tck depends on the routed
# clock trees: in run 42 the pclk-to-clk crossings repaired on placement estimates missed by 0.38 ns.
step "read parasitics"
read_corner_spefs $build/$from.spef
if {$mode eq "func"} {
  free_test_inputs
}

proc worst_slack {delay corner} {
  set path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack -scenes $corner]
  return [expr {[llength $path] ? [get_property [lindex $path 0] slack] : 1e9}]
}

# Pins over a limit, from the report, since sta::max_fanout_violation_count crashed here (run 17)
proc limit_violations {check} {
  utl::teeStringBegin
  report_check_types -$check -violators
  return [regexp -all {VIOLATED} [utl::teeStringEnd]]
}

# Repair when the smallest slew or capacitance slack is under this share of its limit. The corners'
# SPEFs are scaled as sign-off's, so the margin covers only what rerouting may add.
set eco_electrical_margin 10

# Repair hold under the first margin up to the second. The flow and sign-off read the same Liberty, so
# the margin is kept for the ECO's own reroute only; release 1.0 ended at +0.021 ns at fast on it.
set eco_hold_trigger 0.03
set eco_hold_margin 0.05

proc measure {label} {
  global eco_electrical_margin eco_hold_trigger
  set setup [worst_slack max slow]
  set hold [expr {min([worst_slack min slow], [worst_slack min fast])}]
  set slew [limit_violations max_slew]
  set capacitance [limit_violations max_capacitance]
  set fanout [limit_violations max_fanout]
  set slew_share [expr {100 * [sta::max_slew_check_slack_limit]}]
  set capacitance_share [expr {100 * [sta::max_capacitance_check_slack_limit]}]
  note [format "%s: setup WNS %.3f ns at slow, hold WNS %.3f ns, slew %d, capacitance %d, fanout %d pins over" \
    $label $setup $hold $slew $capacitance $fanout]
  note [format "%s: least slew slack %.1f%% and capacitance slack %.1f%% of the limit" $label $slew_share \
    $capacitance_share]
  return [expr {$setup < 0 || $hold < $eco_hold_trigger || $slew_share < $eco_electrical_margin
    || $capacitance_share < $eco_electrical_margin}]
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

# BIST collars whose flip-flops fall outside the other registers' clock arrivals at slow. The tree stage
# moves each collar's gate on global routes, and in run 42 the routed tree put u_bin_mem1's collar 0.13 ns
# after the latest register and u_out_mem2's 0.10 ns before the earliest, 0.765 ns of skew against 0.6.
proc collar_outliers {} {
  global memory_masters
  set collars [dict create]
  set others {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $memory_masters} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    if {[regexp {^(.*)/u_collar/} [get_full_name $pin] -> prefix]} {
      dict lappend collars $prefix $arrival
    } else {
      lappend others $arrival
    }
  }
  set earliest [tcl::mathfunc::min {*}$others]
  set latest [tcl::mathfunc::max {*}$others]
  set outliers {}
  dict for {prefix arrivals} $collars {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    if {$high > $latest} {
      lappend outliers $prefix late [expr {$high - $latest}]
    } elseif {$low < $earliest} {
      lappend outliers $prefix early [expr {$earliest - $low}]
    }
    note [format "collar %s flops %.3f to %.3f ns, other registers %.3f to %.3f ns" $prefix $low $high $earliest \
      $latest]
  }
  return $outliers
}

set collar_moves {}
if {$mode eq "func"} {
  set collar_moves [collar_outliers]
}

# Repair only what the extracted wires break; a clean design passes through unchanged
if {[measure "extracted"] || [llength $collar_moves]} {
  step "repair on extracted wires"
  set before [net_signatures]
  remove_fillers
  global_route -start_incremental

  # Hang a late collar's gate one buffer higher in the tree, and delay an early one with buffers
  set block [ord::get_db_block]
  set collar_buffer [[ord::get_db] findMaster sg13g2_buf_2]
  set index 0
  foreach {prefix side amount} $collar_moves {
    set gate [$block findInst $prefix/u_collar/u_clock_gate]
    if {$gate eq "NULL"} {
      error "no collar clock gate $prefix/u_collar/u_clock_gate"
    }
    set input [$gate findITerm CLK]
    set net [$input getNet]
    if {$side eq "late"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        note [format "collar %s %.3f ns late, left: its tap is not driven by a buffer" $prefix $amount]
        continue
      }
      $input disconnect
      $input connect [[$driver findITerm A] getNet]
      note [format "collar %s %.3f ns late, gate moved from %s to %s" $prefix $amount [$net getName] \
        [[$input getNet] getName]]
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
    } else {
      lassign [$gate getLocation] x y
      set count [expr {int(ceil($amount / 0.10))}]
      for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block $collar_buffer "${to}_collar_delay_$index"]
        set delayed [odb::dbNet_create $block "${to}_collar_net_$index"]
        $delayed setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm X] connect $delayed
        $input disconnect
        $input connect $delayed
        incr index
      }
      note [format "collar %s %.3f ns early, %d delay buffers ahead of its gate" $prefix $amount $count]
    }
  }

  # The timer counts antenna diodes as loads, and the kit's fanout rule does not. Nets over the limit
  # only through their diodes are held, since in runs 17 and 18 the weak fanout buffers that repair put
  # on the BIST bus broke the capacitance limit (405 fF against 300).
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
          incr diodes
        }
      }
    }
    if {$diodes && $loads > 8 && $loads - $diodes <= 8} {
      lappend held [$net getName]
      $net setDoNotTouch 1
    }
  }
  note "[llength $held] nets over the fanout limit only through antenna diodes are held"

  # A held net with a pin over its capacitance or slew limit goes back to repair, which may buffer it. In
  # run 33 a BIST bus bit stayed at 0.62 pF against 0.60 on its flip-flop, already at the strongest drive,
  # and in run 36 a memory data input stayed at 0.62 ns of slew against 0.60.
  utl::teeStringBegin
  report_check_types -max_capacitance -max_slew -violators
  set over [lmap {- pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} \
    [utl::teeStringEnd]] {set pin}]
  set released 0
  foreach name $held {
    set net [[ord::get_db_block] findNet $name]
    foreach iterm [$net getITerms] {
      if {"[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" in $over} {
        $net setDoNotTouch 0
        set held [lsearch -all -inline -not -exact $held $name]
        incr released
        break
      }
    }
  }
  note "$released held nets over their capacitance or slew limit released to repair"

  # Repair judges its own wire estimates, so a long net that the extracted wires put over a limit can pass
  # there. Give a small buffer or inverter that drives such a pin a larger size: in run 36 a sg13g2_buf_1
  # drove a memory data input 580 um away at 0.62 ns of slew, against 0.60, through both rounds of repair,
  # and in run 38 a sg13g2_inv_1 drove u_bin_mem1's A_REN at 0.65 ns.
  set over_pins [dict create]
  foreach pin $over {
    dict set over_pins $pin 1
  }
  set weak {}
  set delayed {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set hits {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
      set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      if {[dict exists $over_pins $name]} {
        lappend hits $name
      }
    }
    if {![llength $hits] || $driver eq ""} continue
    if {[regexp {^sg13g2_(buf|inv)_([124])$} [[$driver getMaster] getName]]} {
      lappend weak $driver
    } elseif {[string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
      lappend delayed [list $driver $net $hits]
    }
  }
  foreach driver [lsort -unique $weak] {
    regexp {^sg13g2_(buf|inv)_([124])$} [[$driver getMaster] getName] -> kind size
    $driver swapMaster [[ord::get_db] findMaster sg13g2_${kind}_[expr {$size < 4 ? 4 : 8}]]
  }
  note "[llength [lsort -unique $weak]] buffers and inverters driving pins over a limit upsized"

  # A delay cell comes in one drive strength, so a pin over its limit behind one gets a buffer beside it:
  # in run 42 a hold cell drove u_out_mem3's A_ADDR[7] 230 um away at 0.62 ns of slew at slow.
  set count 0
  foreach entry $delayed {
    lassign $entry driver net hits
    if {[$net isDoNotTouch]} continue
    lassign [$driver getLocation] x y
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $hits] -buffer_name ${to}_slew_$count \
      -net_name ${to}_slew_net_$count -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    incr count
  }
  note "[llength $delayed] nets behind a delay cell with a pin over a limit buffered"
  repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
  repair_timing -setup -setup_margin 0
  repair_hold $eco_hold_margin
  foreach name $held {
    [[ord::get_db_block] findNet $name] setDoNotTouch 0
  }

  # A buffer put ahead of a memory input leaves the memory's diode on the driver's side
  set tag [regsub {^[0-9]+_} $to ""]
  connect_edge_diodes $tag
  detailed_placement
  if {[connect_edge_diodes ${tag}_legal]} {
    detailed_placement
  }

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
  detailed_route -output_drc $build/${to}_drc.rpt -droute_end_iter $route_iterations -verbose 1

  # Rerouted nets can break antenna rules again
  set rounds 0
  while {[check_antennas -report_file $build/${to}_antennas.rpt] && $rounds < 2} {
    repair_antennas -iterations 1
    global_connect
    detailed_route -output_drc $build/${to}_drc.rpt -droute_end_iter $route_iterations -verbose 1
    incr rounds
  }
  note "antenna repair rounds after the change: $rounds"
  filler_placement $fill_cells
  global_connect
  note "repaired; the final stage's report measures the result"
} else {
  note "no change needed"
}

step "checks"
if {$mode eq "func"} {
  hold_test_inputs
}
check_edge_diodes
check_macros
check_supplies
check_constrained
if {![design_is_routed]} {
  error "unrouted nets remain"
}
set violations 0
if {[file exists $build/${to}_drc.rpt]} {
  set report [open $build/${to}_drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
}
note "router violations after the change: $violations"
if {$violations} {
  error "$violations router violations after the change"
}

save_stage $to
