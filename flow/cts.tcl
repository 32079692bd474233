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
# The builder gives each clock gate's bank a tree of its own and balances it against the rest with delay
# buffers ahead of the gate; -balance_levels adds nothing to that in this OpenROAD (CTS-0132, obsolete).
step "clock tree"
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets
report_cts

# Split every tree net that drives more loads than the fanout limit. The builder gave the roots of some
# small trees (tck, and banks behind clock gates) 16 loads in run 31.
step "split wide clock nets"
set clock_split_buffer sg13g2_buf_8
set block [ord::get_db_block]
set split_master [[ord::get_db] findMaster $clock_split_buffer]
set split_nets 0

# Hang members ({iterm x y}) of a clock net on a new buffer of the net at their centre
proc buffer_group {net members name} {
  global block split_master
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member - x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $split_master "clkbuf_$name"]
  $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "clknet_$name"]
  $output setSigType CLOCK
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= $clock_cluster_size} continue
  if {[[$driver getMaster] getName] ni [concat $clock_root_buffer $clock_buffers $clock_gate_cell]} continue

  # Group the loads from west to east, each group behind a buffer at its centre
  set loads [lsort -integer -index 1 [lmap iterm $loads {
    lassign [$iterm getAvgXY] - x y
    list $iterm $x $y
  }]]
  set groups [expr {([llength $loads] + $clock_cluster_size - 1) / $clock_cluster_size}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    buffer_group $net $members "[$net getName]_split$group"
  }
  note "[$net getName]: [llength $loads] loads split over $groups buffers"
  incr split_nets
}
note "$split_nets clock nets split"

# A leaf net whose flip-flops spread over more than clock_leaf_span is split into groups within
# clock_group_span.
set clock_leaf_span 300.0
set clock_group_span 150.0
set dbu [$block getDbUnitsPerMicron]

# Groups of at most clock_cluster_size items, each within span um (half-perimeter), by halving the longer
# side of the bounding box at the median. Items are {object x y}.
proc spatial_groups {items span} {
  global clock_cluster_size dbu
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= 1 || ([llength $items] <= $clock_cluster_size
      && ($width + $height) <= $span * $dbu)} {
    return [list $items]
  }
  set items [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $items] / 2}]
  return [concat [spatial_groups [lrange $items 0 [expr {$half - 1}]] $span] \
    [spatial_groups [lrange $items $half end] $span]]
}

# Give the flip-flops that the builder hung on a branch net, beside its buffers, a leaf buffer of their own.
# On the branch they came a buffer early, and the spare flip-flops on an 826 um branch saw 164 ps of clock
# slew at typical (run 33), over the limit of 150.
set rehung 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set buffers 0
  set flops {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$master getName] in [concat $clock_root_buffer $clock_buffers]} {
      incr buffers
    } elseif {[regexp {^sg13g2_s?df} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $iterm
    }
  }
  if {$driver eq "" || !$buffers || ![llength $flops]} continue
  if {[[$driver getMaster] getName] ni [concat $clock_root_buffer $clock_buffers]} continue
  set flops [lsort -integer -index 1 [lmap iterm $flops {
    lassign [$iterm getAvgXY] - x y
    list $iterm $x $y
  }]]
  for {set first 0} {$first < [llength $flops]} {incr first $clock_cluster_size} {
    set members [lrange $flops $first [expr {$first + $clock_cluster_size - 1}]]
    buffer_group $net $members "[$net getName]_leaf$first"
    incr rehung [llength $members]
  }
}
note "$rehung flip-flops moved from branch nets to leaf buffers of their own"

# Split a leaf net whose flip-flops lie far apart into nearby groups, each behind a buffer at its centre.
# The builder clusters by count, not by distance, under a clock gate whose bank is spread: in run 37 one
# leaf of u_out_buffer2's count bank reached flip-flops 600 um apart, and the four at its far end saw
# 160.8 ps of clock slew at typical, over the limit of 150. The split adds a stage, so every other leaf of
# the same tree (a clock gate's, or pclk's) gets one buffer too, and the gated banks are brought back to
# the ungated median on global routes below.
#
# The leaves of clk's own tree are left as they are: a stage on each would cost about 1,100 buffers. In
# trials on run 37's placement stopped after the tree stage, a stage on clk's long leaves alone (run 38a),
# or its branch flip-flops grouped within 300 um (run 38b), spread the registers of clk over 0.75 and
# 0.63 ns at slow on placement estimates, against 0.59 ns with them left as they are (run 38) and 0.61 in
# run 37. In run 37 every clock pin over 68 ps of slew at typical was on a gated tree or pclk's; clk's own
# leaves, up to 660 um long, stayed under that.

