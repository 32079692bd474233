# Floorplan and scan targets

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/config.tcl
set odb_file $::env(ODB)
set build $::env(BUILD_DIR)

# Targets
set target_utilization 0.52
set utilization_tolerance 0.03
set target_aspect 4.5
set aspect_tolerance 0.2
set min_halo 40.0
set south_order {u_ovl_mem0 u_ovl_mem1 u_fdl_mem0 u_fdl_mem1 u_wgt_mem}
set north_order {u_out_mem0 u_out_mem1 u_out_mem2 u_out_mem3 u_bin_mem0 u_bin_mem1}
set chain_clocks {clk clk clk clk clk clk clk pclk}
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set forbidden_layers {TopMetal2}
set spare_share_min 0.01

set failures 0
proc result {name ok detail} {
  global failures
  puts [format "%-40s %-4s %s" $name [expr {$ok ? "ok" : "FAIL"}] $detail]
  if {!$ok} {
    incr failures
  }
}

read_lef $tech_lef
read_lef $stdcell_lef
foreach lef [memory_lefs] {
  read_lef $lef
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking $odb_file"

# Flow settings
result "setting: utilization" [expr {$core_utilization == $target_utilization}] $core_utilization
result "setting: aspect ratio" [expr {$core_aspect_ratio == $target_aspect}] $core_aspect_ratio
result "setting: memory halo" [expr {$macro_halo >= $min_halo}] "$macro_halo um"
result "setting: signal layers" [expr {$signal_layer_min eq "Metal2" && $signal_layer_max eq "Metal5"}] \
  "$signal_layer_min-$signal_layer_max"
result "setting: grid top layer" [expr {$grid_layer_max eq "TopMetal1"}] $grid_layer_max
result "setting: scan chains" [expr {$scan_chains_per_clock eq {clk 7 pclk 1} && "tck" in $scan_unscanned_clocks}] \
  "$scan_chains_per_clock, unscanned $scan_unscanned_clocks"

# Outline and utilization
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set aspect [expr {double([$core dx]) / [$core dy]}]
result "core aspect ratio" [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] [format "%.2f" $aspect]
set macro_area 0.0
set logic_area 0.0
set added_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[regexp {^sg13g2_(buf|dlygate|tie)} [$master getName]]} {
    set added_area [expr {$added_area + $area}]
  } elseif {![$master isFiller]} {
    set logic_area [expr {$logic_area + $area}]
  }
}
set utilization [expr {($logic_area + $macro_area) / $core_area}]
set placed [expr {($logic_area + $added_area + $macro_area) / $core_area}]
result "utilization without buffers, ties" [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% (placed with buffers and ties %.1f%%)" [expr {100 * $utilization}] [expr {100 * $placed}]]

# Memories by wrapper, in their rows, flush with the core edge, pins towards the band
set by_wrapper [dict create]
foreach inst $macros {
  foreach part [split [string map {\\ {}} [$inst getName]] /.] {
    if {$part in [concat $south_order $north_order]} {
      dict set by_wrapper $part $inst
    }
  }
}
result "memory count" [expr {[dict size $by_wrapper] == 11 && [llength $macros] == 11}] [lsort [dict keys $by_wrapper]]

# Average height of a macro's signal pins within its own box, 0 at the bottom and 1 at the top
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set shape [$iterm getBBox]
    set sum [expr {$sum + (([$shape yMin] + [$shape yMax]) / 2.0 - [$box yMin]) / [$box getDY]}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.5}]
}

