# Metal-only ECO route

source $::env(FLOW_DIR)/common.tcl

set patched_path $::env(ECO_PATCHED_ODB)
set output_path $::env(ECO_OUT)
set eco_layer_max $::env(ECO_LAYER_MAX)

# Read the changed nets
set handle [open $::env(ECO_NETS)]
set eco_nets [lsort -unique [lmap line [split [read $handle] \n] {
  expr {[string trim $line] eq "" ? [continue] : [string trim $line]}
}]]
close $handle
if {![llength $eco_nets]} {
  error "$::env(ECO_NETS) names no net"
}
note "[llength $eco_nets] changed nets in $::env(ECO_NETS)"

proc open_database {path} {
  set db [odb::dbDatabase_create]
  if {[odb::read_db $db $path] eq "NULL"} {
    error "cannot read $path"
  }
  return $db
}

proc database_block {db} {
  return [[$db getChip] getBlock]
}

# Wire decoding. dbWireDecoder::getRect needs output arguments that Tcl cannot pass, so the offsets
# of a patch are read from the raw stream, where they follow the patch's own opcode.
set decoder_ops [dict create]
foreach op {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set decoder_ops [set ::odb::dbWireDecoder_$op] $op
}

# Wire of a net as decoded steps, by name, to compare databases and to write the wire elsewhere
proc wire_steps {net} {
  global decoder_ops
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {1} {
    set op [dict get $decoder_ops [$decoder next]]
    set id [$decoder getJunctionId]
    switch $op {
      END_DECODE {
        break
      }
      PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      JUNCTION - SHORT {
        lappend steps [list [string tolower $op] [$decoder getJunctionValue] [[$decoder getLayer] getName] \
          [$decoder getWireType]]
      }
      POINT {
        lappend steps [list point $id {*}[$decoder getPoint]]
      }
      POINT_EXT {
        lappend steps [list point_ext $id {*}[$decoder getPoint_ext]]
      }
      VIA {
        lappend steps [list via $id [[$decoder getVia] getName]]
      }
      TECH_VIA {
        lappend steps [list tech_via $id [[$decoder getTechVia] getName]]
      }
      RECT {
        lappend steps [list rect $id {*}[lmap i {0 1 2 3} {$wire getData [expr {$id + $i}]}]]
      }
      RULE {
        lappend steps [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
      }
      ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      BTERM {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      }
      default {
        lappend steps [list [string tolower $op]]
      }
    }
  }
  $decoder -delete
  return $steps
}

proc via_object {block kind name} {
  if {$kind eq "tech_via"} {
    set via [[[$block getDb] getTech] findVia $name]
  } else {
    set via [$block findVia $name]
  }
  if {$via eq "NULL"} {
    error "no via $name in [$block getName]"
  }
  return $via
}

# Drawn shapes of a net: {layer x0 y0 x1 y1} for wires and patches, {via name x y} for vias
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set point [$path_shape cget -point]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lappend shapes [list via [$via getName] [$point getX] [$point getY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach object [list $iterator $path $path_shape] {
    $object -delete
  }

  # The path iterator skips patches: place each on its layer at the point before it
  set layer ""
  foreach step [wire_steps $net] {
    switch [lindex $step 0] {
      path - junction - short {
        set layer [lindex $step end-1]
      }
      point - point_ext {
        lassign [lrange $step 2 3] x y
      }
      tech_via - via {
        set via [via_object [$net getBlock] [lindex $step 0] [lindex $step 2]]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$bottom eq $layer ? [[$via getTopLayer] getName] : $bottom}]
      }
      rect {
        lassign [lrange $step 2 5] dx0 dy0 dx1 dy1
        lappend shapes [list $layer [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
          [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
      }
    }
  }
  return $shapes
}

# Metal and cut boxes of a shape, {layer x0 y0 x1 y1} each
proc shape_boxes {block shape} {
  if {[lindex $shape 0] ne "via"} {
    return [list $shape]
  }
  lassign $shape - name x y
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [[[$block getDb] getTech] findVia $name]
  }
  return [lmap box [$via getBoxes] {
    list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }]
}

proc boxes_touch {first second} {
  foreach a $first {
    lassign $a layer ax0 ay0 ax1 ay1
    foreach b $second {
      lassign $b other bx0 by0 bx1 by1
      if {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        return 1
      }
    }
  }
  return 0
}

proc iterm_boxes {iterm} {
  return [lmap pair [$iterm getGeometries] {
    lassign $pair layer rect
    list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }]
}

# Pins and wire shapes of a net, grouped where their boxes touch on one layer. Returns the pin count,
# the pin names and the groups, as indices into the pins followed by the shapes.
proc net_groups {net} {
  set block [$net getBlock]
  set items {}
  set names {}
  foreach iterm [$net getITerms] {
    lappend items [iterm_boxes $iterm]
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend items $boxes
    lappend names [$bterm getName]
  }
  set pin_count [llength $items]
  foreach shape [wire_shapes $net] {
    lappend items [shape_boxes $block $shape]
  }
  set count [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {![boxes_touch [lindex $items $i] [lindex $items $j]]} continue
      set root_i $i
      while {$parent($root_i) != $root_i} {
        set root_i $parent($root_i)
      }
      set root_j $j
      while {$parent($root_j) != $root_j} {
        set root_j $parent($root_j)
      }
      set parent($root_j) $root_i
    }
  }
  set groups [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set root $i
    while {$parent($root) != $root} {
      set root $parent($root)
    }
    dict lappend groups $root $i
  }
  return [list $pin_count $names [dict values $groups]]
}

# Signal pins of other nets under a net's wire: a load that left the net still has the old wire on it
proc foreign_pins {net} {
  set boxes {}
  foreach shape [wire_shapes $net] {
    lappend boxes {*}[shape_boxes [$net getBlock] $shape]
  }
  if {![llength $boxes]} {
    return {}
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]]
  set found {}
  foreach inst [[$net getBlock] getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] > $x1 || [$box xMax] < $x0 || [$box yMin] > $y1 || [$box yMax] < $y0} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $net || [$iterm getSigType] in {POWER GROUND}} continue
      if {[boxes_touch [iterm_boxes $iterm] $boxes]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# Write a wire from its steps, or add them to the net's wire. A junction refers to a point by its
# place in the stream, which the new stream renumbers.
proc write_wire {net steps} {
  if {![llength $steps]} {
    return
  }
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  set encoder [odb::dbWireEncoder]
  if {[$net getWire] eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append [$net getWire]
  }
  set junctions [dict create]
  foreach step $steps {
    set values [lrange $step 1 end]
    switch [lindex $step 0] {
      path {
        lassign $values layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      junction {
        lassign $values id layer type
        $encoder newPath [dict get $junctions $id] $type
      }
      short {
        lassign $values id layer type
        $encoder newPathShort [dict get $junctions $id] [$tech findLayer $layer] $type
      }
      point {
        lassign $values id x y
        dict set junctions $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $values id x y extension
        dict set junctions $id [$encoder addPoint $x $y $extension]
      }
      tech_via {
        lassign $values id name
        dict set junctions $id [$encoder addTechVia [via_object $block tech_via $name]]
      }
      via {
        lassign $values id name
        dict set junctions $id [$encoder addVia [via_object $block via $name]]
      }
      rect {
        $encoder addRect {*}[lrange $values 1 4]
      }
      default {
        error "cannot copy the [lindex $step 0] step of [$net getName]"
      }
    }
  }
  $encoder end
  $encoder -delete
}

# Wire of a net as separate pieces, each a segment, a via or a patch with the steps that draw it alone
proc wire_pieces {net} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  set pieces {}
  set points [dict create]
  set layer ""
  set type ""
  set last {}
  foreach step [wire_steps $net] {
    set values [lrange $step 1 end]
    switch [lindex $step 0] {
      path {
        lassign $values layer type
        set last {}
      }
      junction - short {
        lassign $values id layer type
        set last [dict get $points $id]
      }
      point - point_ext {
        lassign $values id x y extension
        set here [list $x $y $extension]
        if {[llength $last] && [lrange $last 0 1] ne [list $x $y]} {
          set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
          lassign $last x0 y0 extension0
          set start [expr {$extension0 eq "" ? [list point 0 $x0 $y0] : [list point_ext 0 $x0 $y0 $extension0]}]
          set end [expr {$extension eq "" ? [list point 1 $x $y] : [list point_ext 1 $x $y $extension]}]
          lappend pieces [list [list [list $layer [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] \
            [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}]]] \
            [list [list path $layer $type] $start $end]]
        }
        set last $here
        dict set points $id $here
      }
      via - tech_via {
        lassign $values id name
        lassign $last x y
        lappend pieces [list [shape_boxes $block [list via $name $x $y]] \
          [list [list path $layer $type] [list point 0 $x $y] [list [lindex $step 0] 1 $name]]]
        dict set points $id [list $x $y ""]
        set via [via_object $block [lindex $step 0] $name]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$bottom eq $layer ? [[$via getTopLayer] getName] : $bottom}]
      }
      rect {
        lassign $values id dx0 dy0 dx1 dy1
        lassign $last x y
        lappend pieces [list [list [list $layer [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
          [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]] \
          [list [list path $layer $type] [list point 0 $x $y] [list rect 1 $dx0 $dy0 $dx1 $dy1]]]
      }
      iterm - bterm {
      }
      default {
        error "cannot split the [lindex $step 0] step of [$net getName]"
      }
    }
  }
  return $pieces
}

