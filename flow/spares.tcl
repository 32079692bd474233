# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set target [expr {($spare_reach - $spare_margin) * $dbu}]

# Rows clear of blockages and memories
set keepouts [lmap blockage [$block getBlockages] {$blockage getBBox}]
lappend keepouts {*}[lmap inst [dict values [find_memories]] {$inst getBBox}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set clear 1
  foreach keepout $keepouts {
    if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax]
        && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
      set clear 0
    }
  }
  if {$clear} {
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc nearest_row_point {x y} {
  global rows
  set best {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set row_x [expr {min(max($x, $x0), $x1)}]
    set row_y [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $row_x $row_y]
    }
  }
  return $best
}

# Samples of the row area: a grid and every row corner
set sample_step [expr {round($spare_sample_step * $dbu)}]
set samples {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  lappend samples [list $x0 $y0] [list $x1 $y0] [list $x0 $y1] [list $x1 $y1]
  set first_y [expr {[$core yMin] + ($y0 - [$core yMin] + $sample_step - 1) / $sample_step * $sample_step}]
  for {set y $first_y} {$y < $y1} {incr y $sample_step} {
    set first_x [expr {[$core xMin] + ($x0 - [$core xMin] + $sample_step - 1) / $sample_step * $sample_step}]
    for {set x $first_x} {$x <= $x1} {incr x $sample_step} {
      lappend samples [list $x $y]
    }
  }
}

proc farther_than {samples points limit} {
  set far {}
  foreach sample $samples {
    lassign $sample x y
    set nearest inf
    foreach point $points {
      set nearest [expr {min($nearest, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
    }
    if {$nearest > $limit} {
      lappend far $sample
    }
  }
  return $far
}

# Staggered lattice over the core, every point moved into the nearest row. A point whose nearest row
# lies beyond the target serves nothing and is dropped.
set row_count [expr {int(ceil([$core dy] / ($spare_row_pitch * $dbu)))}]
set row_step [expr {double([$core dy]) / $row_count}]
set column_count [expr {int(ceil([$core dx] / ($spare_column_pitch * $dbu)))}]
set column_step [expr {double([$core dx]) / $column_count}]
set points {}
for {set row 0} {$row <= $row_count} {incr row} {
  set shift [expr {$row % 2 ? 0.5 : 0.0}]
  for {set column 0} {$column + $shift <= $column_count} {incr column} {
    set x [expr {[$core xMin] + ($column + $shift) * $column_step}]
    set y [expr {[$core yMin] + $row * $row_step}]
    lassign [nearest_row_point $x $y] distance row_x row_y
    if {$distance <= $target} {
      lappend points [list [expr {round($row_x)}] [expr {round($row_y)}]]
    }
  }
}
note [format "spare lattice: %d rows %.2f um apart, columns %.2f um apart, %d points in the rows" \
  [expr {$row_count + 1}] [expr {$row_step / $dbu}] [expr {$column_step / $dbu}] [llength $points]]

# Cover what the lattice leaves out, each time with a cluster on the sample that brings in most of the others
set far [farther_than $samples $points $target]
while {[llength $far]} {
  set best_count 0
  foreach candidate $far {
    set count [expr {[llength $far] - [llength [farther_than $far [list $candidate] $target]]}]
    if {$count > $best_count} {
      set best_count $count
      set best $candidate
    }
  }
  lappend points $best
  set far [farther_than $far [list $best] $target]
}
note [format "spare lattice topped up to %d clusters" [llength $points]]

set clusters {}
set index 0
foreach point $points {
  lappend clusters [format "g%02d" [incr index]] $point $spare_clock
}

# One more cluster at the centre of each control unit's placed cells, its flop on the unit's own clock
foreach unit $spare_units {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  set clocks [dict create]
  foreach inst [$block getInsts] {
    if {![string match $unit/* [string map {\\ {}} [$inst getName]]]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
    if {[[$inst getMaster] getName] in $scan_masters} {
      dict incr clocks [lindex [clock_source $inst] 0]
    }
  }
  if {!$count || ![dict size $clocks]} {
    error "no placed register under $unit"
  }
  set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]
  if {$clock eq ""} {
    error "no clock port behind the registers of $unit"
  }
  lassign [nearest_row_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]] distance row_x row_y
  set name [string map {u_ {}} [file tail $unit]]
  lappend clusters $name [list [expr {round($row_x)}] [expr {round($row_y)}]] $clock
  note [format "spare cluster %s at %.1f %.1f um on %s, centre of %d cells of %s" $name \
    [expr {$row_x / $dbu}] [expr {$row_y / $dbu}] $clock $count $unit]
}

# Cells of a cluster. The flop's clock pin goes on the root net of its clock, its reset on a tie-high and
# every other input on a tie-low of the cluster. On the datapath reset root, the spares' recovery checks
# across the die were the block's worst setup paths, so an ECO that takes a spare flop connects its reset then.
proc add_spare_cluster {name x y clock} {
  global block spare_types spare_tie spare_reset_tie spare_tie_loads row_height
  set tie_master [[ord::get_db] findMaster $spare_tie]
  set reset_tie_master [[ord::get_db] findMaster $spare_reset_tie]
  set gates {}
  foreach {type master_name} $spare_types {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for spare $type"
    }
    set inst [odb::dbInst_create $block $master spare_${name}_$type]
    lappend gates $inst
  }
  set inputs {}
  set resets {}
  foreach inst $gates {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect [[$block findBTerm $clock] getNet]
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend resets $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set ties {}
  foreach {master level pins} [list $tie_master low $inputs $reset_tie_master high $resets] {
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_loads} {
      set tie [odb::dbInst_create $block $master spare_${name}_tie[llength $ties]]
      set net [odb::dbNet_create $block spare_${name}_$level[llength $ties]]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $pins $first [expr {$first + $spare_tie_loads - 1}]] {
        $iterm connect $net
      }
      lappend ties $tie
    }
  }

  # Stack the cells in lines no wider than the flop, centred on the point, to keep the cluster tight
  set flops [lmap inst $gates {expr {[$inst findITerm CLK] ne "NULL" ? $inst : [continue]}}]
  set cells [concat $flops [lmap inst [concat $gates $ties] {expr {$inst in $flops ? [continue] : $inst}}]]
  set limit [tcl::mathfunc::max {*}[lmap inst $cells {[$inst getMaster] getWidth}]]
  set lines {}
  set line {}
  set width 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {[llength $line] && $width + $cell_width > $limit} {
      lappend lines $line
      set line {}
      set width 0
    }
    lappend line $inst
    incr width $cell_width
  }
  lappend lines $line
  set bottom [expr {$y - [llength $lines] * $row_height / 2}]
  foreach line $lines {
    set width 0
    foreach inst $line {
      incr width [[$inst getMaster] getWidth]
    }
    set left [expr {$x - $width / 2}]
    foreach inst $line {
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
    incr bottom $row_height
  }
  return [concat $gates $ties]
}

# Clock the spare flops. With a tied clock, check_setup counts each as an unclocked register, and a case
# analysis on the pin does not clear that.
# Spare flops stay out of the scan chains, so that an ECO can take one without stitching a chain again.
set spares {}
foreach {name point clock} $clusters {
  lappend spares {*}[add_spare_cluster $name {*}$point $clock]
}
note [format "spare cells: %d clusters, %d cells with their ties" [expr {[llength $clusters] / 3}] [llength $spares]]

# Connect the supplies before the gates and ties are made dont_touch, since global_connect skips
# dont_touch cells. The flops stay free, because the clock tree builder stops on a dont_touch
# register (ODB-0370).
global_connect
foreach inst $spares {
  if {[$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