foreach {row order edge} [list south $south_order bottom north $north_order top] {
  set previous ""
  foreach wrapper $order {
    if {![dict exists $by_wrapper $wrapper]} {
      result "$row row: $wrapper" 0 "missing"
      continue
    }
    set inst [dict get $by_wrapper $wrapper]
    set box [$inst getBBox]
    set side [pin_side $inst]
    if {$edge eq "bottom"} {
      set flush [expr {[$box yMin] == [$core yMin]}]
      set facing [expr {$side > 0.9}]
    } else {
      set flush [expr {[$box yMax] == [$core yMax]}]
      set facing [expr {$side < 0.1}]
    }
    set in_order [expr {$previous eq "" || [$box xMin] >= [[[dict get $by_wrapper $previous] getBBox] xMax]}]
    result "$row row: $wrapper" [expr {$flush && $facing && $in_order}] \
      [format "%s at %.1f, flush %d, pins facing the band %d, order %d" [$inst getOrient] \
        [expr {[$box xMin] / $dbu}] $flush $facing $in_order]
    set previous $wrapper
  }
}

# Keep-outs: a blockage over each halo and no cell inside it
set halo [expr {round($min_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1 && ![$blockage isSoft]} {
      set covered 1
    }
  }
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
    set cell [$other getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
  result "keep-out: [$inst getName]" [expr {$covered && $intruders == 0}] "blockage $covered, cells inside $intruders"
}

# Pins by side
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -unique $names]
}

proc check_side {label patterns side x_min x_max} {
  global die signal_layers
  set names [ports_matching $patterns]
  set misplaced {}
  foreach name $names {
    set box [pin_box $name]
    if {![llength $box]} {
      lappend misplaced $name
      continue
    }
    lassign $box x0 y0 x1 y1 layer
    set centre [expr {($x0 + $x1) / 2}]
    switch $side {
      bottom { set ok [expr {$y0 == [$die yMin] && $centre >= $x_min && $centre <= $x_max}] }
      top { set ok [expr {$y1 == [$die yMax] && $centre >= $x_min && $centre <= $x_max}] }
      left { set ok [expr {$x0 == [$die xMin]}] }
    }
    if {!$ok || $layer ni $signal_layers} {
      lappend misplaced $name
    }
  }
  result "pins: $label" [expr {[llength $names] && ![llength $misplaced]}] \
    "[llength $names] pins[expr {[llength $misplaced] ? ", misplaced [lrange $misplaced 0 5]" : ""}]"
}

set width [$die dx]
check_side "clk, rst_n mid-south" {clk rst_n} bottom [expr {[$die xMin] + 0.4 * $width}] [expr {[$die xMin] + 0.6 * $width}]
if {[dict exists $by_wrapper u_ovl_mem0] && [dict exists $by_wrapper u_ovl_mem1]} {
  set west [[dict get $by_wrapper u_ovl_mem0] getBBox]
  set east [[dict get $by_wrapper u_ovl_mem1] getBBox]
  check_side "ADC between the overlap buffers" {adc_*} bottom [$west xMax] [$east xMin]
}
if {[dict exists $by_wrapper u_out_mem1] && [dict exists $by_wrapper u_out_mem2]} {
  set west [[dict get $by_wrapper u_out_mem1] getBBox]
  set east [[dict get $by_wrapper u_out_mem2] getBBox]
  check_side "stream between out_mem1, out_mem2" {m_axis_*} top [$west xMax] [$east xMin]
}
check_side "APB and test on the west end" {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr
  tck trst_n tms tdi tdo tdo_en scan_en scan_mode scan_in* scan_out*} left 0 0
set unplaced [lmap bterm [$block getBTerms] {expr {[llength [$bterm getBPins]] ? [continue] : [$bterm getName]}}]
result "pins: all placed" [expr {![llength $unplaced]}] "[llength [$block getBTerms]] ports[expr {[llength $unplaced] ? ", unplaced [lrange $unplaced 0 5]" : ""}]"

# Layers: signals on Metal2 to Metal5, nothing on TopMetal2
set wrong {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
        if {$layer in $forbidden_layers} {
          lappend wrong "[$net getName]:$layer"
        }
      }
    }
  } elseif {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getName] ni $signal_layers && [$layer getName] ne "Metal1"} {
        lappend wrong "[$net getName]:[$layer getName]"
      }
    }
  }
}
result "layers" [expr {![llength $wrong]}] \
  "[expr {[llength $wrong] ? "[llength $wrong] shapes off their layers: [lrange [lsort -unique $wrong] 0 5]" : "signals Metal2-Metal5, grid up to TopMetal1"}]"

