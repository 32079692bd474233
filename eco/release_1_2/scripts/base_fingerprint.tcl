# Base-layer fingerprint

foreach name {BASE_ODB FINGERPRINT MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "base_fingerprint: $name is not set"
  }
}
set odb_file $::env(BASE_ODB)
set fingerprint_file $::env(FINGERPRINT)
set mode $::env(MODE)
if {$mode ni {write check}} {
  error "base_fingerprint: MODE must be write or check, not '$mode'"
}
set report_file [expr {[info exists ::env(OUT)] ? $::env(OUT) : ""}]
if {$mode eq "check" && $report_file eq ""} {
  error "base_fingerprint: OUT is not set"
}
if {$report_file ne ""} {
  file delete -force $report_file
}

# Layers that the metal-only change must leave as release 1.1 drew them
set upper_layers {Metal4 Via3 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

# Hash with sha256sum, because tcllib's Tcl digest takes minutes over listings of this size
proc sha_of {lines} {
  if {[catch {exec sha256sum << [join $lines ""]} output] || ![regexp {^([0-9a-f]{64}) } $output -> sha]} {
    finish "base fingerprint: ERROR, sha256sum failed" [list $output] 2
  }
  return $sha
}

# Print the verdict and differences, write them to OUT if given, and exit with the code
proc finish {verdict differences code} {
  global report_file
  puts $verdict
  foreach line $differences {
    puts "  $line"
  }
  if {$report_file ne ""} {
    set out [open $report_file w]
    puts $out $verdict
    foreach line $differences {
      puts $out $line
    }
    close $out
  }
  exit $code
}

# Read the fingerprint, failing on any line of another form
if {$mode eq "check"} {
  if {![file readable $fingerprint_file]} {
    finish "base fingerprint: ERROR, cannot read $fingerprint_file" {} 2
  }
  set expected [dict create]
  set unreadable {}
  set number 0
  set sha {[0-9a-f]{64}}
  set box {-?[0-9]+ -?[0-9]+ -?[0-9]+ -?[0-9]+}
  set in [open $fingerprint_file r]
  while {[gets $in line] >= 0} {
    incr number
    if {[string match "#*" $line]} {
      continue
    }
    if {[regexp {^(total|rows|dbu) ([0-9]+)$} $line -> key value]
        || [regexp "^(die|core) ($box)\$" $line -> key value]
        || [regexp "^(all) ($sha)\$" $line -> key value]
        || [regexp "^(master \[^ \]+) (\[0-9\]+ $sha)\$" $line -> key value]
        || [regexp "^(layer (\[^ \]+)) (\[0-9\]+ $sha)\$" $line -> key layer value]} {
      if {[dict exists $expected $key]} {
        lappend unreadable "line $number repeats '$key'"
      }
      if {[string match "layer *" $key] && $layer ni $upper_layers} {
        lappend unreadable "line $number names $layer, which is not a fingerprinted layer"
      }
      dict set expected $key $value
    } else {
      lappend unreadable "line $number cannot be read: '$line'"
    }
  }
  close $in
  foreach key [concat {dbu total die core rows all} [lmap layer $upper_layers {list layer $layer}]] {
    if {![dict exists $expected $key]} {
      lappend unreadable "no '$key' line"
    }
  }
  if {[llength $unreadable]} {
    finish "base fingerprint: ERROR, $fingerprint_file is not a valid fingerprint" $unreadable 2
  }
}

# Read the database
puts "base_fingerprint: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  finish "base fingerprint: ERROR, cannot read $odb_file" [list $message] 2
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish "base fingerprint: ERROR, $odb_file holds no block" {} 2
}

# List every instance, sorted by name
set listing [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set master [[$inst getMaster] getName]
  dict set listing [$inst getName] [list $master "[$inst getName] $master $x $y [$inst getOrient] [$inst getPlacementStatus]\n"]
}
set all_lines {}
set master_lines [dict create]
foreach name [lsort [dict keys $listing]] {
  lassign [dict get $listing $name] master line
  lappend all_lines $line
  dict lappend master_lines $master $line
}
puts "base_fingerprint: [llength $all_lines] instances of [dict size $master_lines] masters in [$block getName]"

# List the drawn shapes of every net on the upper layers, as "layer x0 y0 x1 y1". The net is left out
# because the masks do not hold it, and the ECO renames a net whose Metal4 jog it keeps.
set tech [[$block getDb] getTech]
foreach layer $upper_layers {
  if {[$tech findLayer $layer] eq "NULL"} {
    finish "base fingerprint: ERROR, the technology of $odb_file has no layer $layer" {} 2
  }
  set shape_lines($layer) {}
}

proc add_box {layer x0 y0 x1 y1} {
  global shape_lines
  if {[info exists shape_lines($layer)]} {
    lappend shape_lines($layer) "$layer $x0 $y0 $x1 $y1\n"
  }
}