# Cut the pieces of a net's wire that land on pins that left it, then the pieces that lead nowhere. The
# rest stays where it still joins the net's remaining pins in one piece, so that a net that lost a load
# keeps its wire above the routing layers of the change. Returns the removed shapes, or an error text.
proc trim_wire {net lost} {
  set block [$net getBlock]
  set lost_boxes {}
  foreach name $lost {
    set slash [string last / $name]
    set iterm [[$block findInst [string range $name 0 $slash-1]] findITerm [string range $name $slash+1 end]]
    lappend lost_boxes {*}[iterm_boxes $iterm]
  }
  set pin_boxes [lmap iterm [$net getITerms] {iterm_boxes $iterm}]
  set pieces [wire_pieces $net]
  set keep [lmap piece $pieces {expr {![boxes_touch [lindex $piece 0] $lost_boxes]}}]

  # Drop pieces that lead nowhere, until none is left: a via whose top or bottom metal touches no pin and
  # no other kept piece, and any other piece that touches no pin and at most one other kept piece
  set tech [[$block getDb] getTech]
  set count [llength $pieces]
  set changed 1
  while {$changed} {
    set changed 0
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $keep $i]} continue
      set boxes [lindex $pieces $i 0]
      set via [expr {[lindex $pieces $i 1 end 0] in {via tech_via}}]
      set metals [expr {$via ? [lmap box $boxes {
        expr {[[$tech findLayer [lindex $box 0]] getType] eq "ROUTING" ? [list $box] : [continue]}
      }] : [list $boxes]}]
      set dangling 0
      foreach metal $metals {
        set contacts 0
        foreach pin $pin_boxes {
          if {[boxes_touch $metal $pin]} {
            set contacts 2
            break
          }
        }
        for {set j 0} {$j < $count && $contacts < 2} {incr j} {
          if {$j != $i && [lindex $keep $j] && [boxes_touch $metal [lindex $pieces $j 0]]} {
            incr contacts
          }
        }
        if {$contacts < ($via ? 1 : 2)} {
          set dangling 1
        }
      }
      if {$dangling} {
        lset keep $i 0
        set changed 1
      }
    }
  }

  # The kept pieces and the pins they reach must form one group
  set items [lmap piece $pieces flag $keep {expr {$flag ? [lindex $piece 0] : [continue]}}]
  if {![llength $items]} {
    return "no piece of the wire is left"
  }
  set reached [lmap pin $pin_boxes {
    set touched 0
    foreach item $items {
      if {[boxes_touch $item $pin]} {
        set touched 1
        break
      }
    }
    expr {$touched ? $pin : [continue]}
  }]
  lappend items {*}$reached
  set count [llength $items]
  set group [list 0]
  set open [list 0]
  while {[llength $open]} {
    set i [lindex $open 0]
    set open [lrange $open 1 end]
    for {set j 0} {$j < $count} {incr j} {
      if {$j ni $group && [boxes_touch [lindex $items $i] [lindex $items $j]]} {
        lappend group $j
        lappend open $j
      }
    }
  }
  if {[llength $group] != $count} {
    return "the rest of the wire falls into pieces"
  }

  # Write the kept pieces as the net's wire
  set old_shapes [wire_shapes $net]
  odb::dbWire_destroy [$net getWire]
  foreach piece $pieces flag $keep {
    if {$flag} {
      write_wire $net [lindex $piece 1]
    }
  }
  set new_shapes [wire_shapes $net]
  set removed $old_shapes
  foreach shape $new_shapes {
    set index [lsearch -exact $removed $shape]
    if {$index < 0} {
      error "trimming [$net getName] drew $shape, which its old wire lacks"
    }
    set removed [lreplace $removed $index $index]
  }
  return [list removed $removed]
}