# Scan chains traced from scan_in to scan_out
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_antenna* $master]} continue

    # Pass buffers and hold delay cells, and the AND gate by which scan_en holds scan_out at 0
    set through [regexp {^sg13g2_(buf|dlygate)} $master]
    if {[string match sg13g2_and2_* $master] && [[$iterm getMTerm] getName] eq "A"} {
      set through [expr {[driver_port [[$inst findITerm B] getNet]] eq "scan_en"}]
    }
    if {$through} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[next_loads [$output getNet]]
        }
      }
    } else {
      lappend loads [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend loads [list bterm $bterm]
    }
  }
  return $loads
}

proc driver_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      switch -glob [[$driver getMaster] getName] {
        sg13g2_slgcp_* { set next [[$driver findITerm CLK] getNet] }
        sg13g2_buf_* - sg13g2_inv_* { set next [[$driver findITerm A] getNet] }
      }
    }
    set net $next
  }
  return ""
}

set synchronizers [dict create]
if {[file exists $build/1_synth_sync.txt]} {
  set handle [open $build/1_synth_sync.txt]
  while {[gets $handle line] >= 0} {
    if {[llength $line]} {
      dict set synchronizers [lindex $line 0] 1
    }
  }
  close $handle
} else {
  result "synchronizer list" 0 "$build/1_synth_sync.txt missing"
}

set scan_cells [dict values $scan_masters]
set chained [dict create]
set lengths {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set loads [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? {} : [next_loads [$bterm getNet]]}]
  set count 0
  set clocks {}
  set problem ""
  set last ""
  while {1} {
    if {[llength $loads] != 1} {
      set problem "[llength $loads] loads after $count flops"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "bterm"} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        set problem "ends on [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] ne "SCD" || [[$inst getMaster] getName] ni $scan_cells} {
      set problem "reaches [$inst getName]/[[$load getMTerm] getName]"
      break
    }
    if {[dict exists $chained [$inst getName]]} {
      set problem "loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $chain
    lappend clocks [clock_port $inst]
    if {[driver_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      set problem "[$inst getName]/SCE is not on scan_en"
      break
    }
    set last [$inst getName]
    incr count
    set loads [next_loads [[$inst findITerm Q] getNet]]
    set loads [lmap load $loads {
      lassign $load kind object
      expr {$kind eq "bterm" || [[$object getMTerm] getName] eq "SCD" ? $load : [continue]}
    }]
  }
  if {$problem eq "" && [lsort -unique $clocks] ne [list $clock]} {
    set problem "clocks [lsort -unique $clocks]"
  }
  if {$problem eq "" && [dict exists $synchronizers [string map {\\ {}} $last]]} {
    set problem "ends on synchronizer stage $last"
  }
  lappend lengths $count
  result "scan chain $chain on $clock" [expr {$problem eq "" && $count > 0}] "$count flops $problem"
}
set clock_chains [lrange $lengths 0 6]
set spread [expr {[tcl::mathfunc::max {*}$clock_chains] - [tcl::mathfunc::min {*}$clock_chains]}]
result "scan chains balanced on clk" [expr {$spread <= 1}] "lengths $lengths"
set loose 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells || [dict exists $chained [$inst getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    incr loose
  }
}
result "every scan flop chained" [expr {$loose == 0}] "$loose left out, $spare_flops spare flops outside the chains"

# Spare cells by cluster and type
set spares [dict create]
set spare_ties [dict create]
set misnamed {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {![regexp {^spare_(.+)_([a-z0-9]+)$} [$inst getName] -> cluster type]} {
    lappend misnamed [$inst getName]
  } elseif {[regexp {^tie[0-9]+$} $type]} {
    dict lappend spare_ties $cluster $inst
  } else {
    dict set spares $cluster $type $inst
  }
}

