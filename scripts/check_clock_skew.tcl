# Clock skew at one corner and mode

source $::env(FLOW_DIR)/kit.tcl
set odb_file $::env(ODB)
set mode $::env(MODE)
set corner $::env(CORNER)
set limit $::env(SKEW_LIMIT_NS)
set report_file $::env(REPORT)

# Load one corner only, so that no latency mixes corners
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef [memory_lefs] {
  read_lef $lef
}
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $odb_file
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {![[ord::get_db_block] designIsRouted 0]} {
  error "$odb_file is not routed"
}
# Extract, and read the result back, since the timer sees nothing of extract_parasitics alone
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $report_file].spef
write_spef $spef

# Scale the capacitance to the corner, as sign-off's SPEF does by its C_UNIT
set source [open $spef]
set header {}
while {[gets $source line] >= 0 && ![regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
  lappend header $line
}
if {[eof $source]} {
  error "$spef has no C_UNIT line"
}
set scaled [file rootname $report_file]_$corner.spef
set target [open $scaled w]
puts $target [join $header \n]
puts $target "*C_UNIT [expr {$value * $corner_cap_scale($corner)}] $unit"
fcopy $source $target
close $source
close $target
file delete $spef

# A net or pin that the SPEF names and the timer cannot find loses its wires without an error
utl::teeStringBegin
read_spef $scaled
set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\]} [utl::teeStringEnd]]
if {$warnings} {
  puts "CLOCK SKEW FAIL $mode $corner: $warnings warnings reading $scaled"
  exit 1
}

# Latency of a clock pin, midway between its early and late arrival, per clock
proc sink_latencies {pin} {
  set times [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      dict lappend times $clock [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    }
    $paths finish
  }
  set found {}
  dict for {clock values} $times {
    lappend found $clock [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $found
}

# Spread of latencies over every register and memory clock pin
sta::worst_slack_cmd max
set spread [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set found [sink_latencies $pin]
  if {![llength $found]} {
    incr unclocked
    continue
  }
  foreach {clock latency} $found {
    set name [get_full_name $pin]
    if {[dict exists $spread $clock]} {
      lassign [dict get $spread $clock] count low high low_pin high_pin
      if {$latency < $low} {
        set low $latency
        set low_pin $name
      }
      if {$latency > $high} {
        set high $latency
        set high_pin $name
      }
      dict set spread $clock [list [expr {$count + 1}] $low $high $low_pin $high_pin]
    } else {
      dict set spread $clock [list 1 $latency $latency $name $name]
    }
  }
}

# Report and judge
set failures 0
set report [open $report_file w]
foreach clock [lsort [dict keys $spread]] {
  lassign [dict get $spread $clock] count low high low_pin high_pin
  set skew [expr {($high - $low) * 1e9}]
  set verdict [expr {$skew <= $limit ? "ok" : "FAIL"}]
  if {$verdict ne "ok"} {
    incr failures
  }
  set line [format "%-5s %-6s %-5s %6d sinks  skew %6.3f ns  %-4s latency %.3f to %.3f ns  %s %s" $mode $corner \
    $clock $count $skew $verdict [expr {$low * 1e9}] [expr {$high * 1e9}] $low_pin $high_pin]
  puts $report $line
  puts $line
}
if {![dict size $spread]} {
  puts $report "$mode $corner FAIL no clocked sink found"
  incr failures
}
close $report
puts "$unclocked clock pins carry no clock in mode $mode"
if {$failures} {
  puts "CLOCK SKEW FAIL $mode $corner"
  exit 1
}
puts "CLOCK SKEW PASS $mode $corner"
