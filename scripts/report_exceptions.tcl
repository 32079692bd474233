# Path exceptions of one mode

source $::env(FLOW_DIR)/kit.tcl
set odb_file $::env(ODB)
set spef_file $::env(SPEF)
set sdc_file $::env(SDC)
set mode $::env(MODE)
set report_file $::env(REPORT)
set corner slow

# Load the slow corner
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $odb_file

# Read the SPEF with its own divider, since the flat instance names hold "/". A name that the timer
# cannot find loses its wires with only a warning, so stop on one.
if {![file readable $spef_file]} {
  error "cannot read $spef_file"
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
utl::teeStringBegin
read_spef $spef_file
if {[regexp -line {^\[WARNING STA-[0-9]+\].*} [utl::teeStringEnd] warning]} {
  error "reading $spef_file: $warning"
}
sta::set_path_divider /
suppress_message STA 1010

# Record the path exceptions while the SDC is read, and apply everything else
set exceptions {}
set case_count 0
proc record_exception {command args} {
  global exceptions
  set frame [info frame -2]
  set site ?
  set text $command
  if {[dict get $frame type] eq "source"} {
    set site [file tail [dict get $frame file]]:[dict get $frame line]
    set text [string trim [regsub -all {\s+} [dict get $frame cmd] " "]]
  }
  lappend exceptions [list $command $site $text $args]
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
  rename ::$command {}
  proc ::$command {args} "record_exception $command {*}\$args"
}
rename ::set_case_analysis {}
proc ::set_case_analysis {args} {
  incr ::case_count
  sta::set_case_analysis {*}$args
}
set ::clock_tree_built 1
puts "reading $sdc_file"
source $sdc_file
puts "[llength $exceptions] path exceptions and $case_count case analyses in $sdc_file"

# Split an exception into its point filters and its kind of check
proc parse_exception {command arguments} {
  if {$command eq "set_clock_groups"} {
    error "set_clock_groups removes every bound between its clocks and is not handled"
  }
  set filter {}
  set sides {}
  set value {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    switch -regexp -- $word {
      {^-(rise_|fall_)?(from|to|through)$} {
        incr at
        lappend filter $word [lindex $arguments $at]
      }
      {^-(setup|hold)$} {
        lappend sides [string range $word 1 end]
      }
      {^-(comment)$} {
        incr at
      }
      {^-(ignore_clock_latency|start|end|reset_path)$} {
      }
      {^-} {
        error "$command: option $word is not handled"
      }
      default {
        if {$value ne ""} {
          error "$command: more than one value ($value, $word)"
        }
        set value $word
      }
    }
  }
  if {$command eq "set_max_delay"} {
    set sides setup
  } elseif {$command eq "set_min_delay"} {
    set sides hold
  } elseif {![llength $sides]} {
    set sides {setup hold}
  }
  if {![llength $filter]} {
    error "$command has no -from, -to or -through"
  }
  return [list $filter $sides $value]
}

# Read every exception before the long part
foreach exception $exceptions {
  parse_exception [lindex $exception 0] [lindex $exception 3]
}

# Path ends of a filter, worst path to each endpoint, setup and hold
proc path_ends {filter} {
  return [find_timing_paths -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1 {*}$filter]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

# Memories and the registers of each clock
set memories [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set memories [$inst getName] 1
  }
}
puts "[dict size $memories] memories"
proc on_memory {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [dict exists $::memories [get_full_name [$pin instance]]]
}
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock $clocks {
  set register_pins($clock) {}
  set memory_pins($clock) {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[on_memory $pin]} {
      lappend memory_pins($clock) $pin
    } else {
      lappend register_pins($clock) $pin
    }
  }
  puts "clock $clock: [llength $register_pins($clock)] register and [llength $memory_pins($clock)] memory clock pins"
}

# Start pins of a clock that an exception's -from also names; no -from names them all
proc starts_within {filter pins clock} {
  set from_key ""
  foreach {key objects} $filter {
    if {[regexp {from$} $key]} {
      set from_key $key
      set from_objects $objects
    }
  }
  if {$from_key eq ""} {
    return [list -from $pins]
  }
  sta::parse_clk_inst_port_pin_arg $from_objects from_clocks from_insts from_pins
  if {[lsearch -exact [lmap item $from_clocks { get_name $item }] $clock] >= 0} {
    return [list $from_key $pins]
  }
  set named [dict create]
  foreach item $from_pins {
    dict set named [get_full_name $item] 1
  }
  foreach item $from_insts {
    dict set named [get_full_name $item] 1
  }
  set kept {}
  foreach pin $pins {
    if {[dict exists $named [get_full_name $pin]] || [dict exists $named [get_full_name [$pin instance]]]} {
      lappend kept $pin
    }
  }
  if {![llength $kept]} {
    return {}
  }
  return [list $from_key $kept]
}

# Replace the -from of a filter
proc with_from {filter from} {
  set result $from
  foreach {key objects} $filter {
    if {![regexp {from$} $key]} {
      lappend result $key $objects
    }
  }
  return $result
}