# Spares taken by an ECO, each at the place its list gives
set used [dict create]
if {[info exists ::env(SPARES_USED)]} {
  set used_list $::env(SPARES_USED)
  set problems {}
  if {![file isfile $used_list]} {
    lappend problems "no file '$used_list'"
  } else {
    set handle [open $used_list]
    set number 0
    while {[gets $handle line] >= 0} {
      incr number
      if {[string trim $line] eq "" || [string index [string trimleft $line] 0] eq "#"} continue
      if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\(\s*(-?[0-9.]+),\s*(-?[0-9.]+)\)\s+(\S+ [0-9.]+(, \S+ [0-9.]+)*)\s*$} \
              $line -> finding name master x y]} {
        lappend problems "line $number unreadable: $line"
        continue
      }
      set inst [$block findInst $name]
      if {[dict exists $used $name]} {
        lappend problems "$name listed twice"
      } elseif {$inst eq "NULL"} {
        lappend problems "$name is not in the layout"
      } elseif {![regexp {^spare_(.+)_([a-z0-9]+)$} $name -> cluster type] || ![dict exists $spares $cluster $type]
                || [dict get $spares $cluster $type] ne $inst} {
        lappend problems "$name is no spare"
      } elseif {[[$inst getMaster] getName] ne $master} {
        lappend problems "$name is [[$inst getMaster] getName], listed as $master"
      } else {
        set box [$inst getBBox]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {abs($centre_x - $x) > 0.006 || abs($centre_y - $y) > 0.006} {
          lappend problems [format "%s is at (%.2f, %.2f), listed at (%s, %s)" $name $centre_x $centre_y $x $y]
        } else {
          dict set used $name $finding
        }
      }
    }
    close $handle
    if {![dict size $used] && ![llength $problems]} {
      lappend problems "lists no spare"
    }
  }
  set detail "[dict size $used] spares[expr {[dict size $used] ? " for [lsort -unique [dict values $used]]" : ""}] in $used_list"
  result "spare cells: used list" [expr {![llength $problems]}] \
    "$detail[expr {[llength $problems] ? ", [llength $problems] faults: [lrange $problems 0 3]" : ""}]"
}

proc spare_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^spare_.+_tie[0-9]+$} [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# Used spares: no input left on a spare tie, every output loaded
if {[info exists ::env(SPARES_USED)]} {
  set problems {}
  dict for {name finding} $used {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || [spare_tie_net $net])} {
        lappend problems "$name/$pin is [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]"
      } elseif {[$iterm isOutputSignal]
                && ($net eq "NULL" || [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] == 0)} {
        lappend problems "$name/$pin drives nothing"
      }
    }
  }
  result "spare cells: used ones connected" [expr {![llength $problems]}] \
    "[dict size $used] used[expr {[llength $problems] ? ", [llength $problems] faults: [lrange $problems 0 3]" : ", inputs off the ties, outputs loaded"}]"
}

set spare_count 0
set spare_area 0.0
set counts {}
set wrong {}
foreach {type master} $spare_types {
  set count 0
  foreach cluster [dict keys $spares] {
    if {![dict exists $spares $cluster $type]} {
      lappend wrong "$cluster lacks $type"
      continue
    }
    set inst [dict get $spares $cluster $type]
    if {[[$inst getMaster] getName] ne $master} {
      lappend wrong "[$inst getName] is [[$inst getMaster] getName]"
    }
    incr count
    if {![dict exists $used [$inst getName]]} {
      set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
  }
  lappend counts "$type $count"
  incr spare_count $count
}
foreach cluster [dict keys $spares] {
  foreach type [dict keys [dict get $spares $cluster]] {
    if {![dict exists $spare_types $type]} {
      lappend wrong "spare_${cluster}_$type is no spare type"
    }
  }
}
set missing [lmap unit $spare_units {
  set name [string map {u_ {}} [file tail $unit]]
  expr {[dict exists $spares $name] ? [continue] : $name}
}]

# Used spares count as logic
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  if {[string match spare_* [$inst getName]] && ![dict exists $used [$inst getName]]} continue
  if {![regexp {^sg13g2_(buf|dlygate|tie|antenna|fill|decap)} [$master getName]]} {
    incr logic_cells
  }
}
set free_count [expr {$spare_count - [dict size $used]}]
set share [expr {$logic_cells ? double($free_count) / $logic_cells : 0}]
result "spare cells: types" [expr {[dict size $spares] && ![llength $wrong] && ![llength $misnamed]}] \
  "[dict size $spares] clusters; [join $counts {, }][expr {[llength $wrong] ? "; [lrange $wrong 0 5]" : ""}][expr {[llength $misnamed] ? "; misnamed [lrange $misnamed 0 5]" : ""}]"