# Open the patched database and the layers that the change may draw on, from the lowest metal up to
# the top routing layer
set patched_db [open_database $patched_path]
set patched [database_block $patched_db]
set allowed_layers {}
foreach layer [[$patched_db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" || [llength $allowed_layers]} {
    lappend allowed_layers [$layer getName]
  }
  if {[$layer getName] eq $eco_layer_max} break
}

# Sort the changed nets. A net that only gained loads keeps its wire and gets a branch to them, so
# its shapes above the top routing layer stay. A net whose wire still lands on a pin that left it is
# routed whole, unless its wire reaches above those layers: it is then cut back to the pieces that
# its remaining pins need, and branched like the others. A net without a wire is routed whole.
step "sort the changed nets"
set start [clock seconds]
set old_shapes [dict create]
set old_steps [dict create]
set trimmed [dict create]
set kept {}
set whole {}
foreach name $eco_nets {
  set net [$patched findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in $patched_path"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "changed net $name is a supply or special net"
  }
  dict set old_shapes $name [wire_shapes $net]
  dict set old_steps $name [wire_steps $net]
  if {[$net getWire] eq "NULL"} {
    lappend whole $name
    puts "$name: no wire, routed whole"
    continue
  }
  set lost [foreign_pins $net]
  set above 0
  foreach shape [dict get $old_shapes $name] {
    foreach box [shape_boxes $patched $shape] {
      if {[lindex $box 0] ni $allowed_layers} {
        set above 1
      }
    }
  }
  if {[llength $lost] && !$above} {
    odb::dbWire_destroy [$net getWire]
    lappend whole $name
    puts "$name: wire lands on [join $lost {, }], routed whole"
  } elseif {[llength $lost]} {
    set result [trim_wire $net $lost]
    if {[lindex $result 0] eq "removed"} {
      dict set trimmed $name [lindex $result 1]
      dict set old_shapes $name [wire_shapes $net]
      dict set old_steps $name [wire_steps $net]
      lappend kept $name
      puts "$name: wire lands on [join $lost {, }], trimmed by [llength [lindex $result 1]] shapes"
    } else {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend whole $name
      puts "$name: wire lands on [join $lost {, }], $result, routed whole"
    }
  } else {
    lappend kept $name
    puts "$name: keeps its wire"
  }
}
set scratch_def $build/eco_scratch.def
odb::write_def $patched $scratch_def
note "[llength $kept] changed nets keep their wires, [llength $whole] are routed whole ([expr {[clock seconds] - $start}] s)"