# Flip-flop clock pins of a leaf net as {iterm x y}, or "" if the net drives anything else or has no
# buffer or gate of the tree as its driver
proc leaf_flops {net} {
  global clock_root_buffer clock_buffers clock_gate_cell
  set driver ""
  set flops {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^sg13g2_s?df} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [$iterm getAvgXY] - x y
      lappend flops [list $iterm $x $y]
    } elseif {![string match clkload* [[$iterm getInst] getName]]} {
      return ""
    }
  }
  set tree_cells [concat $clock_root_buffer $clock_buffers $clock_gate_cell]
  if {$driver eq "" || [[$driver getMaster] getName] ni $tree_cells} {
    return ""
  }
  return $flops
}

# The tree a clock net belongs to: the clock gate above it through buffers, else the port
proc tree_root {net} {
  global clock_gate_cell
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] eq $clock_gate_cell} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return ""
}

set leaves [dict create]
set long_roots [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set flops [leaf_flops $net]
  if {![llength $flops]} continue
  set root [tree_root $net]
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  dict set leaves $net [list $root $flops $span]
  if {$span > $clock_leaf_span && [llength $flops] > 1 && $root ne "clk"} {
    dict set long_roots $root 1
  }
}
set long_nets 0
set stage_nets 0
set long_buffers 0
dict for {net leaf} $leaves {
  lassign $leaf root flops span
  set long [expr {$span > $clock_leaf_span && [llength $flops] > 1}]
  if {$root eq "clk" || (!$long && ![dict exists $long_roots $root])} continue
  if {$long} {
    set groups [spatial_groups $flops $clock_group_span]
  } else {
    set groups [list $flops]
  }
  set index 0
  foreach members $groups {
    buffer_group $net $members "[$net getName]_near$index"
    incr index
    incr long_buffers
  }
  if {$long} {
    incr long_nets
    note [format "%s (tree %s): %d flip-flops over %.0f um split into %d groups" [$net getName] $root \
      [llength $flops] $span $index]
  } else {
    incr stage_nets
  }
}
note [format "%d leaf nets over %.0f um split, %d other leaves of %d trees given a stage, %d buffers" \
  $long_nets $clock_leaf_span $stage_nets [dict size $long_roots] $long_buffers]
global_connect

step "legalize the tree"
detailed_placement

# Read the constraints again so that the port budgets follow the tree
step "propagated clocks"
set ::clock_tree_built 1
read_constraints func
free_test_inputs
estimate_parasitics -placement

# Clock nets of the tree, found from the clk port through its buffers
set dbu [$block getDbUnitsPerMicron]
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

# Loads that chosen moves will add to a tree net, until the moves are made
set tap_loads [dict create]
set tap_points [dict create]

# Tree nets near a point with room for one more load, with their drivers' arrival at slow. A net that would
# spread over more than clock_tap_span (half-perimeter, driver included) with the point added is left out,
# because its other sinks pay for the long wire: nets that took two memory taps and a collar gate spread over
# 0.75 to 1.9 mm and put their flip-flops up to 0.9 ns behind the rest at slow.
proc tree_candidates {x y {reach ""}} {
  global tree_nets dbu clock_cluster_size memory_clock_reach tap_loads tap_points clock_tap_span
  if {$reach eq ""} {
    set reach $memory_clock_reach
  }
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
    if {[dict exists $tap_loads [$net getName]]} {
      incr loads [dict get $tap_loads [$net getName]]
    }
    if {[dict exists $tap_points [$net getName]]} {
      foreach point [dict get $tap_points [$net getName]] {
        lassign $point pin_x pin_y
        set x0 [expr {min($x0, $pin_x)}]
        set y0 [expr {min($y0, $pin_y)}]
        set x1 [expr {max($x1, $pin_x)}]
        set y1 [expr {max($y1, $pin_y)}]
      }
    }
    if {$driver eq "" || $loads >= $clock_cluster_size} continue
    set distance [expr {(max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)) / double($dbu)}]
    if {$distance > $reach} continue
    set span [expr {(max($x1, $x) - min($x0, $x) + max($y1, $y) - min($y0, $y)) / double($dbu)}]
    if {$span > $clock_tap_span} continue
    lappend found $net [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]
  }
  return $found
}

