# Rule check around the changed nets of a metal-only change

source $::env(FLOW_DIR)/common.tcl

read_views
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the changed nets
set handle [open $::env(ECO_NETS)]
set names [lmap line [split [read $handle] \n] {expr {[string trim $line] eq "" ? [continue] : [string trim $line]}}]
close $handle
if {![llength $names]} {
  error "$::env(ECO_NETS) names no net"
}

# Box each net by its pins and wire, 10 um wider, and merge boxes that overlap
set margin [expr {10 * $dbu}]
set boxes {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in $::env(ECO_ODB)"
  }
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
      }
    }
    $decoder -delete
  }
  lappend boxes [list [expr {int($x0) - $margin}] [expr {int($y0) - $margin}] [expr {int($x1) + $margin}] \
    [expr {int($y1) + $margin}]]
}
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set joined 0
    for {set i 0} {$i < [llength $result]} {incr i} {
      lassign [lindex $result $i] a0 b0 a1 b1
      if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
        lset result $i [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} {
      lappend result $box
    }
  }
  set boxes $result
}

# Check the rules in each box with the router's checker. Every box writes a report, clean or not, so a
# missing report means that the check did not run.
set markers 0
set index 0
foreach box $boxes {
  set report $::env(BUILD_DIR)/6_eco_drc_$index.rpt
  file delete -force $report
  drt::check_drc -box $box -output_file $report
  if {![file exists $report]} {
    error "the rule check of box $box wrote no report"
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  puts [format "box (%.1f %.1f) to (%.1f %.1f) um: %d markers" {*}[lmap value $box {expr {$value / double($dbu)}}] $count]
  incr markers $count
  incr index
}

# Check the antenna rule on every changed net
utl::teeStringBegin
set antennas 0
foreach name $names {
  incr antennas [check_antennas -net $name]
}
utl::teeStringEnd
puts "eco check: [llength $names] nets in [llength $boxes] boxes, $markers rule markers, $antennas antenna violations"
if {$markers || $antennas} {
  error "eco check: $markers rule markers and $antennas antenna violations around the changed nets"
}