# The router works on a copy read from DEF. On the database itself it stopped at the stored guides
# (DRT-0155), and with those cleared it crashed while writing access points back.
step "scratch session"
set start [clock seconds]
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef [memory_lefs] {
  read_lef $lef
}
read_def $scratch_def
set scratch [ord::get_db_block]
set tech [ord::get_db_tech]
note "scratch session read in [expr {[clock seconds] - $start}] s"

# Move the new loads of a kept net to a branch net whose other pin is the nearest old segment, since
# the router takes an existing wire as complete and leaves the new loads open. A segment shorter than
# four tracks is passed over (its end vias leave no access point, DRT-0074), and the old shapes that
# touch it join the pin, or the branch reads as shorted where it meets them.
step "branches"
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getName] eq $signal_layer_min || [llength $routing_layers]} {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing_layers [$layer getName]
    }
  }
  if {[$layer getName] eq $eco_layer_max} break
}
set branches [dict create]
set anchors [dict create]
foreach name $kept {
  set net [$scratch findNet $name]
  lassign [net_groups $net] pin_count pin_names groups
  set iterms [$net getITerms]
  set loose {}
  foreach group $groups {
    if {[tcl::mathfunc::max {*}$group] < $pin_count} {
      lappend loose {*}$group
    }
  }
  if {![llength $loose]} {
    puts "$name: every pin is on the old wire"
    continue
  }
  if {[tcl::mathfunc::max {*}$loose] >= [llength $iterms]} {
    error "$name: a port of the net is off its old wire"
  }
  set x 0.0
  set y 0.0
  foreach i $loose {
    lassign [lindex [iterm_boxes [lindex $iterms $i]] 0] layer x0 y0 x1 y1
    set x [expr {$x + ($x0 + $x1) / (2.0 * [llength $loose])}]
    set y [expr {$y + ($y0 + $y1) / (2.0 * [llength $loose])}]
  }
  set anchor {}
  set best inf
  foreach shape [wire_shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ni $routing_layers || max($x1 - $x0, $y1 - $y0) < 4 * [[$tech findLayer $layer] getPitch]} continue
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$distance < $best} {
      set best $distance
      set anchor $shape
    }
  }
  # Route the net whole where its wire has no segment long enough to branch from
  if {![llength $anchor]} {
    odb::dbWire_destroy [$net getWire]
    odb::dbWire_destroy [[$patched findNet $name] getWire]
    if {[dict exists $trimmed $name]} {
      dict set old_shapes $name [concat [dict get $trimmed $name] [dict get $old_shapes $name]]
      dict unset trimmed $name
    }
    lappend whole $name
    puts "$name: no segment of the old wire on $routing_layers to branch from, routed whole"
    continue
  }
  set anchor_boxes {}
  foreach shape [wire_shapes $net] {
    foreach box [shape_boxes $scratch $shape] {
      if {[boxes_touch [list $box] [list $anchor]]} {
        lappend anchor_boxes $box
      }
    }
  }
  set branch_name "eco_branch_[dict size $branches]"
  if {[$scratch findNet $branch_name] ne "NULL"} {
    error "net $branch_name exists already"
  }
  set branch [odb::dbNet_create $scratch $branch_name]
  set pin [odb::dbBPin_create [odb::dbBTerm_create $branch $branch_name]]
  foreach box [lsort -unique $anchor_boxes] {
    odb::dbBox_create $pin [$tech findLayer [lindex $box 0]] {*}[lrange $box 1 4]
  }
  $pin setPlacementStatus FIRM
  foreach i $loose {
    set iterm [lindex $iterms $i]
    $iterm disconnect
    $iterm connect $branch
  }
  dict set branches $name $branch_name
  dict set anchors $name $anchor_boxes
  puts [format "%s: %s joins the old wire at %s, %.1f um away" $name \
    [join [lmap i $loose {lindex $pin_names $i}] {, }] $anchor [expr {$best / [$scratch getDbUnitsPerMicron]}]]
}
set kept [lmap name $kept {expr {$name in $whole ? [continue] : $name}}]
set route_nets [concat $whole [dict values $branches]]
note "[dict size $branches] branches, [llength $route_nets] nets to route"

