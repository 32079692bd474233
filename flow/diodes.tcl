# Antenna diodes at the memories' edges
#
# A memory's abstract gives the router's antenna check the gate area of each input and the diffusion of
# each output, but not the memory's own wire to them: ANTENNAPARTIALMETALAREA over ANTENNAGATEAREA in the
# memories' LEFs is up to 81.5 of the limit of 200 (A_ADDR[7] of the two-port memory), and check_antennas
# does not add it. A net into a memory can so pass the flow's check and break the rule in the GDS, and a
# new route moves such a fault to another net. Every memory input therefore has a diode of its own beside
# it, and every gate that a memory output drives has one beside the gate. A diode protects a gate only
# from the metal layer that joins them; beside the pin, the router joins it on the lowest layers.
#
# - The placement stage puts each memory input's diode, before global placement, on the free site
#   nearest the pin in the rows past the halo, and fixes it there. It is named after its memory and pin
#   (edge_diode_u_bin_mem0_A_DIN_16) and joined to the pin's net; a clock pin's diode is joined in the
#   global-route stage, after the tree builder has given the memory its own clock net.
# - The stages that add or move cells after it call connect_edge_diodes before they legalize, and again
#   after, since legalization can push a gate away from its diode: a memory input whose net has changed,
#   as when repair puts a buffer ahead of it, takes its diode onto the new net, and a gate on a memory
#   output without a diode within reach gets one beside it. A buffer that repair left driving the diode
#   alone is removed once the diode has moved.
# - Every stage from global route on checks with check_edge_diodes that each pin keeps its diode.

set edge_diode_master sg13g2_antennanp
# Largest distance, Manhattan from the pin to the diode's centre: for a memory input, past the halo; for
# a gate that a memory drives, from the gate's pin, where legalization puts the diode of a gate in a
# crowded row up to 24.9 um away (run 46's placement). A gate farther than the reach gets a new diode;
# the stages stop only past the check distance, since the legalization inside repair_antennas can push a
# gate a little further (run 51: 31.0 um after the last call).
set edge_diode_reach_memory 20.0
set edge_diode_reach_gate 30.0
set edge_diode_check_gate 40.0
# Rows past the halo that the memory inputs' diodes may take
set edge_diode_rows 6

proc memory_diode_name {wrapper iterm} {
  set pin [string trim [regsub -all {[^A-Za-z0-9]+} [[$iterm getMTerm] getName] _] _]
  return "edge_diode_${wrapper}_$pin"
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# Each memory input that has a net, as {wrapper iterm}
proc memory_inputs {} {
  set inputs {}
  dict for {wrapper inst} [find_memories] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      if {[$iterm getNet] eq "NULL"} continue
      lappend inputs [list $wrapper $iterm]
    }
  }
  return $inputs
}

# Each input of a logic cell on a memory output
proc memory_loads {} {
  set loads {}
  dict for {wrapper inst} [find_memories] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
      foreach load [$net getITerms] {
        set owner [$load getInst]
        if {[[$load getMTerm] getIoType] ne "INPUT" || [[$owner getMaster] isBlock] || [is_diode $owner]} continue
        lappend loads $load
      }
    }
  }
  return $loads
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_distance {iterm inst} {
  lassign [pin_centre $iterm] x y
  set box [$inst getBBox]
  return [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))
    / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Distance in um from a pin to the nearest placed diode on its net
proc edge_diode_distance {iterm} {
  set nearest inf
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {![is_diode $inst] || ![$inst isPlaced]} continue
    set nearest [expr {min($nearest, [inst_distance $iterm $inst])}]
  }
  return $nearest
}

# Memory inputs' diodes, fixed on the free sites nearest their pins past the halo, before global placement
proc place_memory_diodes {} {
  global edge_diode_master macro_halo edge_diode_rows
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $edge_diode_master]
  set width [$master getWidth]
  set halo [expr {round($macro_halo * $dbu)}]

  # Row segments by their lower edge, and the stretches that placed cells take in each
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient] \
      [$box yMax]]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set placed 0
  set worst 0.0
  foreach input [lsort -command {apply {{a b} {
    expr {[lindex [pin_centre [lindex $a 1]] 0] - [lindex [pin_centre [lindex $b 1]] 0]}
  }}} [memory_inputs]] {
    lassign $input wrapper iterm
    set name [memory_diode_name $wrapper $iterm]
    if {[$block findInst $name] ne "NULL"} {
      error "$name exists already"
    }
    lassign [pin_centre $iterm] pin_x pin_y
    set macro [[$iterm getInst] getBBox]
    if {[$macro yMax] - $pin_y < $pin_y - [$macro yMin]} {
      set rows [lsort -integer [lmap y [dict keys $segments] {expr {$y >= [$macro yMax] + $halo ? $y : [continue]}}]]
    } else {
      set rows [lsort -integer -decreasing [lmap y [dict keys $segments] {
        expr {[lindex [dict get $segments $y] 0 4] <= [$macro yMin] - $halo ? $y : [continue]}
      }]]
    }
    set best {}
    foreach y [lrange $rows 0 [expr {$edge_diode_rows - 1}]] {
      set top [lindex [dict get $segments $y] 0 4]
      set dy [expr {abs(($y + $top) / 2 - $pin_y)}]
      if {[llength $best] && $dy >= [lindex $best 0]} break
      set stretches [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
      foreach segment [dict get $segments $y] {
        lassign $segment x0 x1 pitch orient
        # Sites from the one under the pin outward, within the segment
        set first [expr {$x0 + max(0, min(($x1 - $width - $x0) / $pitch, ($pin_x - $width / 2 - $x0) / $pitch)) * $pitch}]
        for {set step 0} {$step < 400} {incr step} {
          set found 0
          foreach x [lsort -unique [list [expr {$first + $step * $pitch}] [expr {$first - $step * $pitch}]]] {
            if {$x < $x0 || $x + $width > $x1} continue
            set cost [expr {abs($x + $width / 2 - $pin_x) + $dy}]
            if {[llength $best] && $cost >= [lindex $best 0]} continue
            set free 1
            foreach stretch $stretches {
              if {$x < [lindex $stretch 1] && [lindex $stretch 0] < $x + $width} {
                set free 0
                break
              }
            }
            if {$free} {
              set best [list $cost $x $y $orient]
              set found 1
            }
          }
          if {$found || ([llength $best] && $step * $pitch + $dy >= [lindex $best 0])} break
        }
      }
    }
    if {![llength $best]} {
      error "no free site for $name within $edge_diode_rows rows of the halo"
    }
    lassign $best cost x y orient
    set diode [odb::dbInst_create $block $master $name]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      [$diode findITerm A] connect [$iterm getNet]
    }
    incr placed
    set worst [expr {max($worst, [inst_distance $iterm $diode] - $macro_halo)}]
  }
  note [format "%d memory inputs' diodes fixed past the halo, the farthest %.1f um past it" $placed $worst]
}

