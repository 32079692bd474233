# Scan chain stitching

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Output net of a pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Remove the tie and buffers that drove a scan output before stitching
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]
        && ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    puts "removed [[$driver getMaster] getName] [$driver getName], which drove a scan output"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Serpentine through a band of flops, in an even number of lanes so that the chain ends where it began
proc serpentine {flops lanes} {
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set members [lrange $flops [expr {$lane * $total / $lanes}] [expr {($lane + 1) * $total / $lanes - 1}]]
    set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 1 $members]
  }
  return $order
}

# Stitch each clock's flops into its chains by location: the flops are split into bands of equal
# count along the long edge, and every band is one chain that leaves the west end and comes back to it
proc stitch_scan_chains {sync_file chain_file} {
  global scan_chains_per_clock scan_masters
  set block [ord::get_db_block]
  set scan_cells [dict values $scan_masters]

  set synchronizers [dict create]
  set handle [open $sync_file]
  while {[gets $handle line] >= 0} {
    if {[llength $line]} {
      dict set synchronizers [lindex $line 0] [lindex $line 1]
    }
  }
  close $handle

  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_cells} continue
    lassign [clock_source $inst] clock inverted
    lassign [instance_centre $inst] x y
    dict lappend by_clock $clock [list $inst $x $y $inverted]
  }
  foreach clock [dict keys $by_clock] {
    if {![dict exists $scan_chains_per_clock $clock]} {
      error "scan flops on $clock, which has no chain"
    }
  }
  # Synthesis writes plain names; the database escapes their brackets
  set present [dict create]
  foreach inst [$block getInsts] {
    dict set present [plain_name $inst] 1
  }
  foreach name [dict keys $synchronizers] {
    if {![dict exists $present $name]} {
      error "synchronizer register $name is not in the design"
    }
  }

  set scan_enable [port_net scan_en]
  set master_and [[ord::get_db] findMaster sg13g2_and2_1]
  set master_buffer [[ord::get_db] findMaster sg13g2_buf_4]
  set report [open $chain_file w]
  set chain 0
  foreach {clock count} $scan_chains_per_clock {
    if {![dict exists $by_clock $clock]} {
      error "no scan flops on $clock"
    }
    set flops [lsort -integer -index 2 [dict get $by_clock $clock]]
    set total [llength $flops]
    for {set band 0} {$band < $count} {incr band} {
      set members [lrange $flops [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
      set height [expr {[lindex $members end 2] - [lindex $members 0 2]}]
      set lanes [expr {2 * max(1, round($height / 60000.0))}]
      set order [serpentine $members $lanes]

      # Falling-edge flops shift first, so that no lockup latch is needed
      set order [concat [lsearch -all -inline -index 3 $order 1] [lsearch -all -inline -index 3 $order 0]]

      # Never end on a synchronizer stage, which must feed nothing but the next stage
      set last [expr {[llength $order] - 1}]
      while {$last >= 0 && [dict exists $synchronizers [plain_name [lindex $order $last 0]]]} {
        incr last -1
      }
      if {$last < 0} {
        error "chain $chain holds only synchronizer stages"
      }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

      # Buffer scan_in at its pin, since the unread port got no buffer from buffer_ports
      set port [$block findBTerm "scan_in\[$chain\]"]
      set pin_box [[lindex [$port getBPins] 0] getBBox]
      set buffer [odb::dbInst_create $block $master_buffer "scan_in_buffer_$chain"]
      [$buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
      set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
      [$buffer findITerm X] connect $previous
      $buffer setLocation [$pin_box xMin] [$pin_box yMin]
      $buffer setPlacementStatus PLACED

      # Connect each Q to the next SCD, the last Q to scan_out, and every SCE to scan_en
      foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [pin_net $inst Q]
        puts $report "$chain $clock [$inst getName]"
      }

      # Gate the output with scan_en, so that scan_out stays 0 in functional use as the interface says
      set bterm [$block findBTerm "scan_out\[$chain\]"]
      set old [$bterm getNet]
      $bterm disconnect
      remove_dead_driver $old
      set last_inst [lindex $order end 0]
      lassign [instance_centre $last_inst] x y
      set gate [odb::dbInst_create $block $master_and "scan_out_gate_$chain"]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect $scan_enable
      set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
      [$gate findITerm X] connect $gated
      set buffer [odb::dbInst_create $block $master_buffer "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $gated
      set port_net [odb::dbNet_create $block "scan_out_$chain"]
      [$buffer findITerm X] connect $port_net
      $bterm connect $port_net
      foreach inst [list $gate $buffer] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      note [format "chain %d on %s: %d flops, %d lanes" $chain $clock [llength $order] $lanes]
      incr chain
    }
  }
  close $report
}