# Hold every other signal net as blockages of its exact shapes, and make it special so that neither
# router takes it. Special wiring was not used, because the router extends each of its rectangles by
# half a width and then marks false spacing errors. A blockage carries the minimum spacing only, so it
# is widened by a clock net's non-default spacing, and by the wide-metal spacing for its width, looked
# up one unit past its length so that a length on a column boundary gets the stricter value.
step "hold other nets"
set start [clock seconds]
set held 0
set blockages 0
foreach net [$scratch getNets] {
  set name [$net getName]
  if {[$net isSpecial] || $name in $route_nets} continue
  set rule [$net getNonDefaultRule]
  set anchor_boxes [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
  foreach shape [wire_shapes $net] {
    foreach box [shape_boxes $scratch $shape] {
      if {$box in $anchor_boxes} continue
      lassign $box layer_name x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      set margin 0
      if {[$layer getType] eq "ROUTING"} {
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        set margin [expr {[$layer getSpacing $width [expr {$length + 1}]] - [$layer getSpacing]}]
        if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
          set margin [expr {max($margin, [[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing])}]
        }
      }
      odb::dbObstruction_create $scratch $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]
      incr blockages
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setSpecial
  incr held
}
note "held $held nets as $blockages blockages ([expr {[clock seconds] - $start}] s)"

step "global route"
set start [clock seconds]
set_routing_layers -signal $signal_layer_min-$eco_layer_max -clock $signal_layer_min-$eco_layer_max
global_route -verbose
note "global route in [expr {[clock seconds] - $start}] s"

step "detailed route"
set start [clock seconds]
set drc_report $build/eco_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
# The router writes its report even when clean, so a missing one means that the check did not run
if {![file exists $drc_report]} {
  error "the router wrote no marker report $drc_report"
}
set report [open $drc_report]
set violations [regexp -all {violation type} [read $report]]
close $report
note "detailed route in [expr {[clock seconds] - $start}] s, router violations: $violations"
set routed [dict create]
set routed_shapes [dict create]
foreach name $route_nets {
  dict set routed $name [wire_steps [$scratch findNet $name]]
  dict set routed_shapes $name [wire_shapes [$scratch findNet $name]]
}


# Give each changed net of the patched database the router's wire, or add the branch to its own
step "splice"
set start [clock seconds]
foreach name $whole {
  write_wire [$patched findNet $name] [dict get $routed $name]
}
dict for {name branch} $branches {
  write_wire [$patched findNet $name] [dict get $routed $branch]
}
odb::write_db $patched_db $output_path
odb::dbDatabase_destroy $patched_db
note "spliced [llength $route_nets] wires into $output_path ([expr {[clock seconds] - $start}] s)"

# Compare the result with the patched database, both read back from their files
step "compare with the patched database"
set start [clock seconds]
set output [database_block [open_database $output_path]]
set reference [database_block [open_database $patched_path]]
set differences 0
proc differ {text} {
  global differences
  if {$differences < 20} {
    puts "difference: $text"
  }
  incr differences
}

proc instance_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $table
}

proc port_table {block} {
  set table [dict create]
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set table [$bterm getName] [list [[$bterm getNet] getName] $boxes]
  }
  return $table
}

