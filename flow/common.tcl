# Stage setup and checks

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/config.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

proc step {text} {
  puts "\n== [clock format [clock seconds] -format %H:%M:%S] $text"
}

# Print a result and keep it for the stage report
set stage_notes {}
proc note {text} {
  global stage_notes
  puts $text
  lappend stage_notes $text
}

proc read_views {} {
  global tech_lef stdcell_lef corner_names
  read_lef $tech_lef
  read_lef $stdcell_lef
  foreach lef [memory_lefs] {
    read_lef $lef
  }
  define_corners {*}$corner_names
  foreach corner $corner_names {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_stage {name} {
  global build
  read_views
  read_db $build/$name.odb
  set_corner_rc
}

# The platform's wire and via RC for each corner, with the capacitance scaled as sign-off scales it.
# Repair on the unscaled values left a memory pin 10 ps over its slew limit at slow (run 19).
proc set_corner_rc {} {
  global platform_dir corner_names corner_cap_scale
  set handle [open $platform_dir/setRC.tcl]
  set lines [split [read $handle] \n]
  close $handle
  foreach corner $corner_names {
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
      set flags [lmap word $arguments {expr {$word in {-signal -clock} ? $word : [continue]}}]
      set options [lmap word $arguments {expr {$word in {-signal -clock} ? [continue] : $word}}]
      if {[dict exists $options -capacitance]} {
        dict set options -capacitance [expr {[dict get $options -capacitance] * $corner_cap_scale($corner)}]
      }
      $command {*}$flags {*}$options -corner $corner
    }
  }
}

# SPEF of each corner from the nominal extraction, scaled by its C_UNIT header as sign-off does
proc write_corner_spefs {nominal} {
  global corner_names corner_cap_scale
  foreach corner $corner_names {
    set source [open $nominal]
    set target [open "[file rootname $nominal]_$corner.spef" w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
        puts $target "*C_UNIT [expr {$value * $corner_cap_scale($corner)}] $unit"
        break
      }
      puts $target $line
    }
    if {[eof $source]} {
      error "$nominal has no C_UNIT line"
    }
    fcopy $source $target
    close $source
    close $target
  }
}

