# Metal-only patch of release 1.2 on release 1.1's final database

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/config.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Gates of the patch. Each takes the spare of its type in the named cluster. F1 and F2 use the clusters
# of the units that they serve, which lie outside the lattice. F3 uses the lattice cluster beside the
# sequencer for the types whose unit spare stays free, so both clusters together keep every type in reach.
# A gate used as an inverter or a two-input gate has its inputs joined; none keeps a tied input.
set gates {
  F1 bist mux2 {S u_bist/_136_ A0 u_bist/_136_ A1 u_bist/_134_ X u_bist/stop_pending}
  F1 bist nor2 {A u_bist/start_seen B u_bist/stop_pending Y u_bist/start_held_n}
  F1 bist nand2 {A u_bist/start_held_n B u_bist/start_held_n Y u_bist/start_held}
  F3 g26 xor2 {A {u_bist/state_next[3]} B {u_bist/state_next[2]} X u_bist/done_pair_differs}
  F3 g26 inv {A {u_bist/state_next[0]} Y u_bist/done_state0_n}
  F3 g26 oai21 {A1 u_bist/done_state0_n A2 u_bist/done_state0_n B1 {u_bist/state_next[1]} Y u_bist/done_miss}
  F3 g26 aoi21 {A1 u_bist/done_pair_differs A2 u_bist/done_pair_differs B1 u_bist/done_miss Y u_bist/done_next}
  F2 scheduler nor2 {A {u_bin_path/u_scheduler/cfg_q[80]} B {u_bin_path/u_scheduler/cfg_q[81]} Y u_bin_path/u_scheduler/pilot_low_zero0}
  F2 scheduler aoi21 {A1 {u_bin_path/u_scheduler/cfg_q[82]} A2 {u_bin_path/u_scheduler/cfg_q[82]} B1 {u_bin_path/u_scheduler/cfg_q[83]} Y u_bin_path/u_scheduler/pilot_low_zero1}
  F2 scheduler nand2 {A u_bin_path/u_scheduler/pilot_low_zero0 B u_bin_path/u_scheduler/pilot_low_zero1 Y u_bin_path/u_scheduler/pilot_low_set}
  F2 clk_ctrl nor2 {A {u_bin_path/u_scheduler/cfg_q[84]} B {u_bin_path/u_scheduler/cfg_q[85]} Y u_bin_path/u_scheduler/pilot_high_zero0}
  F2 clk_ctrl aoi21 {A1 {u_bin_path/u_scheduler/cfg_q[86]} A2 {u_bin_path/u_scheduler/cfg_q[86]} B1 {u_bin_path/u_scheduler/cfg_q[87]} Y u_bin_path/u_scheduler/pilot_high_zero1}
  F2 clk_ctrl nand2 {A u_bin_path/u_scheduler/pilot_high_zero0 B u_bin_path/u_scheduler/pilot_high_zero1 Y u_bin_path/u_scheduler/pilot_high_set}
  F2 scheduler mux2 {S u_bin_path/u_scheduler/pilot_low_set A0 u_bin_path/u_scheduler/pilot_high_set A1 u_bin_path/u_scheduler/pilot_low_set X u_bin_path/u_scheduler/pilot_set}
  F2 scheduler oai21 {A1 u_bin_path/u_scheduler/pilot_set A2 u_bin_path/u_scheduler/_0195_ B1 u_bin_path/u_scheduler/_0134_ Y u_bin_path/u_scheduler/loop_en_next_n}
  F2 scheduler inv {A u_bin_path/u_scheduler/loop_en_next_n Y u_bin_path/u_scheduler/loop_en_next}
}

# Nets split before the gates are placed. The synchronizer's old net keeps its functional loads and its
# wire, renamed to start_held, so that its Metal4 jog stays; the flop and its scan load take a new net.
set splits {
  F1 u_bist/start_seen u_bist/start_held {{u_bist/u_start_sync/q$_DFF_PN0_ Q} SCD}
}

# Loads that move to a new net
set moves {
  F3 u_bist/_002_ {u_bist/bist_done$_DFF_PN0_ D} u_bist/done_next
  F2 u_bin_path/u_scheduler/_0134_ {u_bin_path/u_scheduler/loop_en$_SDFFCE_PN0P_ D} u_bin_path/u_scheduler/loop_en_next
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [escaped $name]]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet $name]
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  global dbu
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

set changed [dict create]
proc mark {net} {
  global changed
  dict set changed [$net getName] 1
}

set report [open $build/7_patch.rpt w]
puts $report "# Release 1.2 metal-only patch, written by flow/eco_patch.tcl"