proc obstruction_boxes {block} {
  return [lsort [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

proc special_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set name [$via getName]
      } else {
        set name [[$box getTechLayer] getName]
      }
      lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
    }
  }
  return $boxes
}

# Cells
set before [instance_table $reference]
set after [instance_table $output]
if {[dict size $before] != [dict size $after]} {
  differ "[dict size $before] instances before, [dict size $after] after"
}
dict for {name value} $before {
  if {![dict exists $after $name]} {
    differ "instance $name is missing"
  } elseif {[dict get $after $name] ne $value} {
    differ "instance $name was $value and is [dict get $after $name]"
  }
}

# Ports, obstructions, blockages, vias
if {[port_table $reference] ne [port_table $output]} {
  differ "ports differ"
}
if {[obstruction_boxes $reference] ne [obstruction_boxes $output]} {
  differ "obstructions differ"
}
if {[llength [$reference getBlockages]] != [llength [$output getBlockages]]} {
  differ "placement blockages differ"
}
set reference_vias [lsort [lmap via [$reference getVias] {$via getName}]]
set output_vias [lsort [lmap via [$output getVias] {$via getName}]]
if {$reference_vias ne $output_vias} {
  differ "block vias differ: [llength $reference_vias] before, [llength $output_vias] after"
}

# Connections of every net, wiring of every held net
set compared 0
if {[llength [$reference getNets]] != [llength [$output getNets]]} {
  differ "[llength [$reference getNets]] nets before, [llength [$output getNets]] after"
}
foreach net [$reference getNets] {
  set name [$net getName]
  set other [$output findNet $name]
  if {$other eq "NULL"} {
    differ "net $name is missing"
    continue
  }
  if {[net_pins $net] ne [net_pins $other]} {
    differ "net $name connects other pins"
  }
  if {$name in $eco_nets} continue
  if {[$net isSpecial] != [$other isSpecial] || [$net getSigType] ne [$other getSigType]} {
    differ "net $name changed type"
  }
  if {[wire_steps $net] ne [wire_steps $other]} {
    differ "wire of held net $name changed"
  }
  if {[$net isSpecial] && [special_boxes $net] ne [special_boxes $other]} {
    differ "special wiring of $name changed"
  }
  incr compared
}
note "compared $compared held nets and every instance, port, obstruction and via: $differences differences\
  ([expr {[clock seconds] - $start}] s)"

