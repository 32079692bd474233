# Timing and clock skew of a stage, for one mode

source $::env(FLOW_DIR)/common.tcl

set mode $::env(MODE)
set stage $::env(STAGE)
open_stage $stage
set ::clock_tree_built 1
read_constraints $mode
check_constrained

# Extract routed stages; estimate the others from placement
if {[[ord::get_db_block] designIsRouted 0]} {
  set parasitics "extracted"
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/${stage}_${mode}.spef
  write_corner_spefs $build/${stage}_${mode}.spef
  read_corner_spefs $build/${stage}_${mode}.spef
} else {
  set parasitics "placement estimates"
  estimate_parasitics -placement
}

set report [open $build/${stage}_${mode}.rpt w]
puts $report "Stage $stage, mode $mode, propagated clocks, $parasitics"
puts $report ""

step "slack"
puts $report [format "%-8s %-6s %10s %10s %10s" corner check "WNS ns" "TNS ns" violating]
foreach corner $corner_names {
  foreach {check delay} {setup max hold min} {
    set wns 1e9
    set tns 0.0
    set violating 0
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 0.0 -scenes $corner] {
      set slack [get_property $path_end slack]
      set tns [expr {$tns + $slack}]
      incr violating
      set wns [expr {min($wns, $slack)}]
    }
    if {!$violating} {
      set path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack -scenes $corner]
      set wns [expr {[llength $path] ? [get_property [lindex $path 0] slack] : 1e9}]
    }
    puts $report [format "%-8s %-6s %10.3f %10.3f %10d" $corner $check $wns $tns $violating]
    puts [format "%s %s %s: WNS %.3f ns, TNS %.3f ns, %d violating" $mode $corner $check $wns $tns $violating]
  }
}
puts $report ""

# Clock latency at every register and memory clock pin, midway between its early and late arrival, from the
# clock edge that launched it; a path's tag names its scene and clock
proc sink_latencies {pin} {
  set times [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      dict lappend times [list $clock $corner] [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    }
    $paths finish
  }
  set found {}
  dict for {key values} $times {
    lappend found [list {*}$key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]]
  }
  return $found
}

step "clock skew"
sta::worst_slack_cmd max
set spread [dict create]
set extremes [dict create]
foreach pin [all_registers -clock_pins] {
  set kind [expr {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]] ? "memory" : "register"}]
  foreach item [sink_latencies $pin] {
    lassign $item clock corner latency
    foreach key [list [list $clock $corner all] [list $clock $corner $kind]] {
      if {[dict exists $spread $key]} {
        lassign [dict get $spread $key] count low high low_pin high_pin
        if {$latency < $low} {
          set low $latency
          set low_pin [get_full_name $pin]
        }
        if {$latency > $high} {
          set high $latency
          set high_pin [get_full_name $pin]
        }
        dict set spread $key [list [expr {$count + 1}] $low $high $low_pin $high_pin]
      } else {
        dict set spread $key [list 1 $latency $latency [get_full_name $pin] [get_full_name $pin]]
      }
    }
  }
}
puts $report [format "%-6s %-6s %-9s %7s %9s %9s %9s  %s" clock corner sinks pins "min ns" "max ns" "skew ns" "earliest and latest pin"]
foreach key [lsort [dict keys $spread]] {
  lassign $key clock corner kind
  lassign [dict get $spread $key] count low high low_pin high_pin
  set line [format "%-6s %-6s %-9s %7d %9.3f %9.3f %9.3f  %s %s" $clock $corner $kind $count [expr {$low * 1e9}] \
    [expr {$high * 1e9}] [expr {($high - $low) * 1e9}] $low_pin $high_pin]
  puts $report $line
  puts $line
}
close $report