result "spare cells: unit clusters" [expr {![llength $missing]}] \
  "[llength $spare_units] units[expr {[llength $missing] ? ", missing $missing" : ""}]"
if {[info exists ::env(SPARES_USED)]} {
  result "spare cells: count" [expr {$share >= $spare_share_min}] \
    [format "%d free and %d used of %d, free %d of %d logic cells (%.2f%%), %.0f um2" $free_count [dict size $used] \
      $spare_count $free_count $logic_cells [expr {100 * $share}] $spare_area]
} else {
  result "spare cells: count" [expr {$share >= $spare_share_min}] [format "%d of %d logic cells (%.2f%%), %.0f um2" \
    $spare_count $logic_cells [expr {100 * $share}] $spare_area]
}

# Every free spare input but the flops' clock on a tie of its own cluster, the flops' reset on a tie-high and
# the rest on a tie-low, every output open; gates and ties dont_touch, flops not
set problems {}
set tied 0
set reset 0
set unlisted {}
foreach cluster [dict keys $spares] {
  set ties [expr {[dict exists $spare_ties $cluster] ? [dict get $spare_ties $cluster] : {}}]
  foreach inst [concat [dict values [dict get $spares $cluster]] $ties] {
    if {[dict exists $used [$inst getName]]} continue
    set connected 0
    set flop [expr {[$inst findITerm CLK] ne "NULL"}]
    if {[$inst isDoNotTouch] == $flop} {
      lappend problems "[$inst getName] dont_touch [$inst isDoNotTouch]"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $flop && $pin eq "CLK"} {
        if {[clock_port $inst] eq ""} {
          lappend problems "[$inst getName]/CLK reaches no clock port"
        }
      } elseif {[$iterm isInputSignal] && $flop && $pin eq "RESET_B"} {
        set drivers [expr {$net eq "NULL" || [llength [$net getBTerms]] ? {} : [lmap other [$net getITerms] {
          expr {[$other isOutputSignal] ? [$other getInst] : [continue]}
        }]}]
        if {[llength $drivers] != 1 || [lindex $drivers 0] ni $ties
            || [[[lindex $drivers 0] getMaster] getName] ne $spare_reset_tie} {
          lappend problems "[$inst getName]/RESET_B is not on a $spare_reset_tie of its cluster"
          set connected [expr {$connected || $net ne "NULL"}]
        } else {
          incr reset
        }
      } elseif {[$iterm isInputSignal]} {
        set driver ""
        if {$net ne "NULL" && ![llength [$net getBTerms]]} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              lappend driver [$other getInst]
            }
          }
        }
        if {[llength $driver] != 1 || [lindex $driver 0] ni $ties || [[[lindex $driver 0] getMaster] getName] ne $spare_tie} {
          lappend problems "[$inst getName]/$pin is not on a $spare_tie of its cluster"
          set connected [expr {$connected || $net ne "NULL"}]
        } else {
          incr tied
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$inst ni $ties && $loads} {
          lappend problems "[$inst getName]/$pin drives [$net getName]"
          set connected 1
        }
        if {$inst in $ties} {
          foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && ![string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]
                && ![string match spare_${cluster}_* [[$other getInst] getName]]} {
              lappend problems "[$inst getName] drives [[$other getInst] getName]"
            }
          }
          if {$loads > $spare_tie_loads} {
            lappend problems "[$inst getName] has $loads loads"
          }
        }
      }
    }
    if {$connected && $inst ni $ties} {
      lappend unlisted [$inst getName]
    }
  }
}
result "spare cells: inputs tied, outputs open" [expr {$tied && $reset && ![llength $problems]}] \
  "$tied inputs tied low, $reset flops clocked with the reset tied high[expr {[llength $problems] ? ", [llength $problems] faults: [lrange $problems 0 3]" : ""}]"

