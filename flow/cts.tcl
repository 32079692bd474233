# Clock tree

source $::env(FLOW_DIR)/common.tcl

open_stage 3_place
read_constraints func
set_dont_use $dont_use_cells

free_test_inputs

# Take the memories off the clock while the tree is built. On a macro tree of their own they arrived
# 0.2 to 0.7 ns after the flip-flops that write them at slow (run 19), which cost about 7,100 hold buffers.
step "detach memory clocks"
set block [ord::get_db_block]
set memory_clock_pins {}
set memory_wrappers [dict create]
dict for {wrapper inst} [find_memories] {
  dict set memory_wrappers [$inst getName] $wrapper
  foreach iterm [$inst getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getName] ne "clk"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on [[$iterm getNet] getName], not clk"
    }
    dict lappend memory_clock_pins [$inst getName] [[$iterm getMTerm] getName]
    $iterm disconnect
  }
}
note "[dict size $memory_clock_pins] memories taken off the clock while the tree is built"

# Build one tree per clock from its port. Liberty's fanout limit of 8 binds the tree too,
# so leaves are clustered by 8 and the trunk from the mid-south clk pin is buffered every 100 um.
step "clock tree"
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets
report_cts

step "legalize the tree"
detailed_placement

# Read the constraints again so that the port budgets follow the tree
step "propagated clocks"
set ::clock_tree_built 1
read_constraints func
free_test_inputs
estimate_parasitics -placement

# Hang each memory on the tree through a buffer of its own, fed from the tree net whose arrival puts
# its clock pins a little ahead of the earliest flip-flop that writes it, at the slow corner. The read
# paths gain the same amount, and the pins stay inside the registers' latency spread.
step "schedule memory clocks"
set memory_clock_buffer sg13g2_buf_4
set memory_clock_buffer_delay 0.12
set memory_clock_lead 0.05
set memory_clock_reach 250.0
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
set tree_nets {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni [concat $clock_root_buffer $clock_buffers]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      lappend pending $output
    }
  }
}
set register_latencies [lmap pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  expr {$arrival eq "" ? [continue] : $arrival}
}]
set earliest_register [tcl::mathfunc::min {*}$register_latencies]
# Tree nets near a point with room for one more load, with their drivers' arrival at slow
proc tree_candidates {x y} {
  global tree_nets dbu clock_cluster_size memory_clock_reach
  set found {}
  foreach net $tree_nets {
    set driver ""
    set loads 0
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
      lassign [$iterm getAvgXY] - pin_x pin_y
      set x0 [expr {min($x0, $pin_x)}]
      set y0 [expr {min($y0, $pin_y)}]
      set x1 [expr {max($x1, $pin_x)}]
      set y1 [expr {max($y1, $pin_y)}]
    }
    if {$driver eq "" || $loads >= $clock_cluster_size} continue
    set distance [expr {(max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)) / double($dbu)}]
    if {$distance > $memory_clock_reach} continue
    lappend found $net [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]
  }
  return $found
}

# The latest candidate that arrives by the target and not before the earliest register, else the closest
proc choose_source {candidates delay target earliest} {
  set best ""
  set best_error 1e9
  foreach {net arrival} $candidates {
    set expected [expr {$arrival + $delay}]
    set error [expr {$expected <= $target && $expected >= $earliest ? $target - $expected : 1.0 + abs($expected - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

set memory_targets [dict create]
dict for {name pins} $memory_clock_pins {
  set inst [$block findInst $name]
  set inputs [lmap pin [get_pins $name/*] {
    expr {[get_property $pin direction] eq "input" && ![string match *CLK [get_property $pin lib_pin_name]] ? $pin : [continue]}
  }]
  set writers [lmap pin [get_fanin -to $inputs -startpoints_only -flat] {
    set arrival [expr {[get_property $pin is_clock] ? [get_property $pin arrival_max_rise] : ""}]
    expr {$arrival eq "" ? [continue] : $arrival}
  }]
  if {![llength $writers]} {
    error "no clocked writer found for $name"
  }
  set writer [tcl::mathfunc::min {*}$writers]
  set target [expr {max($writer - $memory_clock_lead, $earliest_register)}]

  # Buffer just outside the halo on the pin side, below the clock pins' centre
  set xs [lmap mterm $pins {
    set box [[$inst findITerm $mterm] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
  }]
  set pin_x [expr {round([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set macro [$inst getBBox]
  if {[$pin_box yMin] - [$macro yMin] < [$macro yMax] - [$pin_box yMax]} {
    set place_y [expr {[$macro yMin] - round(($macro_halo + 2) * $dbu)}]
  } else {
    set place_y [expr {[$macro yMax] + round(($macro_halo + 2) * $dbu)}]
  }
  set candidates [tree_candidates $pin_x $place_y]
  set source [choose_source $candidates $memory_clock_buffer_delay $target $earliest_register]
  if {$source eq ""} {
    error "no tree net within $memory_clock_reach um of $name"
  }

  set wrapper [dict get $memory_wrappers $name]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_$wrapper"]
  $buffer setLocation $pin_x $place_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create $block "clknet_$wrapper"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach mterm $pins {
    [$inst findITerm $mterm] connect $net
  }
  dict set memory_targets $name [list $target $writer $buffer $candidates]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Choose again with each buffer's own delay, measured on its placed load
dict for {name values} $memory_targets {
  lassign $values target writer buffer candidates
  set input [$buffer findITerm A]
  set delay [expr {[get_property [get_pins [$buffer getName]/X] arrival_max_rise]
    - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
  set source [choose_source $candidates $delay $target $earliest_register]
  if {$source ne [$input getNet]} {
    $input disconnect
    $input connect $source
  }
}
estimate_parasitics -placement
dict for {name values} $memory_targets {
  lassign $values target writer buffer
  set pin [get_pins $name/[lindex [dict get $memory_clock_pins $name] 0]]
  note [format "memory clock %s: %.3f ns at slow, target %.3f, earliest writer %.3f, fed from %s" $name \
    [get_property $pin arrival_max_rise] $target $writer [[[$buffer findITerm A] getNet] getName]]
}
report_worst_slack -max
report_worst_slack -min

step "repair setup"
repair_timing -setup -setup_margin $setup_margin

step "repair hold"
repair_hold $hold_margin

step "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

step "checks"
global_connect
hold_test_inputs
check_macros
check_supplies
check_constrained
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 4_1_cts
