# Setup timing by unit at the slow corner

source $::env(FLOW_DIR)/common.tcl

set mode $::env(MODE)
set stage $::env(STAGE)
set target -0.36
open_stage $stage
read_constraints $mode
check_constrained
estimate_parasitics -placement

proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return "(ports)"
  }
  set name [get_full_name [$pin instance]]
  set parts [split $name /]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
}

step "collect endpoints"
set worst [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack -scenes slow] {
  set slack [get_property $path_end slack]
  set pin [get_property $path_end endpoint]
  set name [get_full_name $pin]
  if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
    dict set worst $name [list $slack [unit_of $pin] [unit_of [get_property $path_end startpoint]]]
  }
}

# Sum up by the unit of the endpoint
set units [dict create]
set wns 1e9
set tns 0.0
set failing 0
dict for {name entry} $worst {
  lassign $entry slack unit from
  set wns [expr {min($wns, $slack)}]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0 0.0 1e9 "" ""]
  }
  lassign [dict get $units $unit] count violating unit_tns unit_wns worst_end worst_from
  incr count
  if {$slack < 0} {
    incr violating
    incr failing
    set unit_tns [expr {$unit_tns + $slack}]
    set tns [expr {$tns + $slack}]
  }
  if {$slack < $unit_wns} {
    set unit_wns $slack
    set worst_end $name
    set worst_from $from
  }
  dict set units $unit [list $count $violating $unit_tns $unit_wns $worst_end $worst_from]
}

set report [open $build/${stage}_timing_$mode.rpt w]
puts $report "Setup timing after placement, mode $mode, slow corner (1.08 V, 125 C)"
puts $report "Placement wire estimates, 5% derates, 0.22 ns setup uncertainty, ideal clocks"
puts $report ""
puts $report [format "WNS %.3f ns  TNS %.3f ns  violating endpoints %d of %d" $wns $tns $failing [dict size $worst]]
puts $report [format "target WNS >= %.2f ns: %s" $target [expr {$wns >= $target ? "met" : "missed"}]]
puts $report ""
puts $report [format "%-20s %9s %9s %10s %10s  %-20s %s" unit endpoints violating "WNS ns" "TNS ns" "worst from" "worst endpoint"]
set order [lsort -real -index 1 [lmap {unit entry} $units {list $unit [lindex $entry 3]}]]
foreach item $order {
  set unit [lindex $item 0]
  lassign [dict get $units $unit] count violating unit_tns unit_wns worst_end worst_from
  puts $report [format "%-20s %9d %9d %10.3f %10.3f  %-20s %s" $unit $count $violating $unit_wns $unit_tns $worst_from $worst_end]
}
puts $report ""
close $report

# Worst path of each unit with a negative slack
foreach item $order {
  lassign $item unit unit_wns
  if {$unit_wns >= 0} break
  set worst_end [lindex [dict get $units $unit] 4]
  set report [open $build/${stage}_timing_$mode.rpt a]
  puts $report "Worst path into $unit"
  close $report
  set endpoint [expr {$unit eq "(ports)" ? [get_ports $worst_end] : [get_pins $worst_end]}]
  report_checks -path_delay max -to $endpoint -scenes slow -format full -digits 3 \
    >> $build/${stage}_timing_$mode.rpt
}
puts [format "%s: WNS %.3f ns, TNS %.3f ns, %d violating endpoints" $mode $wns $tns $failing]