# A net or pin that a SPEF names and the timer cannot find keeps no wires, with only a warning, so stop there
proc read_spef_checked {args} {
  utl::teeStringBegin
  set failed [catch {read_spef {*}$args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "read_spef [lindex $args end]: $message"
  }
  set warnings [regexp -all -line -inline {^\[WARNING STA-[0-9]+\].*$} $log]
  if {[llength $warnings]} {
    error "read_spef [lindex $args end]: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

proc read_corner_spefs {nominal} {
  global corner_names
  foreach corner $corner_names {
    read_spef_checked -corner $corner "[file rootname $nominal]_$corner.spef"
  }
}

proc save_stage {name} {
  global build stage_notes
  write_db $build/$name.odb
  write_sdc -no_timestamp $build/$name.sdc
  set report [open $build/$name.rpt w]
  puts $report [join $stage_notes \n]
  close $report
  utl::redirectFileAppendBegin $build/$name.rpt
  report_design_area
  if {[llength [all_clocks]]} {
    report_worst_slack -max
    report_tns -max
  }
  utl::redirectFileEnd
  puts "saved $build/$name.odb"
}

# Read a mode's constraints; any warning (a name that matches nothing) stops the stage
proc read_constraints {mode} {
  utl::teeStringBegin
  set failed [catch {read_sdc constraints/$mode.sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "constraints/$mode.sdc: $message"
  }
  set warnings [regexp -all -line {^\[WARNING [A-Z]+-[0-9]+\]} $log]
  if {$warnings} {
    error "constraints/$mode.sdc: $warnings warnings"
  }
  puts "read constraints/$mode.sdc"
}

# Free the test inputs for repair: held at 0, their nets would never be buffered, and scan_en's shift
# paths would get no hold repair. Sign-off measures slew on them in every mode.
# With scan_en free, scan_out carries the last flop of each chain against its 10 ns shift budget at
# the functional period; its setup belongs to shift mode at 40 ns, so it is cut in the flow. Left in,
# those paths read -3.99 ns, and hold repair stopped after 67 of about 7,000 buffers (run 15). Once
# scan_en is held at 0 again, scan_out is constant and the cut has no effect.
proc free_test_inputs {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

proc hold_test_inputs {} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# repair_timing -hold can stop with RSZ-0064 long before it runs out of room: in run 16 it left 1,140
# endpoints at -0.77 ns after 67 buffers, and a second call on the same database met hold. So repeat
# it while a round still gains.
proc repair_hold {margin} {
  set slack [expr {[sta::worst_slack_cmd min] * 1e9}]
  for {set round 1} {$round <= 6 && $slack < $margin} {incr round} {
    repair_timing -hold -hold_margin $margin
    set previous $slack
    set slack [expr {[sta::worst_slack_cmd min] * 1e9}]
    note [format "hold repair round %d: worst hold slack %.3f ns" $round $slack]
    if {$slack <= $previous} {
      break
    }
  }
}

proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  if {[regexp {[Ww]arning|unconstrained|no clock|loop} $log]} {
    error "check_setup reports unconstrained or unclocked logic"
  }
  puts "check_setup clean"
}

# Memories by the wrapper instance in their path, found by master
proc find_memories {} {
  global memory_masters south_row north_row
  set wrappers [lsearch -all -inline -glob [concat $south_row $north_row] u_*]
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $memory_masters} continue
    set names [lmap part [split [string map {\\ {}} [$inst getName]] /.] {
      expr {$part in $wrappers ? $part : [continue]}
    }]
    if {[llength $names] != 1} {
      error "memory [$inst getName] sits under none or several of the wrappers $wrappers"
    }
    set wrapper [lindex $names 0]
    if {[dict exists $found $wrapper]} {
      error "two memories under $wrapper"
    }
    dict set found $wrapper $inst
  }
  return $found
}

# Clock lag of each memory behind the writers on its hold paths at one corner: for each memory input, the
# memory's clock latency (late) minus that of the flip-flop on its worst hold path (early), derates applied.
# With credit, the path's clock reconvergence pessimism is taken back, as the hold check does.
proc memory_lags {corner {credit 0}} {
  set lags [dict create]
  dict for {wrapper inst} [find_memories] {
    set name [$inst getName]
    set inputs [lmap pin [get_pins $name/*] {
      expr {[get_property $pin direction] eq "input" && ![string match *CLK [get_property $pin lib_pin_name]] ? $pin : [continue]}
    }]
    sta::redirect_string_begin
    report_checks -path_delay min -to $inputs -group_path_count 10000 -endpoint_path_count 1 -format full \
      -scenes $corner -digits 4
    set text [sta::redirect_string_end]
    set values {}
    foreach section [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
      set latencies [regexp -all -inline -line {^\s+([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $section]
      if {[llength $latencies] != 4} {
        error "unparsed hold path into $name:\n$section"
      }
      set lag [expr {[lindex $latencies 3] - [lindex $latencies 1]}]
      if {$credit && [regexp -line {^\s+([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $section -> pessimism]} {
        set lag [expr {$lag + $pessimism}]
      }
      lappend values $lag
    }
    if {![llength $values]} {
      error "no hold path into $name"
    }
    dict set lags $wrapper [lsort -real $values]
  }
  return $lags
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc report_memory_lags {corner} {
  set credited [memory_lags $corner 1]
  dict for {wrapper values} [memory_lags $corner] {
    set net [dict get $credited $wrapper]
    note [format "memory lag %-10s at %s: median %+.3f ns, %+.3f to %+.3f over %d inputs; less CRPR %+.3f" \
      $wrapper $corner [median $values] [lindex $values 0] [lindex $values end] [llength $values] [median $net]]
  }
}

# Routing layers and the held-back share of Metal2 and Metal3, where the cells' pins crowd
proc set_routing_resources {} {
  global signal_layer_min signal_layer_max layer_adjustments
  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Macros inside the core, on the site grid, and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
  }]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set errors 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      puts "macro [$inst getName] is not fixed"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro [$inst getName] leaves the core"
      incr errors
    }
    if {([$box xMin] - [$core xMin]) % $site_width || [$box yMin] % $grid} {
      puts "macro [$inst getName] is off the grid"
      incr errors
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "macros [$first getName] and [$second getName] overlap"
        incr errors
      }
    }
  }
  if {$errors} {
    error "$errors illegal macro placements"
  }
  puts "[llength $macros] macros legal"
}

# Every supply pin on its net, and each net one connected grid; -floorplanning leaves unplaced cells out
proc check_supplies {args} {
  set errors 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        if {$errors < 20} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
        incr errors
      }
    }
  }
  if {$errors} {
    error "$errors supply pins unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "supplies connected"
}

# The clock port behind a register, through clock gates, buffers and inverters
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" 0]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list "" 0]
    }
    set cell [[$driver getInst] getMaster]
    switch -glob [$cell getName] {
      sg13g2_slgcp_* { set iterm [[$driver getInst] findITerm CLK] }
      sg13g2_buf_* { set iterm [[$driver getInst] findITerm A] }
      sg13g2_inv_* {
        set iterm [[$driver getInst] findITerm A]
        set inverted [expr {!$inverted}]
      }
      default { return [list "" 0] }
    }
  }
  return [list "" 0]
}

# Read sign-off's SPEF of each corner with its own divider, since the flat instance names hold "/"
proc read_signoff_spefs {pattern corners} {
  global stdcell_corner
  utl::teeStringBegin
  foreach corner $corners {
    set spef [string map [list CORNER $stdcell_corner($corner)] $pattern]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*} [utl::teeStringEnd] warning]} {
    error "reading the SPEFs: $warning"
  }
}