# Scan data pin whose scan enable this mode holds at 0, so that the pin is never captured
proc scan_input_off {pin} {
  if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "SCD"} {
    return 0
  }
  set enable [get_pins [get_full_name [$pin instance]]/SCE]
  return [expr {[sta::pin_sim_logic_value $enable] eq "0"}]
}

# Timing with the delay bounds applied, since they time paths that have no clock
foreach exception $exceptions {
  lassign $exception command site text arguments
  if {$command in {set_max_delay set_min_delay}} {
    sta::$command {*}$arguments
  }
}

# Endpoints and paths of each exception
set failures 0
set rows {}
set total_endpoints 0
foreach exception $exceptions {
  lassign $exception command site text arguments
  lassign [parse_exception $command $arguments] filter sides value
  set endpoints [dict create]
  set acting [dict create]
  set kinds [dict create]
  set findings [dict create]
  foreach path_end [path_ends $filter] {
    set pin [get_property $path_end endpoint]
    set start [get_property $path_end startpoint]
    set launch [clock_name [get_property $path_end startpoint_clock]]
    set capture [clock_name [get_property $path_end endpoint_clock]]
    dict set endpoints [get_full_name $pin] 1
    if {[dict get {max setup min hold} [$path_end min_max]] in $sides} {
      dict set acting [get_full_name $pin] 1
    }
    if {[on_memory $pin]} {
      dict set findings "memory pin [get_full_name $pin]" 1
    }
    set from [expr {[$start is_top_level_port] ? "port" : "register"}]
    if {$capture eq ""} {
      set capture "no clock"
    }
    if {$launch eq ""} {
      dict set kinds "[get_full_name $start] to $capture" [get_full_name $pin] 1
    } elseif {$launch ne $capture} {
      dict set kinds "$launch $from to $capture" [get_full_name $pin] 1
    } elseif {$from eq "port" && $command in {set_false_path set_multicycle_path}} {
      if {[scan_input_off $pin]} {
        dict set kinds "$launch port to scan input held off" [get_full_name $pin] 1
      } else {
        dict set kinds "$launch port inside $launch" [get_full_name $pin] 1
        dict set findings "inside $launch from port [get_full_name $start] to [get_full_name $pin]" 1
      }
    } else {
      dict set kinds "$launch $from inside $launch" [get_full_name $pin] 1
    }
  }

  # Look for register and memory starts of each clock under the same filter
  foreach clock $::clocks {
    foreach {group pins} [list register $register_pins($clock) memory $memory_pins($clock)] {
      if {![llength $pins]} {
        continue
      }
      set from [starts_within $filter $pins $clock]
      if {![llength $from]} {
        continue
      }
      foreach path_end [path_ends [with_from $filter $from]] {
        set capture [clock_name [get_property $path_end endpoint_clock]]
        set pin [get_property $path_end endpoint]
        set start [get_full_name [get_property $path_end startpoint]]
        if {$group eq "memory"} {
          dict set findings "memory start $start to [get_full_name $pin]" 1
        } elseif {$capture eq $clock} {
          set target [expr {[on_memory $pin] ? "memory" : "register"}]
          dict set findings "register to $target inside $clock: $start to [get_full_name $pin]" 1
        }
      }
    }
  }

  set count [dict size $endpoints]
  incr total_endpoints $count
  set verdict [expr {[dict size $findings] ? "FAIL" : "ok"}]
  if {[dict size $findings]} {
    incr failures
  }
  set block [list [format "%-4s %-14s %6d %6d  %-11s %s" $verdict $site $count [dict size $acting] [join $sides /] $text]]
  set paths {}
  foreach kind [lsort [dict keys $kinds]] {
    lappend paths "$kind ([dict size [dict get $kinds $kind]])"
  }
  lappend block "     paths: [join $paths {, }]"
  set listed [dict keys $findings]
  foreach finding [lrange $listed 0 9] {
    lappend block "     $finding"
  }
  if {[llength $listed] > 10} {
    lappend block "     and [expr {[llength $listed] - 10}] more"
  }
  puts [join $block \n]
  lappend rows {*}$block
}

# Endpoints timed once every exception is in force
foreach exception $exceptions {
  lassign $exception command site text arguments
  if {$command in {set_false_path set_multicycle_path}} {
    sta::$command {*}$arguments
  }
}
set timed [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  dict set timed [get_full_name [get_property $path_end endpoint]] 1
}

# Report and judge
set report [open $report_file w]
puts $report "mode $mode corner $corner sdc $sdc_file"
puts $report [format "%-4s %-14s %6s %6s  %-11s %s" "" line ends acting check exception]
foreach row $rows {
  puts $report $row
}
set summary [format "mode %s: %d path exceptions cover %d endpoints of %d timed, %d case analyses, %d exceptions failed" \
  $mode [llength $exceptions] $total_endpoints [dict size $timed] $case_count $failures]
puts $report $summary
close $report
puts $summary
if {$failures} {
  puts "EXCEPTIONS FAIL $mode"
  exit 1
}
puts "EXCEPTIONS PASS $mode"
