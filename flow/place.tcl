# Placement

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stitch.tcl
source $::env(FLOW_DIR)/diodes.tcl

open_stage 3_grid
read_constraints func
set_dont_use $dont_use_cells

free_test_inputs

step "buffer ports"
buffer_ports

# Fence the bin path at the east end for global placement, in the band between the bin buffers and the
# weight table. Left free, the scheduler and the phase loop follow the configuration bank to the west end.
step "east fence"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set memories [find_memories]
set boxes [lmap name $east_memories {[dict get $memories $name] getBBox}]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set halo [expr {round($macro_halo * $dbu)}]
set north_edge [tcl::mathfunc::min {*}[lmap box $boxes {
  expr {[$box yMin] > [$core yMin] ? [$box yMin] : [continue]}
}]]
set south_edge [tcl::mathfunc::max {*}[lmap box $boxes {
  expr {[$box yMin] == [$core yMin] ? [$box yMax] : [continue]}
}]]
set fence_x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set fence_x0 [expr {[$core xMin] + ($fence_x0 - [$core xMin]) / $site_width * $site_width}]
set fence_y0 [expr {[$core yMin] + ($south_edge + $halo - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
set fence_y1 [expr {[$core yMin] + ($north_edge - $halo - [$core yMin]) / $row_height * $row_height}]
set fence_x1 [$core xMax]
set region [odb::dbRegion_create $block east]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_x0 $fence_y0 $fence_x1 $fence_y1
set group [odb::dbGroup_create $region east]

# Fill the fence with the east units and compare its density with the rest of the core
set fenced_area 0.0
set other_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[lindex [split [string map {\\ {}} [$inst getName]] /] 0] in $east_units} {
    $group addInst $inst
    set fenced_area [expr {$fenced_area + $area}]
  } else {
    set other_area [expr {$other_area + $area}]
  }
}
set fence_area [expr {double($fence_x1 - $fence_x0) * ($fence_y1 - $fence_y0) / $dbu / $dbu}]
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $fence_area}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set free_area [expr {$free_area - double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
note [format "east fence %.2f %.2f %.2f %.2f um, %d cells, %.1f%% full; %.1f%% outside" \
  [expr {$fence_x0 / double($dbu)}] [expr {$fence_y0 / double($dbu)}] [expr {$fence_x1 / double($dbu)}] \
  [expr {$fence_y1 / double($dbu)}] [llength [$group getInsts]] [expr {100 * $fenced_area / $fence_area}] \
  [expr {100 * $other_area / $free_area}]]
if {$other_area / $free_area > $place_density - 0.03} {
  error "cells outside the east fence leave the placer too little room"
}

# Each memory input's diode on the free site nearest its pin past the halo, fixed before the placer runs
step "memory inputs' antenna diodes"
place_memory_diodes

# Lift the halo blockages for global placement and put them back after it. The placer charges every
# blockage in the core against the fence's free area, and the cut rows already keep cells out of the halos.
step "global placement"
set halos [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
global_placement -density $place_density -timing_driven -routability_driven
foreach box $halos {
  odb::dbBlockage_create $block {*}$box
}

# Drop the fence once the east units are in place. Repair and tree buffers join no group, and those placed
# at a memory pin inside a halo find no legal site outside the fence within the legalizer's reach.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Put each clock gate of the logic at the centroid of the clock pins that it drives, so that the tree below
# it stays short. The collars' gates stay, since the tree stage moves them to later taps.
step "clock gates beside their banks"
proc centre_distance {inst x y} {
  global dbu
  set box [$inst getBBox]
  return [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
}
set gate_centroids [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  if {[string match */u_collar/* [string map {\\ {}} [$inst getName]]]} continue
  set output [[$inst findITerm GCLK] getNet]
  set sinks [expr {$output eq "NULL" ? {} : [lmap iterm [$output getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]}]
  if {![llength $sinks]} {
    error "clock gate [$inst getName] drives no clock pin"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set sum_x [expr {$sum_x + $pin_x}]
    set sum_y [expr {$sum_y + $pin_y}]
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  set moved [centre_distance $inst $centre_x $centre_y]
  set box [$inst getBBox]
  $inst setLocation [expr {round($centre_x - [$box getDX] / 2.0)}] [expr {round($centre_y - [$box getDY] / 2.0)}]
  $inst setPlacementStatus PLACED
  dict set gate_centroids $inst [list $centre_x $centre_y [llength $sinks] $moved]
}
note "[dict size $gate_centroids] clock gates moved to the centroids of their clock pins"
estimate_parasitics -placement
report_worst_slack -max

# Stitch by location now that the flops have places, before repair buffers the scan enable
step "stitch scan chains"
stitch_scan_chains $build/1_synth_sync.txt $build/3_place_chains.txt

step "spare cells"
source $::env(FLOW_DIR)/spares.tcl

step "repair design"
estimate_parasitics -placement
repair_design
connect_edge_diodes place 0

step "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Fix the spares where they are legal, so that later repairs place around them. Left free, the ECO
# stage's legalization moved a nor2 and an inv spare by up to 30 um in run 50, until points of the rows
# lay 154 and 155 um from the nearest ones, against the 150 um reach.
set fixed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
note "$fixed spare cells fixed in place"

# Report how far legalization left each gate from its centroid
set worst_offset 0.0
dict for {inst entry} $gate_centroids {
  lassign $entry centre_x centre_y count moved
  set offset [centre_distance $inst $centre_x $centre_y]
  set worst_offset [expr {max($worst_offset, $offset)}]
  note [format "clock gate %s: %d clock pins, moved %.1f um to their centroid, %.1f um from it once legal" \
    [string map {\\ {}} [$inst getName]] $count $moved $offset]
}
note [format "clock gates legal within %.1f um of their centroids" $worst_offset]

step "checks"
global_connect
hold_test_inputs
check_macros
check_supplies
check_constrained
report_design_area
report_worst_slack -max
report_tns

save_stage 3_place
