# Floorplan

source $::env(FLOW_DIR)/common.tcl

step "read netlist"
read_views
read_verilog $build/1_synth.v
link_design $design
set_corner_rc
read_constraints func
check_constrained

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

step "size the outline"
set memories [find_memories]
set macro_area 0.0
foreach inst [dict values $memories] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[dict exists $scan_masters $name] && [lindex [clock_source $inst] 0] ni $scan_unscanned_clocks} {
    set master [[ord::get_db] findMaster [dict get $scan_masters $name]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
note [format "cells %.0f um2 with scan flops, memories %.0f um2" $cell_area $macro_area]

# Keep the core on the site and row grid
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]

# Fix the die from DIE_AREA once the outline is frozen, else size the core for the target utilization
if {[info exists ::env(DIE_AREA)] && [string trim $::env(DIE_AREA)] ne ""} {
  lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
  set core_width [expr {floor(($die_x1 - $die_x0 - 2 * $margin_x) / $site_width) * $site_width}]
  set core_height [expr {floor(($die_y1 - $die_y0 - 2 * $margin_y) / $row_height) * $row_height}]
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_height [expr {ceil(sqrt($core_area / $core_aspect_ratio) / $row_height) * $row_height}]
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
  set die_x0 0.0
  set die_y0 0.0
  set die_x1 [expr {$core_width + 2 * $margin_x}]
  set die_y1 [expr {$core_height + 2 * $margin_y}]
}
set core_x0 [expr {$die_x0 + $margin_x}]
set core_y0 [expr {$die_y0 + $margin_y}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
note [format "die %.2f x %.2f um, core %.2f x %.2f um, aspect %.2f, utilization %.1f%%" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $core_width $core_height \
  [expr {$core_width / $core_height}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list $die_x0 $die_y0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Put Metal1 to Metal5 tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

step "place memories"

# Lay out one row from west to east; macros end flush with both ends of the core, and a gap named
# in centred sits as near the middle as the gaps to its west allow
proc plan_row {row memories x0 x1 centred} {
  global pin_gap_min site_width dbu
  set width [dict create]
  foreach item $row {
    if {[dict exists $memories $item]} {
      dict set width $item [expr {[[[dict get $memories $item] getMaster] getWidth] / double($dbu)}]
    }
  }
  set middle [lsearch $row $centred]
  if {$middle < 0} {
    set spans [list [list $row $x0 $x1]]
  } else {
    set west [lrange $row 0 [expr {$middle - 1}]]
    set west_width [tcl::mathop::+ 0 {*}[lmap item $west {expr {[dict exists $width $item] ? [dict get $width $item] : 0}}]]
    set west_gaps [expr {[llength $west] - [dict size [dict filter $width script {key value} {expr {$key in $west}}]]}]
    set west_end [expr {($x0 + $x1 - $pin_gap_min) / 2}]
    if {$west_gaps && ($west_end - $x0 - $west_width) / $west_gaps < $pin_gap_min} {
      set west_end [expr {$x0 + $west_width + $west_gaps * $pin_gap_min}]
    }
    set west_end [expr {$x0 + round(($west_end - $x0) / $site_width) * $site_width}]
    set east_start [expr {$west_end + ceil($pin_gap_min / $site_width) * $site_width}]
    set spans [list [list $west $x0 $west_end] [list [lrange $row [expr {$middle + 1}] end] $east_start $x1]]
  }
  set placed [dict create]
  foreach span $spans {
    lassign $span items start end
    set macros [dict filter $width script {key value} {expr {$key in $items}}]
    set gaps [expr {[llength $items] - [dict size $macros]}]
    set free [expr {$end - $start - [tcl::mathop::+ 0 {*}[dict values $macros]]}]
    if {$gaps && $free / $gaps < $pin_gap_min} {
      error [format "memory row {%s} is %.1f um short" $row [expr {$gaps * $pin_gap_min - $free}]]
    }
    if {!$gaps && $free < 0} {
      error [format "memory row {%s} is %.1f um short" $row [expr {-$free}]]
    }
    set gap [expr {$gaps ? floor($free / $gaps / $site_width) * $site_width : 0}]
    set x $start
    foreach item $items {
      if {[dict exists $macros $item]} {
        if {$item eq [lindex $items end]} {
          set x [expr {$x0 + floor(($end - [dict get $width $item] - $x0) / $site_width + 1e-6) * $site_width}]
        }
        dict set placed $item $x
        set x [expr {$x + [dict get $width $item]}]
      } else {
        dict set placed $item [list $x [expr {$x + $gap}]]
        set x [expr {$x + $gap}]
      }
    }
  }
  if {$middle >= 0} {
    dict set placed $centred [list $west_end $east_start]
  }
  return $placed
}

set south [plan_row $south_row $memories $core_x0 $core_x1 clock]
set north [plan_row $north_row $memories $core_x0 $core_x1 ""]
foreach {row placed orient} [list $south_row $south $south_orient $north_row $north $north_orient] {
  foreach item $row {
    if {![dict exists $memories $item]} continue
    set inst [dict get $memories $item]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {$orient eq $south_orient ? $core_y0 : $core_y1 - $height}]
    place_macro -macro_name [$inst getName] -location [list [dict get $placed $item] $y] -orientation $orient -exact
    note [format "%-12s %-28s %s at %.2f %.2f" $item [$inst getName] $orient [dict get $placed $item] $y]
  }
}
if {[dict size $memories] != [llength [lsearch -all -inline -not -regexp [concat $south_row $north_row] {^(-|adc|clock|stream)$}]]} {
  error "expected memories [concat $south_row $north_row], found [dict keys $memories]"
}
check_macros

# Keep cells a halo away from every memory
foreach inst [dict values $memories] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set x0 [expr {max([$box xMin] - $halo, round($core_x0 * $dbu))}]
  set y0 [expr {max([$box yMin] - $halo, round($core_y0 * $dbu))}]
  set x1 [expr {min([$box xMax] + $halo, round($core_x1 * $dbu))}]
  set y1 [expr {min([$box yMax] + $halo, round($core_y1 * $dbu))}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

step "place pins"
set band_y0 [expr {$core_y0 + $macro_halo + [tcl::mathfunc::max {*}[lmap item $south_row {
  expr {[dict exists $memories $item] ? [[[dict get $memories $item] getMaster] getHeight] / double($dbu) : 0}
}]]}]
set band_y1 [expr {$core_y1 - $macro_halo - [tcl::mathfunc::max {*}[lmap item $north_row {
  expr {[dict exists $memories $item] ? [[[dict get $memories $item] getMaster] getHeight] / double($dbu) : 0}
}]]}]

# Pins sit in the middle of their gap, clear of the halos beside it
proc gap_region {side placed gap} {
  global macro_halo
  lassign [dict get $placed $gap] x0 x1
  set margin [expr {min($macro_halo, ($x1 - $x0) / 4.0)}]
  set region [format "%s:%.2f-%.2f" $side [expr {$x0 + $margin}] [expr {$x1 - $margin}]]
  note "$gap pins at $region"
  return $region
}
set_io_pin_constraint -pin_names [get_ports $clock_ports] -region [gap_region bottom $south clock]
set_io_pin_constraint -pin_names [get_ports $adc_ports] -region [gap_region bottom $south adc]
set_io_pin_constraint -pin_names [get_ports $stream_ports] -region [gap_region top $north stream]
set_io_pin_constraint -pin_names [get_ports $west_ports] -region [format "left:%.2f-%.2f" $band_y0 $band_y1]
note [format "west pins at left:%.2f-%.2f" $band_y0 $band_y1]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

step "tie cells"
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set lib [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $lib/$cell/$port
}

save_stage 2_floorplan
