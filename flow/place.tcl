# Placement

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stitch.tcl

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
report_tns

save_stage 3_place
