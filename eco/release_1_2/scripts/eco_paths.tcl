# Timing through the nets of a metal-only change

source $::env(FLOW_DIR)/common.tcl

set mode $::env(MODE)
read_views
read_db $::env(ODB)
set ::clock_tree_built 1
read_constraints $mode

read_signoff_spefs $::env(SPEF) {slow fast}

# Nets of the change that carry logic; the spare ties that lost loads carry none
set handle [open $::env(ECO_NETS)]
set names [lmap line [split [read $handle] \n] {
  expr {[string trim $line] eq "" || [string match "spare_*" $line] ? [continue] : [string trim $line]}
}]
close $handle
if {![llength $names]} {
  error "$::env(ECO_NETS) names no net"
}

proc slack_through {pin corner delay} {
  set paths [find_timing_paths -through $pin -corner $corner -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return "-"
  }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

# Worst setup and hold through each net's driver, then each net's loads and capacitance
set report [open $::env(REPORT) w]
puts $report "Mode $mode: worst slack in ns through each changed net's driver, sign-off's SPEF"
puts $report [format "%-46s %5s %10s %10s %10s %10s" net loads "setup slow" "hold slow" "setup fast" "hold fast"]
set details {}
set unconstrained 0
foreach name $names {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {$net eq ""} {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} {
    error "net $name is not in the layout"
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "net $name has [llength $driver] drivers"
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  set values {}
  foreach corner {slow fast} {
    lappend values [slack_through $driver $corner max] [slack_through $driver $corner min]
  }
  if {"-" in $values} {
    incr unconstrained
  }
  puts $report [format "%-46s %5d %10s %10s %10s %10s" $name $loads {*}$values]
  utl::teeStringBegin
  report_net -corner slow -digits 3 [get_full_name $net]
  append details [utl::teeStringEnd]
}
puts $report "\nNets at slow\n$details"
close $report
puts "eco paths: [llength $names] nets in mode $mode, $unconstrained without a timed path"
