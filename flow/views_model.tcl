# Hand-off timing model of a corner

source $::env(FLOW_DIR)/common.tcl

set views $::env(VIEWS_DIR)
set corner $::env(CORNER)

# Load this corner alone: with several, the model mixes their arcs
set corner_names [list $corner]
open_stage 6_final

# Read the constraints ahead of the parasitics, since a load set after the SPEF is timed wrongly
set constraints $views/work/whimbrel_fcc_func_model.sdc
utl::teeStringBegin
read_sdc $constraints
set log [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $log]} {
  error "$constraints does not read cleanly"
}
read_spef_checked $views/whimbrel_fcc_$corner.spef

# Time the whole block before the model: as the session's first timing update, write_timing_model
# leaves output delays about 90 ps short at slow, in its tables and in the timing after it
step "timing"
report_worst_slack -max
report_worst_slack -min

# Port constraints and clock-to-output delays from the block's own paths, as the model defines them: from the
# port at time zero to the register, against the clock pin's latency at the register. Derates are off, since
# the model carries none.
step "port timing"
unset_timing_derate
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set report [open $views/work/whimbrel_fcc_${corner}_ports.rpt w]
puts $report "# Port timing of whimbrel_fcc, func mode, corner $corner, extracted, no derates"
puts $report [format "%-20s %-16s %-6s %-5s %-5s %10s" port check clock edge data ns]
set rows 0
foreach port [lsort -dictionary [lmap object [get_ports *] {get_name $object}]] {
  if {$port in $clock_ports} continue
  set direction [get_property [get_ports $port] direction]
  set worst [dict create]
  if {$direction eq "input"} {
    foreach {check delay} {setup max hold min} {
      foreach transition {rise fall} {
        foreach path_end [find_timing_paths -${transition}_from [get_ports $port] -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1] {
          set edge [$path_end target_clk_edge]
          if {$edge eq "NULL"} continue
          set start [lindex [get_property $path_end points] 0]
          set data [expr {[$path_end data_arrival_time] - [$start arrival]}]
          set latency [$path_end target_clk_delay]
          if {$check eq "setup"} {
            set value [expr {$data - $latency + [$path_end margin]}]
          } else {
            set value [expr {$latency - $data + [$path_end margin]}]
          }
          set clock_edge [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
          set key [list $check [get_name [$edge clock]] $clock_edge $transition]
          if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
            dict set worst $key $value
          }
        }
      }
    }
  } elseif {$direction eq "output"} {
    set vertex [lindex [[sta::get_port_pin_error port [get_ports $port]] vertices] 0]
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> clock mark]} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set value [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        set key [list clock_to_output $clock $edge $transition]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
      $paths finish
    }
  }
  dict for {key value} $worst {
    lassign $key check clock edge transition
    set value [expr {$value * 1e9}]
    puts $report [format "%-20s %-16s %-6s %-5s %-5s %10.4f" $port $check $clock $edge $transition $value]
    incr rows
  }
}
close $report
puts "port timing: $rows arcs in $views/work/whimbrel_fcc_${corner}_ports.rpt"

step "model"
set library whimbrel_fcc_$stdcell_corner($corner)
write_timing_model -library_name $library -cell_name whimbrel_fcc $views/work/$library.lib

# Give the cell the die's area in a closed attribute, which the writer leaves open, and turn the supply
# pins into pg_pins
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set file [open $views/work/$library.lib r]
set text [read $file]
close $file
set edits [regsub {\n(\s*area : )[0-9.]+ *\n} $text "\n\\1$die_area;\n" text]
incr edits [regsub {\n(\s*nom_voltage\s*: ([0-9.]+);)} $text \
  "\n\\1\n  voltage_map (VDD, \\2);\n  voltage_map (VSS, 0.0);" text]
foreach {pin type} {VDD primary_power VSS primary_ground} {
  incr edits [regsub "pin\\(\"$pin\"\\) \\{\[^\}\]*\\}" $text \
    "pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }" text]
}
if {$edits != 4} {
  error "the model of $corner took $edits of 4 edits"
}
set file [open $views/whimbrel_fcc_$corner.lib w]
puts -nonewline $file $text
close $file
puts "wrote $views/whimbrel_fcc_$corner.lib"