# The latest candidate that arrives by the target and not before the floor, else the closest
proc choose_source {candidates delay target floor} {
  set best ""
  set best_error 1e9
  foreach {net arrival} $candidates {
    set expected [expr {$arrival + $delay}]
    set error [expr {$expected <= $target && $expected >= $floor ? $target - $expected
      : 1.0 + abs($expected - $target) + ($expected < $floor ? 10.0 : 0.0)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

# A memory's tap within the usual reach if one lands between the floor and the target, else within twice
# the reach. In run 31 the taps near u_bin_mem1 and u_wgt_mem all arrived 0.5 ns after the target.
proc choose_memory_tap {x y delay target floor} {
  global memory_clock_reach
  foreach reach [list $memory_clock_reach [expr {2 * $memory_clock_reach}]] {
    set candidates [tree_candidates $x $y $reach]
    set chosen [choose_source $candidates $delay $target $floor]
    foreach {net arrival} $candidates {
      if {$net eq $chosen && $arrival + $delay <= $target && $arrival + $delay >= $floor} {
        return $chosen
      }
    }
  }
  return $chosen
}

proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [[$iterm getInst] getName]/X] arrival_max_rise]
    }
  }
  error "[$net getName] has no driver"
}

# Memory inputs by port: functional, or the BIST port that the collar drives
proc memory_inputs {name bist} {
  lmap pin [get_pins $name/*] {
    set port [get_property $pin lib_pin_name]
    expr {[get_property $pin direction] eq "input" && ![string match *CLK $port]
      && [string match *BIST* $port] == $bist ? $pin : [continue]}
  }
}

# Hang each memory on the tree through a buffer of its own, first from the tree net whose arrival puts its
# clock pins a little ahead of the earliest flip-flop that writes it, on placement estimates at slow
step "hang memory clocks"
set memory_clock_lead 0.05
set memory_clock_reach 500.0
set clock_tap_span 500.0
set memory_clock_buffer sg13g2_buf_4
set memory_clock_buffer_delay 0.12
set buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
# Latest register clock arrival at slow, late, without the memories
proc latest_register {} {
  global memory_masters
  set latest 0.0
  set latest_pin ""
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $memory_masters} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  note [format "latest register clock %.3f ns at %s" $latest $latest_pin]
  return $latest
}
set earliest_register [tcl::mathfunc::min {*}[lmap pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  expr {$arrival eq "" ? [continue] : $arrival}
}]]

set memory_buffers [dict create]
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
  set target [expr {max([tcl::mathfunc::min {*}$writers] - $memory_clock_lead, $earliest_register)}]

  # Place the buffer just outside the halo on the pin side, below the clock pins' centre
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
  set source [choose_source [tree_candidates $pin_x $place_y] $memory_clock_buffer_delay $target $earliest_register]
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
  dict set memory_buffers $wrapper $buffer
}
global_connect
detailed_placement

# Route the block once and move each memory's tap until its median lag behind the writers on its hold
# paths, with the derates, is at least the lead. On placement estimates the lead of a tap chosen by
# arrivals alone did not survive routing and the derates: the memories still lagged by 0.07 to 0.73 ns
# after routing (run 22). The latest register less the skew budget is the floor, so the skew check holds.
step "first global route"
set_routing_resources
global_route -congestion_iterations 50
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Move each clock gate of the logic to the tap that brings the median of its bank to that of the ungated
# registers, and delay a bank that no nearby tap serves with buffers ahead of its gate. The tree builder
# balances the gated branches on placement estimates, and on global routes the banks then came from
# 0.44 ns ahead of the ungated registers to 0.39 ns behind them at slow.
step "clock gates on global routes"
set gate_tolerance 0.05
# A tap's wire to the gate loads the tap's other sinks too, so the gate looks only among nearby tree nets
set gate_clock_reach 150.0
set gate_delay_buffer sg13g2_buf_2
set gate_buffer_delay 0.10

# The clock gate ahead of a register, through buffers, or none
proc clock_gate_of {inst} {
  global clock_gate_cell
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] getName] eq $clock_gate_cell} {
      return $driver
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Remove the buffers that a moved gate leaves without a load, and their nets
proc remove_unloaded_buffers {net} {
  global tree_nets
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    set index [lsearch -exact $tree_nets $net]
    if {$index >= 0} {
      set tree_nets [lreplace $tree_nets $index $index]
    }
    note "removed [$driver getName], which only fed a moved clock gate"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set gate_clock_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $clock_gate_cell"] \
    -filter "lib_pin_name == CLK"] {
  dict set gate_clock_pins [sta::sta_to_db_inst [$pin instance]] $pin
}
set banks [dict create]
set ungated {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] getName] in $memory_masters || [$inst findITerm CLK] eq "NULL"} continue
  set arrival [get_property $pin arrival_max_rise]
  set gate [clock_gate_of $inst]
  if {$gate eq ""} {
    lappend ungated $arrival
  } elseif {![string match */u_collar/* [string map {\\ {}} [$gate getName]]]} {
    dict lappend banks $gate $arrival
  }
}
set reference [median $ungated]

# Clock arrival of the registers of clk at slow, late, without the memories
proc register_range {} {
  global memory_masters
  set arrivals [lmap pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    expr {$arrival eq "" || [get_property [get_cells -of_objects $pin] ref_name] in $memory_masters ? [continue] : $arrival}
  }]
  return [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
note [format "registers of clk from %s at slow, ungated median %.3f ns over %d" [register_range] $reference \
  [llength $ungated]]
set moves {}
set delays {}
dict for {gate arrivals} $banks {
  set shift [expr {$reference - [median $arrivals]}]
  set input [$gate findITerm CLK]
  set source [$input getNet]
  set chosen $source
  set remaining $shift
  if {abs($shift) > $gate_tolerance} {
    set gate_arrival [get_property [dict get $gate_clock_pins $gate] arrival_max_rise]
    set delay [expr {$gate_arrival - [driver_arrival $source]}]
    set target [expr {$gate_arrival + $shift}]
    lassign [$gate getLocation] x y
    set candidate [choose_source [tree_candidates $x $y $gate_clock_reach] $delay $target \
      [expr {$target - $gate_tolerance}]]

    # Keep the old tap unless the new one brings the bank nearer the median
    if {$candidate ne "" && abs([driver_arrival $candidate] + $delay - $target) < abs($shift)} {
      set chosen $candidate
      set remaining [expr {$target - [driver_arrival $candidate] - $delay}]
    }
  }

  # Delay a bank that stays early with buffers ahead of its gate, since the nearby leaves are mostly full
  set buffers [expr {$remaining > $gate_tolerance ? int(round($remaining / $gate_buffer_delay)) : 0}]
  note [format "clock gate %s: %d flops at %.3f ns, %+.3f ns from the ungated median, tap %s -> %s, %d delay buffers" \
    [string map {\\ {}} [$gate getName]] [llength $arrivals] [median $arrivals] [expr {-$shift}] \
    [$source getName] [$chosen getName] $buffers]
  if {$chosen ne $source} {
    lappend moves $input $chosen
    dict incr tap_loads [$chosen getName]
    dict lappend tap_points [$chosen getName] [list $x $y]
  }
  if {$buffers} {
    lappend delays $gate $buffers
  }
}

# Clear the old branches only once every gate is on its new tap, since a new tap can lie on one of them
global_route -start_incremental
set old_nets {}
foreach {input net} $moves {
  lappend old_nets [[$input getNet] getName]
  $input disconnect
  $input connect $net
}
foreach name $old_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded_buffers $net
  }
}
set gate_buffer_master [[ord::get_db] findMaster $gate_delay_buffer]
set index 0
foreach {gate count} $delays {
  set input [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block $gate_buffer_master "clkbuf_gate_delay_$index"]
    set net [odb::dbNet_create $block "clknet_gate_delay_$index"]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm X] connect $net
    $input disconnect
    $input connect $net
    incr index
  }
}
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
set tap_loads [dict create]
set tap_points [dict create]
note [format "%d of %d clock gates moved to another tap, %d delay buffers added; registers of clk from %s at slow" \
  [expr {[llength $moves] / 2}] [dict size $banks] $index [register_range]]

# Move each collar's clock gate to a later tap, so that its flip-flops arrive with the registers that
# write the memory's functional port. The tree builder balances them on placement estimates, but on
# routes the collar flops came 0.3 to 0.5 ns ahead of the rest, the earliest sinks of clk (run 22), and
# left the memories' BIST inputs behind their writers whatever the memory tap.
step "collar clocks on global routes"
set collar_flops [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  if {[regexp {^(.*)/u_collar/} [get_full_name $pin] -> prefix]} {
    dict lappend collar_flops $prefix $pin
  }
}
set moves {}
dict for {wrapper inst} [find_memories] {
  set name [$inst getName]
  set prefix [string range [string map {\\ {}} $name] 0 [expr {[string first /$wrapper/ [string map {\\ {}} $name]] + [string length $wrapper]}]]
  set gate [$block findInst $prefix/u_collar/u_clock_gate]
  if {$gate eq "NULL"} {
    error "no collar clock gate $prefix/u_collar/u_clock_gate"
  }
  if {![dict exists $collar_flops $prefix]} {
    error "no collar flip-flops under $prefix/u_collar"
  }
  set collar [median [lmap pin [dict get $collar_flops $prefix] {get_property $pin arrival_max_rise}]]
  set writers [lmap pin [get_fanin -to [memory_inputs $name 0] -startpoints_only -flat] {
    set arrival [expr {[get_property $pin is_clock] ? [get_property $pin arrival_max_rise] : ""}]
    expr {$arrival eq "" ? [continue] : $arrival}
  }]
  if {![llength $writers]} {
    error "no clocked writer found for $name"
  }
  set shift [expr {[median $writers] - $collar}]
  set input [$gate findITerm CLK]
  set source [$input getNet]
  set gate_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
  set chosen $source
  if {$shift > $memory_clock_lead} {
    set delay [expr {$gate_arrival - [driver_arrival $source]}]
    lassign [$gate getLocation] x y
    set chosen [choose_source [tree_candidates $x $y] $delay [expr {$gate_arrival + $shift}] $gate_arrival]
  }
  note [format "collar %-10s flops %.3f ns, functional writers %.3f, gate clock %.3f, tap %s -> %s" $wrapper \
    $collar [median $writers] $gate_arrival [$source getName] [$chosen getName]]
  if {$chosen ne $source} {
    lappend moves $input $chosen
    dict incr tap_loads [$chosen getName]
  }
}
global_route -start_incremental
foreach {input net} $moves {
  $input disconnect
  $input connect $net
}
global_route -end_incremental
estimate_parasitics -global_routing
set tap_loads [dict create]

step "schedule memory clocks on global routes"
set memory_schedule_passes 4
set memory_clock_skew_budget 0.50
set memories [find_memories]
proc move_taps {moves} {
  global tap_loads
  global_route -start_incremental
  foreach {buffer net} $moves {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  set tap_loads [dict create]
}

# Clock pin arrival of each memory at slow, late
proc memory_arrivals {} {
  global memories memory_clock_pins
  set arrivals [dict create]
  dict for {wrapper inst} $memories {
    set name [$inst getName]
    dict set arrivals $wrapper [get_property [get_pins $name/[lindex [dict get $memory_clock_pins $name] 0]] arrival_max_rise]
  }
  return $arrivals
}

# A tap on a trunk net delays the registers below it too, so a pass can undo part of the last one's
# gain. Keep the taps of the pass with the least total positive lag, where a memory under the floor
# counts ten times its shortfall. The lag is taken net of the clock reconvergence pessimism, as hold sees it.
set best_score 1e9
set best_taps {}
for {set pass 1} {$pass <= $memory_schedule_passes} {incr pass} {
  set floor [expr {[latest_register] - $memory_clock_skew_budget * 1.05}]
  set lags [memory_lags slow 1]
  set arrivals [memory_arrivals]
  set score 0.0
  set taps {}
  dict for {wrapper values} $lags {
    set buffer [dict get $memory_buffers $wrapper]
    set score [expr {$score + max(0.0, [median $values]) + 10.0 * max(0.0, $floor - [dict get $arrivals $wrapper])}]
    lappend taps $buffer [[$buffer findITerm A] getNet]
  }
  note [format "pass %d: score %.3f ns" $pass $score]
  if {$score < $best_score} {
    set best_score $score
    set best_taps $taps
  }
  if {$pass == $memory_schedule_passes} break

  set moves {}
  dict for {wrapper values} $lags {
    set buffer [dict get $memory_buffers $wrapper]
    set source [[$buffer findITerm A] getNet]
    set arrival [dict get $arrivals $wrapper]
    set lag [median $values]
    if {$lag <= -$memory_clock_lead && $arrival >= $floor} continue

    # Keep the measured delay from the tap to the clock pins, and pick the tap that gives the target
    set delay [expr {$arrival - [driver_arrival $source]}]
    set target [expr {max($arrival - $lag - $memory_clock_lead, $floor)}]
    lassign [$buffer getLocation] x y
    set chosen [choose_memory_tap $x $y $delay $target $floor]
    note [format "pass %d %-10s lag %+.3f ns, clock %.3f ns, target %.3f, floor %.3f, tap %s -> %s" $pass $wrapper \
      $lag $arrival $target $floor [$source getName] [expr {$chosen eq "" ? "none" : [$chosen getName]}]]
    if {$chosen ne "" && $chosen ne $source} {
      lappend moves $buffer $chosen
      dict incr tap_loads [$chosen getName]
    }
  }
  if {![llength $moves]} {
    break
  }
  move_taps $moves
}
set moves {}
foreach {buffer net} $best_taps {
  if {[[$buffer findITerm A] getNet] ne $net} {
    lappend moves $buffer $net
  }
}
if {[llength $moves]} {
  move_taps $moves
}
note [format "memory taps kept with a score of %.3f ns" $best_score]

# Lift a memory that the kept taps leave under the floor, and stop if one stays more than 20 ps under it
set floor [expr {[latest_register] - $memory_clock_skew_budget * 1.05}]
set moves {}
dict for {wrapper arrival} [memory_arrivals] {
  if {$arrival >= $floor} continue
  set buffer [dict get $memory_buffers $wrapper]
  set source [[$buffer findITerm A] getNet]
  set delay [expr {$arrival - [driver_arrival $source]}]
  lassign [$buffer getLocation] x y
  set chosen [choose_memory_tap $x $y $delay [expr {$floor + $memory_clock_lead}] $floor]
  note [format "%s at %.3f ns under the floor %.3f, tap %s -> %s" $wrapper $arrival $floor [$source getName] \
    [expr {$chosen eq "" ? "none" : [$chosen getName]}]]
  if {$chosen ne "" && $chosen ne $source} {
    lappend moves $buffer $chosen
    dict incr tap_loads [$chosen getName]
  }
}
if {[llength $moves]} {
  move_taps $moves
}
set floor [expr {[latest_register] - $memory_clock_skew_budget * 1.05}]
dict for {wrapper arrival} [memory_arrivals] {
  note [format "memory clock %-10s %.3f ns at slow, floor %.3f" $wrapper $arrival $floor]
  if {$arrival < $floor - 0.02} {
    error "$wrapper clock at $arrival ns stays under the floor of $floor ns"
  }
}
report_memory_lags slow
report_memory_lags fast
report_worst_slack -max
report_worst_slack -min

# Repair on placement estimates: the resizer stops with EST-0104 on global routes in this session, with
# or without incremental routing (run 27). The global route stage repairs again on its own routes.
step "repair setup"
estimate_parasitics -placement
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