proc wire_lengths {steps} {
  set lengths [dict create]
  set points [dict create]
  set layer ""
  set last {}
  foreach step $steps {
    switch [lindex $step 0] {
      path {
        set layer [lindex $step 1]
        set last {}
      }
      junction - short {
        set layer [lindex $step 2]
        set last [dict get $points [lindex $step 1]]
      }
      point - point_ext {
        set point [lrange $step 2 3]
        if {[llength $last]} {
          dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
        dict set points [lindex $step 1] $point
      }
      via - tech_via {
        dict set points [lindex $step 1] $last
      }
    }
  }
  return $lengths
}

# Check each changed net. Its wire must be the router's, or its old wire with the branch added, with
# every pin in one group, new shapes on the allowed layers only and no old shape lost above them.
step "check the changed nets"
set start [clock seconds]
set failures 0
proc fail {text} {
  global failures
  puts "failure: $text"
  incr failures
}
set dbu [$output getDbUnitsPerMicron]
set layer_lengths [dict create]
set layer_shapes [dict create]
foreach name $eco_nets {
  set net [$output findNet $name]
  set steps [wire_steps $net]
  set removed {}
  if {$name in $whole} {
    set route_name $name
    if {$steps ne [dict get $routed $name]} {
      fail "the wire of $name is not the router's"
    }
    set removed [dict get $old_shapes $name]
  } else {
    set route_name [expr {[dict exists $branches $name] ? [dict get $branches $name] : ""}]
    set old [dict get $old_steps $name]
    if {[lrange $steps 0 [llength $old]-1] ne $old} {
      fail "the old wire of $name changed"
    }
    if {[dict exists $trimmed $name]} {
      set removed [dict get $trimmed $name]
    }
    set new_shapes [expr {$route_name eq "" ? {} : [dict get $routed_shapes $route_name]}]
    if {[lsort [wire_shapes $net]] ne [lsort [concat [dict get $old_shapes $name] $new_shapes]]} {
      fail "the wire of $name is not its old wire and the router's branch"
    }
  }

  lassign [net_groups $net] pin_count pin_names groups
  set pin_groups 0
  set floating 0
  foreach group $groups {
    if {[tcl::mathfunc::min {*}$group] < $pin_count} {
      incr pin_groups
    } else {
      incr floating [llength $group]
    }
  }
  if {$pin_count > 1 && $pin_groups != 1 || $floating} {
    fail "$name has $pin_count pins in $pin_groups groups and $floating wire shapes that reach no pin"
  }

  set layers {}
  set length 0
  if {$route_name ne ""} {
    foreach shape [dict get $routed_shapes $route_name] {
      foreach box [shape_boxes $output $shape] {
        lappend layers [lindex $box 0]
        dict incr layer_shapes [lindex $box 0]
      }
    }
    dict for {layer value} [wire_lengths [dict get $routed $route_name]] {
      dict incr layer_lengths $layer $value
      incr length $value
    }
  }
  set layers [lsort -unique $layers]
  set outside [lmap layer $layers {expr {$layer in $allowed_layers ? [continue] : $layer}}]
  if {[llength $outside]} {
    fail "$name is routed on $outside"
  }
  set lost [dict create]
  foreach shape $removed {
    foreach box [shape_boxes $output $shape] {
      if {[lindex $box 0] ni $allowed_layers} {
        dict incr lost [lindex $box 0]
      }
    }
  }
  if {[dict size $lost]} {
    fail "$name loses its old shapes on [join [lmap {layer count} $lost {string cat "$layer ($count)"}] {, }]"
  }
  puts [format "%-24s %-6s %3d pins, new wire %6.1f um on %s" $name [expr {$name in $whole ? "whole" : "branch"}] \
    $pin_count [expr {$length / double($dbu)}] [expr {[llength $layers] ? $layers : "none"}]]
}
note "changed nets: [llength $whole] routed whole, [dict size $branches] branched, [llength $eco_nets] in all,\
  $failures failures ([expr {[clock seconds] - $start}] s)"
note "new wire by layer: [join [lmap {layer length} $layer_lengths {format "%s %.1f um" $layer [expr {$length / double($dbu)}]}] {, }]"
note "new shapes by layer: [join [lmap {layer count} $layer_shapes {string cat "$layer $count"}] {, }]"
set unwired [lmap name $whole {expr {[llength [dict get $old_shapes $name]] ? [continue] : $name}}]
if {[llength $unwired]} {
  note "no old wire to compare above $eco_layer_max for [join $unwired {, }]"
}

set report [open $build/eco_route.rpt w]
puts $report [join $stage_notes \n]
close $report

if {$violations || $differences || $failures} {
  error "ECO route: $violations router violations, $differences differences, $failures failures"
}
puts "saved $output_path"
