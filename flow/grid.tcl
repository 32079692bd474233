# Power grid

source $::env(FLOW_DIR)/common.tcl

open_stage 3_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# Strap offsets must sit on the manufacturing grid
proc on_grid {value} {
  return [format %.2f [expr {round($value * 100) / 100.0}]]
}

step "connect supplies"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

step "rails, ring and TopMetal1 straps"
define_pdn_grid -name core -voltage_domains CORE -pins $grid_layer_max
add_pdn_ring -grid core -layers [list Metal5 $grid_layer_max] -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring

# Tap pair centres: the chip's TopMetal2 crossings land on them
set pair_pitch [expr {$tap_width + $strap_spacing}]
set tap_x {}
foreach fraction $tap_fractions {
  lappend tap_x [expr {$die_x0 + $fraction * $die_width}]
}

# Regular pairs between the taps, kept half a pitch clear of each wide pair
set pitch $strap_pitch($grid_layer_max)
set width $strap_width($grid_layer_max)
set clear [expr {$tap_width + $strap_spacing / 2 + $pitch / 2}]
set bounds [list [expr {$core_x0 + $pitch / 4}]]
foreach x $tap_x {
  lappend bounds [expr {$x - $clear}] [expr {$x + $clear}]
}
lappend bounds [expr {$core_x1 - $pitch / 4}]
foreach {start end} $bounds {
  if {$end < $start} continue
  set count [expr {int(floor(($end - $start) / $pitch)) + 1}]
  set first [expr {($start + $end - ($count - 1) * $pitch - $width - $strap_spacing) / 2}]
  add_pdn_stripe -grid core -layer $grid_layer_max -width $width -spacing $strap_spacing \
    -offset [on_grid [expr {$first - $core_x0}]] -pitch $pitch -number_of_straps $count -starts_with POWER \
    -extend_to_core_ring
}
add_pdn_connect -grid core -layers [list Metal1 $grid_layer_max]

step "Metal5 straps"

# Centre each Metal5 strap on a rail of its own net, so that it blocks no stack of the other net.
# The straps form a grid of their own because pdngen takes Metal5 beside the rails for unrepairable channels.
# The bottom row's orientation decides which rail is at the core edge; getRows does not list rows by height
set row [lindex [lsort -integer -index 1 [lmap candidate [$block getRows] {
  list $candidate [lindex [$candidate getOrigin] 1]
}]] 0 0]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]
set vdd_rail [expr {[$row getOrient] eq "R0" ? $row_height : 0.0}]
set width $strap_width(Metal5)
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width $width -spacing [expr {$row_height - $width}] \
  -pitch $strap_pitch(Metal5) -offset [on_grid $vdd_rail] -starts_with POWER -extend_to_core_ring
# Wide pairs under the chip's TopMetal2 crossings; a strap offset is its centre line from the core edge.
# They join the Metal5 straps only: a stack down to every Metal1 rail across 20 um left the cells beneath
# without Metal2 to Metal4 tracks, and the router shorted 958 signal wires to it (run 11).
foreach x $tap_x {
  add_pdn_stripe -grid straps -layer $grid_layer_max -width $tap_width -spacing $strap_spacing \
    -offset [on_grid [expr {$x - $pair_pitch / 2 - $core_x0}]] -pitch [on_grid $die_width] -number_of_straps 1 \
    -starts_with POWER -extend_to_core_ring
  note [format "tap pair centred at %.2f um" $x]
}
add_pdn_connect -grid straps -layers [list Metal5 $grid_layer_max]

# Join the memories' upright Metal4 supply pins to the Metal5 straps that cross them
define_pdn_grid -name memories -macro -cells $memory_masters -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid memories -layers {Metal4 Metal5}

step "build"
pdngen
check_supplies -floorplanning

save_stage 3_grid