# A spare that is wired into the logic but not listed is a use that the ECO did not record
if {[info exists ::env(SPARES_USED)]} {
  result "spare cells: every use listed" [expr {![llength $unlisted]}] \
    "[llength $unlisted] spares connected but not listed[expr {[llength $unlisted] ? ": [lrange [lsort $unlisted] 0 7]" : ""}]"
}

# Worst Manhattan distance from the rows to the nearest spare of each type, on a grid and at every row
# corner. A point between samples can lie up to one step farther than its nearest sample, so the samples
# within a step of the limit are searched again on a 1 um grid inside their row.
proc nearest_distance {x y centres} {
  set nearest inf
  foreach {centre_x centre_y} $centres {
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

proc worst_distance {samples centres step fine limit} {
  set worst -1
  set where {}
  foreach sample $samples {
    lassign $sample x y x0 y0 x1 y1
    set nearest [nearest_distance $x $y $centres]
    if {$nearest > $worst} {
      set worst $nearest
      set where [list $x $y]
    }
    if {$nearest <= $limit - $step} continue
    for {set fine_y [expr {max($y0, $y - $step / 2)}]} {$fine_y <= min($y1, $y + $step / 2)} {incr fine_y $fine} {
      for {set fine_x [expr {max($x0, $x - $step / 2)}]} {$fine_x <= min($x1, $x + $step / 2)} {incr fine_x $fine} {
        set distance [nearest_distance $fine_x $fine_y $centres]
        if {$distance > $worst} {
          set worst $distance
          set where [list $fine_x $fine_y]
        }
      }
    }
  }
  return [list $worst {*}$where]
}

set step [expr {round($spare_sample_step * $dbu)}]
set fine [expr {round($dbu)}]
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach corner [list [list $x0 $y0] [list $x1 $y0] [list $x0 $y1] [list $x1 $y1]] {
    lappend samples [list {*}$corner $x0 $y0 $x1 $y1]
  }
  for {set y [expr {[$core yMin] + ($y0 - [$core yMin] + $step - 1) / $step * $step}]} {$y < $y1} {incr y $step} {
    for {set x [expr {[$core xMin] + ($x0 - [$core xMin] + $step - 1) / $step * $step}]} {$x <= $x1} {incr x $step} {
      lappend samples [list $x $y $x0 $y0 $x1 $y1]
    }
  }
}
puts "spare reach: [llength $samples] samples of the rows, every $spare_sample_step um, 1 um near the limit"
foreach {type master} $spare_types {
  set centres {}
  foreach cluster [dict keys $spares] {
    if {![dict exists $spares $cluster $type] || [dict exists $used [[dict get $spares $cluster $type] getName]]} continue
    if {[[dict get $spares $cluster $type] isPlaced]} {
      set box [[dict get $spares $cluster $type] getBBox]
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  lassign [worst_distance $samples $centres $step $fine [expr {$spare_reach * $dbu}]] worst x y
  set detail [format "%.1f um at %.1f %.1f, limit %.0f um" [expr {$worst / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}] \
    $spare_reach]
  if {[info exists ::env(SPARES_USED)]} {
    append detail ", [expr {[llength $centres] / 2}] free"
  }
  result "spare reach: $type" [expr {[llength $centres] && $worst <= $spare_reach * $dbu}] $detail
}

# A net that has the name of an instance breaks every netlist that is written from the layout
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set clashes [lmap net [$block getNets] {expr {[dict exists $instance_names [$net getName]] ? [$net getName] : [continue]}}]
result "names: no net named as an instance" [expr {![llength $clashes]}] \
  "[llength $clashes] nets[expr {[llength $clashes] ? ": [lrange $clashes 0 3]" : ""}]"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
