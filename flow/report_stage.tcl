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

# Enable checks of every clock gate: setup and hold of GATE against the gate's own CLK, from the cell's Liberty
step "clock gate enables"
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $clock_gate_cell"] \
  -filter "lib_pin_name == GATE"]
if {![llength $gate_pins]} {
  error "no $clock_gate_cell found"
}
set gate_slacks [dict create]
puts $report "Clock gate enables, GATE against CLK"
puts $report [format "%-8s %-6s %10s %10s  %s" corner check "WNS ns" gates "worst gate"]
foreach corner $corner_names {
  foreach {check delay} {setup max hold min} {
    set wns 1e9
    set worst_gate ""
    set timed 0
    foreach path_end [find_timing_paths -path_delay $delay -to $gate_pins -group_path_count 1000000 \
        -endpoint_path_count 1 -scenes $corner] {
      set slack [get_property $path_end slack]
      set gate [get_full_name [[get_property $path_end endpoint] instance]]
      dict set gate_slacks $gate $corner $check $slack
      incr timed
      if {$slack < $wns} {
        set wns $slack
        set worst_gate $gate
      }
    }
    puts $report [format "%-8s %-6s %10.3f %10d  %s" $corner $check $wns $timed $worst_gate]
    puts [format "%s %s %s: clock gate enables WNS %.3f ns over %d gates" $mode $corner $check $wns $timed]
  }
}
puts $report ""
puts $report [format "%-64s %10s %10s %10s %10s" "clock gate" "slow setup" "slow hold" "fast setup" "fast hold"]
foreach pin $gate_pins {
  set gate [get_full_name [$pin instance]]
  set cells {}
  foreach corner {slow fast} {
    foreach check {setup hold} {
      if {[dict exists $gate_slacks $gate $corner $check]} {
        lappend cells [format "%.3f" [dict get $gate_slacks $gate $corner $check]]
      } else {
        lappend cells untimed
      }
    }
  }
  puts $report [format "%-64s %10s %10s %10s %10s" $gate {*}$cells]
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
