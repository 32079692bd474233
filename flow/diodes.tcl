# Antenna diodes at the memories' edges
#
# A memory's abstract gives the router's antenna check the gate area of each input and the diffusion of
# each output, but not the memory's own wire to them: ANTENNAPARTIALMETALAREA over ANTENNAGATEAREA in the
# memories' LEFs is up to 81.5 of the limit of 200 (A_ADDR[7] of the two-port memory), and check_antennas
# does not add it. A net into a memory can so pass the flow's check and break the rule in the GDS, and a
# new route moves such a fault to another net. Every memory input therefore gets a diode beside it, in
# the first rows past the memory's halo, and every gate that a memory output drives gets one beside the
# gate. A diode protects a gate only from the metal layer that joins them; beside the pin, the router
# joins it on the lowest layers.
#
# The stages that place or move cells after the tree call place_edge_diodes before they legalize, and
# every later stage checks with check_edge_diodes that each pin still has its diode.

set edge_diode_master sg13g2_antennanp
# Largest distance, Manhattan from the pin to the diode's centre: for a memory input, past the halo, where
# legalization spreads the diodes of pins that lie close together (up to 37.5 um past it on run 46's
# placement); for a gate that a memory drives, from the gate's pin (up to 24.9 um there)
set edge_diode_reach_memory 50.0
set edge_diode_reach_gate 30.0

# Pins that need a diode: each memory input and each gate on a memory output, with the distance allowed
proc edge_diode_targets {} {
  global macro_halo edge_diode_reach_memory edge_diode_reach_gate
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        lappend targets [list $iterm [expr {$macro_halo + $edge_diode_reach_memory}]]
      } elseif {$direction eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[[$load getMTerm] getIoType] ne "INPUT" || [$master isBlock]
              || [$master getType] eq "CORE_ANTENNACELL"} continue
          lappend targets [list $load $edge_diode_reach_gate]
        }
      }
    }
  }
  return $targets
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance in um from a pin to the nearest diode on its net
proc edge_diode_distance {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [pin_centre $iterm] x y
  set nearest inf
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))
      / double($dbu)}]
    set nearest [expr {min($nearest, $distance)}]
  }
  return $nearest
}

# Add a diode beside each pin that has none within reach; the caller legalizes and connects supplies
proc place_edge_diodes {tag} {
  global edge_diode_master macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $edge_diode_master]
  set width [$master getWidth]
  set height [$master getHeight]
  set halo [expr {round($macro_halo * $dbu)}]
  set index 0
  set created 0
  foreach target [edge_diode_targets] {
    lassign $target iterm reach
    if {[edge_diode_distance $iterm] <= $reach} continue
    lassign [pin_centre $iterm] x y
    set owner [$iterm getInst]
    if {[[$owner getMaster] isBlock]} {
      # Out from the memory's nearer edge, past the halo
      set box [$owner getBBox]
      if {[$box yMax] - $y < $y - [$box yMin]} {
        set y [expr {[$box yMax] + $halo + $height / 2}]
      } else {
        set y [expr {[$box yMin] - $halo - 3 * $height / 2}]
      }
    }
    set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    while {[$block findInst edge_diode_${tag}_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master edge_diode_${tag}_$index]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr created
  }
  note "$created antenna diodes added beside memory inputs and the gates that memories drive"
  return $created
}

# Every pin that needs a diode has one within reach
proc check_edge_diodes {} {
  set missing {}
  set worst 0.0
  set count 0
  foreach target [edge_diode_targets] {
    lassign $target iterm reach
    set distance [edge_diode_distance $iterm]
    incr count
    if {$distance > $reach} {
      lappend missing [format "%s/%s (%s um)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance]
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      set worst [expr {max($worst, $distance)}]
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] of $count pins without an antenna diode within reach: [lrange $missing 0 9]"
  }
  note [format "antenna diodes beside all %d memory inputs and gates on memory outputs; worst memory input %.1f um" \
    $count $worst]
}