# Split the nets: the old net is renamed, and the listed driver and scan loads go to a new net of the old name
foreach {finding from to keep} $splits {
  set old [find_net $from]
  if {$old eq "NULL" || [find_net $to] ne "NULL"} {
    error "eco: cannot split $from into $to for $finding"
  }
  $old rename $to
  set net [odb::dbNet_create $block $from]
  puts $report "split $from: its wire and loads go to $to"
  foreach iterm [$old getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    set listed [expr {$pin in $keep}]
    foreach entry $keep {
      if {[llength $entry] == 2 && [lindex $entry 0] eq [$inst getName] && [lindex $entry 1] eq $pin} {
        set listed 1
      }
    }
    if {$listed} {
      $iterm disconnect
      $iterm connect $net
      puts $report "move  [$inst getName]/$pin from $to to $from"
    }
  }
  if {[llength [$net getITerms]] < 2} {
    error "eco: the split of $from for $finding moved no driver or load"
  }
  mark $old
  mark $net
}

# Check the base against the patch: every input is a base net or a patch output

set outputs {}
foreach {finding unit type pins} $gates {
  foreach {pin name} $pins {
    if {$pin in {X Y}} {
      lappend outputs $name
    }
  }
}
foreach {finding unit type pins} $gates {
  foreach {pin name} $pins {
    if {$pin ni {X Y} && $name ni $outputs && [find_net $name] eq "NULL"} {
      error "eco: net $name of $finding is not in the base database"
    }
  }
}
foreach name $outputs {
  set net [find_net $name]
  if {$net ne "NULL" && [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]} {
    error "eco: the new driver of $name would be its second"
  }
}

# Take the spares
set taken {}
set spare_lines {}
foreach {finding unit type pins} $gates {
  set master_name [dict get $spare_types $type]
  set best {}
  foreach inst [$block getInsts] {
    if {![string match "spare_${unit}_*" [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne $master_name || [$inst getName] in $taken} continue
    set best $inst
    break
  }
  if {$best eq ""} {
    error "eco: no free $type spare in the $unit cluster for $finding"
  }
  lappend taken [$best getName]
  $best setDoNotTouch 0

  # Connect each listed pin, cutting it from its tie
  foreach {pin name} $pins {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$best getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      mark $old
      puts $report "cut   [$old getName] from [$best getName]/$pin"
      $iterm disconnect
    }
    set net [find_net $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      puts $report "make  $name"
    }
    $iterm connect $net
    mark $net
  }
  lappend spare_lines [list $finding $best $type]
}

# Move the loads
foreach {finding from which to} $moves {
  set source [find_net $from]
  set target [find_net $to]
  if {$source eq "NULL" || $target eq "NULL"} {
    error "eco: net $from or $to missing for $finding"
  }
  set moved 0
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$which eq "*"} {
      if {$pin eq "SCD" || [$inst getName] in $taken} continue
    } elseif {[list [$inst getName] $pin] ne [list {*}$which] && [list [escaped [$inst getName]] $pin] ne [list {*}$which]} {
      continue
    }
    $iterm disconnect
    $iterm connect $target
    incr moved
    puts $report "move  [$inst getName]/$pin from $from to $to"
  }
  if {$moved == 0} {
    error "eco: no load of $from moved for $finding"
  }
  mark $source
  mark $target
}

# Record each spare with its distance to the drivers of its inputs and the farthest load of its output
set records {}
foreach entry $spare_lines {
  lassign $entry finding inst type
  set reach {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match "spare_*" [$net getName]]} continue
    set far 0.0
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      if {[$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal]} {
        set far [expr {max($far, [distance [center $inst] [center $peer]])}]
      }
    }
    lappend reach [format "%s %.1f" [[$iterm getMTerm] getName] $far]
  }
  lassign [center $inst] x y
  set line [format "%s %-24s %-16s (%.2f, %.2f) %s" $finding [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $reach ", "]]
  puts $report "spare $line"
  lappend records $line
}

# List the changed nets; their old wires stay, for the route to keep what it can
set names [lsort [dict keys $changed]]
set handle [open $build/7_patch_nets.txt w]
foreach name $names {
  puts $handle $name
}
close $handle

set handle [open $build/7_spares_used.txt w]
puts $handle "# Spares taken by the release 1.2 patch, written by flow/eco_patch.tcl"
foreach line $records {
  puts $handle $line
}
close $handle

puts $report "[llength $taken] spares taken, [llength $names] nets to route"
close $report
write_db $build/7_patch.odb
puts "eco: [llength $taken] spares taken, [llength $names] nets to route"
