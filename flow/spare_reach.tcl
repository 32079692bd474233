# Spare reach on the routed design

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/diodes.tcl

# Repairs after placement pushed spares aside: in run 42 hold cells moved a nor2 spare until a point of
# the west rows lay 154.5 um from the nearest one, against the 150 um reach. The placement stage now fixes
# the spares; this stage measures the reach again on the routed design, and a type whose reach is over
# the target gets its nearest spare moved toward the worst point, and fixed there.
open_stage 6_eco
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set target [expr {round(($spare_reach - 1.0) * $dbu)}]

# Samples of the rows clear of blockages and memories, on a grid and at every row corner
set keepouts [lmap blockage [$block getBlockages] {$blockage getBBox}]
lappend keepouts {*}[lmap inst [dict values [find_memories]] {$inst getBBox}]
set step [expr {round($spare_sample_step * $dbu)}]
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set clear 1
  foreach keepout $keepouts {
    if {$x0 < [$keepout xMax] && [$keepout xMin] < $x1 && $y0 < [$keepout yMax] && [$keepout yMin] < $y1} {
      set clear 0
    }
  }
  if {!$clear} continue
  foreach corner [list [list $x0 $y0] [list $x1 $y0] [list $x0 $y1] [list $x1 $y1]] {
    lappend samples [list {*}$corner $x0 $y0 $x1 $y1]
  }
  for {set y [expr {[$core yMin] + ($y0 - [$core yMin] + $step - 1) / $step * $step}]} {$y < $y1} {incr y $step} {
    for {set x [expr {[$core xMin] + ($x0 - [$core xMin] + $step - 1) / $step * $step}]} {$x <= $x1} {incr x $step} {
      lappend samples [list $x $y $x0 $y0 $x1 $y1]
    }
  }
}

# Free spares of one type, and the sample farthest from them
proc spares_of {type} {
  global block
  return [lmap inst [$block getInsts] {
    expr {[regexp "^spare_\[A-Za-z0-9_\]+_${type}\$" [$inst getName]] && [$inst isPlaced] ? $inst : [continue]}
  }]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_spare {x y insts centres} {
  set nearest {}
  set distance inf
  foreach inst $insts point $centres {
    set here [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$here < $distance} {
      set distance $here
      set nearest $inst
    }
  }
  return [list $distance $nearest]
}

# Samples near the target are searched again on a 1 um grid inside their row, as a point between samples
# can lie up to one step farther
proc farthest {insts} {
  global samples step dbu target
  set centres [lmap inst $insts {centre $inst}]
  set worst {-1 0 0 {}}
  foreach sample $samples {
    lassign $sample x y x0 y0 x1 y1
    lassign [nearest_spare $x $y $insts $centres] distance nearest
    if {$distance > [lindex $worst 0]} {
      set worst [list $distance $x $y $nearest]
    }
    if {$distance <= $target - $step} continue
    for {set fine_y [expr {max($y0, $y - $step / 2)}]} {$fine_y <= min($y1, $y + $step / 2)} {incr fine_y $dbu} {
      for {set fine_x [expr {max($x0, $x - $step / 2)}]} {$fine_x <= min($x1, $x + $step / 2)} {incr fine_x $dbu} {
        lassign [nearest_spare $fine_x $fine_y $insts $centres] distance nearest
        if {$distance > [lindex $worst 0]} {
          set worst [list $distance $fine_x $fine_y $nearest]
        }
      }
    }
  }
  return $worst
}

# Connections and places of every signal net, to find the nets that legalization touched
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

step "spare reach"
set before [net_signatures]
set moved {}
foreach {type master} $spare_types {
  set insts [spares_of $type]
  if {![llength $insts]} {
    error "no free $type spare"
  }
  lassign [farthest $insts] distance x y nearest
  note [format "spare %s: worst reach %.1f um at %.1f %.1f, nearest %s" $type [expr {$distance / $dbu}] \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [$nearest getName]]
  if {$distance <= $target} continue

  # Move along x to 4 um inside the reach, and 12 um more, so that legalization does not take the cell
  # back to the site that it left
  lassign [$nearest getLocation] old_x old_y
  set shift [expr {round($distance - ($spare_reach - 4.0) * $dbu + 12.0 * $dbu)}]
  set toward [expr {$x > [lindex [centre $nearest] 0] ? $shift : -$shift}]
  lappend moved [list $nearest $old_x $old_y $type $distance]
  $nearest setPlacementStatus PLACED
  $nearest setLocation [expr {$old_x + $toward}] $old_y
}

if {[llength $moved]} {
  remove_fillers
  global_route -start_incremental
  detailed_placement
  if {[connect_edge_diodes spare]} {
    detailed_placement
  }
  foreach entry $moved {
    [lindex $entry 0] setPlacementStatus FIRM
  }
  foreach entry $moved {
    lassign $entry inst old_x old_y type distance
    set insts [spares_of $type]
    lassign [farthest $insts] now x y
    lassign [$inst getLocation] new_x new_y
    note [format "spare %s moved %.1f um, worst reach %.1f um before and %.1f um after" [$inst getName] \
      [expr {($new_x - $old_x) / double($dbu)}] [expr {$distance / $dbu}] [expr {$now / $dbu}]]
    if {$now > $spare_reach * $dbu} {
      error "[$inst getName]: reach still over $spare_reach um"
    }
  }
  set rerouted 0
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  note "$rerouted nets to reroute"
  global_route -end_incremental
  detailed_route -output_drc $build/6_spare_drc.rpt -droute_end_iter $route_iterations -verbose 1
  filler_placement $fill_cells
  global_connect
} else {
  note "no spare moved"
}

step "checks"
check_edge_diodes
check_macros
check_supplies
if {![design_is_routed]} {
  error "unrouted nets remain"
}
set violations 0
if {[file exists $build/6_spare_drc.rpt]} {
  set report [open $build/6_spare_drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
}
note "router violations after the change: $violations"
if {$violations} {
  error "$violations router violations after the change"
}

save_stage 6_spare