# Add the boxes of a via placed at x y, keeping each via's upper boxes once read
proc add_via {via x y} {
  global via_boxes shape_lines
  if {![info exists via_boxes($via)]} {
    set via_boxes($via) {}
    foreach box [$via getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[info exists shape_lines($layer)]} {
        lappend via_boxes($via) [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box $via_boxes($via) {
    lassign $box layer x0 y0 x1 y1
    lappend shape_lines($layer) "$layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]\n"
  }
}

# Add the segments and vias of the regular wiring
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wired_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired_nets
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        add_via $via [$point getX] [$point getY]
      } else {
        add_box [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}
foreach object [list $iterator $path $path_shape] {
  $object -delete
}
puts "base_fingerprint: segments and vias of $wired_nets wired nets listed"

# Add the patches, which the path iterator skips. Each patch is offset from the point before it, on the
# layer that the path has reached there. dbWireDecoder::getRect needs output arguments that Tcl cannot
# pass, so the offsets are read from the raw stream, where they follow the patch's own opcode.
set decoder_ops [dict create]
foreach op {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT END_DECODE} {
  dict set decoder_ops [set ::odb::dbWireDecoder_$op] $op
}
set decoder [odb::dbWireDecoder]
set patches 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set layer ""
  $decoder begin $wire
  while {1} {
    set code [$decoder next]
    if {![dict exists $decoder_ops $code]} {
      continue
    }
    switch [dict get $decoder_ops $code] {
      END_DECODE {
        break
      }
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [[$decoder getLayer] getName]
      }
      POINT {
        lassign [$decoder getPoint] x y
      }
      POINT_EXT {
        lassign [$decoder getPoint_ext] x y
      }
      VIA - TECH_VIA {
        set via [expr {$code == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$bottom eq $layer ? [[$via getTopLayer] getName] : $bottom}]
      }
      RECT {
        set id [$decoder getJunctionId]
        lassign [lmap i {0 1 2 3} {$wire getData [expr {$id + $i}]}] dx0 dy0 dx1 dy1
        add_box $layer [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
          [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]
        incr patches
      }
    }
  }
}
$decoder -delete
puts "base_fingerprint: $patches patches listed"

# Add the special wiring and the pins
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        add_via $via {*}[$sbox getViaXY]
      } else {
        add_box [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      add_box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach layer $upper_layers {
  puts "base_fingerprint: [llength $shape_lines($layer)] shapes on $layer"
}

# Reduce the listing to counts and digests
set die [$block getDieArea]
set core [$block getCoreArea]
set items [dict create]
dict set items dbu [$block getDbUnitsPerMicron]
dict set items total [llength $all_lines]
dict set items die "[$die xMin] [$die yMin] [$die xMax] [$die yMax]"
dict set items core "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
dict set items rows [llength [$block getRows]]
foreach master [lsort [dict keys $master_lines]] {
  set lines [dict get $master_lines $master]
  dict set items "master $master" "[llength $lines] [sha_of $lines]"
}
dict set items all [sha_of $all_lines]
puts "base_fingerprint: listing digest [dict get $items all]"
foreach layer $upper_layers {
  dict set items "layer $layer" "[llength $shape_lines($layer)] [sha_of [lsort $shape_lines($layer)]]"
}

# Write the fingerprint
if {$mode eq "write"} {
  set out [open $fingerprint_file w]
  puts $out "# Base-layer fingerprint of [$block getName]"
  puts $out "# Generated file, written by scripts/base_fingerprint.tcl with MODE=write."
  puts $out "# Regenerate it from the released database instead of editing it."
  dict for {key value} $items {
    puts $out "$key $value"
  }
  close $out
  finish "base fingerprint: wrote $fingerprint_file, [dict get $items total] instances and the shapes of [llength $upper_layers] layers" {} 0
}

# Compare item by item, masters and layers from both sides
set differences {}
set changed_masters {}
set changed_layers {}
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $items]]] {
  set want [expr {[dict exists $expected $key] ? "$key [dict get $expected $key]" : "$key (absent)"}]
  set have [expr {[dict exists $items $key] ? "$key [dict get $items $key]" : "$key (absent)"}]
  if {$want ne $have} {
    lappend differences "fingerprint: $want" "database:    $have"
    if {[string match "master *" $key]} {
      lappend changed_masters [lindex $key 1]
    }
    if {[string match "layer *" $key]} {
      lappend changed_layers [lindex $key 1]
    }
  }
}
if {[llength $differences]} {
  set count [expr {[llength $differences] / 2}]
  set masters [expr {[llength $changed_masters] ? [join $changed_masters ", "] : "none"}]
  set layers [expr {[llength $changed_layers] ? [join $changed_layers ", "] : "none"}]
  finish "base fingerprint: FAIL, $count items differ from $fingerprint_file (masters: $masters; layers: $layers)" \
    $differences 1
}
finish "base fingerprint: PASS, [dict get $items total] instances and the shapes of [llength $upper_layers] layers match $fingerprint_file" {} 0