# Remove the buffers and inverters that drive no load once a diode has left their nets, up the chain.
# Repair counts a diode as a load: in run 49 it left place-stage buffers driving a memory input's diode
# alone, and the router stopped on their emptied nets (DRT-0222).
proc remove_unloaded_buffers {names} {
  set block [ord::get_db_block]
  set removed 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set drivers {}
      set loads 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads} break
      if {![llength $drivers]} {
        odb::dbNet_destroy $net
        break
      }
      set driver [lindex $drivers 0]
      if {[llength $drivers] > 1 || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName]]} {
        error "[$net getName] has no load once its diode has moved, and [$driver getName] is no buffer"
      }
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $upstream
    }
  }
  return $removed
}

# Put each memory input's diode on the pin's net, unless memories is 0, and add a diode beside each gate on
# a memory output that has none within reach; the caller legalizes and connects supplies
proc connect_edge_diodes {tag {memories 1}} {
  global edge_diode_master edge_diode_reach_gate
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $edge_diode_master]
  set moved 0
  set left {}
  foreach input [expr {$memories ? [memory_inputs] : {}}] {
    lassign $input wrapper iterm
    set name [memory_diode_name $wrapper $iterm]
    set diode [$block findInst $name]
    if {$diode eq "NULL"} {
      error "no diode $name"
    }
    set pin [$diode findITerm A]
    if {[$pin getNet] ne [$iterm getNet]} {
      if {[$pin getNet] ne "NULL"} {
        lappend left [[$pin getNet] getName]
        $pin disconnect
      }
      $pin connect [$iterm getNet]
      incr moved
    }
  }
  set index 0
  set created 0
  foreach load [memory_loads] {
    if {[edge_diode_distance $load] <= $edge_diode_reach_gate} continue
    while {[$block findInst edge_diode_${tag}_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master edge_diode_${tag}_$index]
    lassign [[$load getInst] getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$load getNet]
    incr created
  }
  set removed [remove_unloaded_buffers $left]
  note "$moved memory inputs' diodes moved onto their pins' nets, $removed buffers left without a load removed,\
    $created diodes added beside gates on memory outputs"
  return [expr {$moved + $removed + $created}]
}

# Every memory input has its diode on its net within reach, and every gate on a memory output one within
# the check distance
proc check_edge_diodes {} {
  global macro_halo edge_diode_reach_memory edge_diode_check_gate
  set block [ord::get_db_block]
  set missing {}
  set worst_memory 0.0
  set worst_gate 0.0
  set inputs [memory_inputs]
  foreach input $inputs {
    lassign $input wrapper iterm
    set name [memory_diode_name $wrapper $iterm]
    set diode [$block findInst $name]
    if {$diode eq "NULL" || [[$diode findITerm A] getNet] ne [$iterm getNet]} {
      lappend missing "$name (not on the net of [[$iterm getInst] getName]/[[$iterm getMTerm] getName])"
      continue
    }
    set distance [expr {[inst_distance $iterm $diode] - $macro_halo}]
    if {$distance > $edge_diode_reach_memory} {
      lappend missing [format "%s (%.1f um past the halo)" $name $distance]
    }
    set worst_memory [expr {max($worst_memory, $distance)}]
  }
  set loads [memory_loads]
  foreach load $loads {
    set distance [edge_diode_distance $load]
    if {$distance > $edge_diode_check_gate} {
      lappend missing [format "%s/%s (%s um)" [[$load getInst] getName] [[$load getMTerm] getName] $distance]
    } else {
      set worst_gate [expr {max($worst_gate, $distance)}]
    }
  }
  set count [expr {[llength $inputs] + [llength $loads]}]
  if {[llength $missing]} {
    error "[llength $missing] of $count pins without an antenna diode within reach: [lrange $missing 0 9]"
  }
  note [format "antenna diodes beside all %d memory inputs (farthest %.1f um past the halo) and %d gates on memory outputs (farthest %.1f um)" \
    [llength $inputs] $worst_memory [llength $loads] $worst_gate]
}
